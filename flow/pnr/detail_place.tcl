set start_db 3_gpl.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ELECTRICAL REPAIR
# The functional SDC holds scan_en by case analysis and repair_design skips constant nets,
# so the scan enable gets its buffer tree with the case analysis lifted for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "detailed placement: [expr {[clock seconds] - $start}] s"

# TIMING AND AREA AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $level_dir/3_dpl.odb
