set start_db 5_route.odb
source [file join [file dirname [info script]] load.tcl]

# FILL
# Decaps first where they fit, fillers in the rest, each gap with cells of its neighbours' Vt.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTION AND TIMING AT THE SLOW CORNER
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_clock_latency -clocks [all_clocks]
report_design_area

# HAND-OFF FILES
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v
