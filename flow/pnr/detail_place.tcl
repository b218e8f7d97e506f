set start_db 3_gpl.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# The functional SDC holds the scan controls by case analysis and repair_design skips
# constant nets, so their buffer trees are built with the case analysis lifted.
estimate_parasitics -placement
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
# Wires longer than 100 um get repeaters: repair alone left the top's scan_out[2], 314 um from
# its port buffer to the east edge, at a slew of 1.39 ns, since it repairs no port net for
# slew (runs/route_sixth.rst).
repair_design -max_wire_length 100
set_case_analysis 0 $scan_controls

# DETAILED PLACEMENT
set start [clock seconds]
detailed_placement
# No mirroring: optimize_mirroring gave 7,994 and 7,995 mirrored cells in two runs of the
# partition at the same thread count (see the repair stage).
check_placement -verbose
puts "detailed placement: [expr {[clock seconds] - $start}] s"

# TIMING AND AREA AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $level_dir/3_dpl.odb
