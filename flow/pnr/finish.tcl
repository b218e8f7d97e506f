set start_db 5_eco.odb
source [file join [file dirname [info script]] load.tcl]

# FILL
# Fillers only, each gap with cells of its neighbours' Vt: decaps placed after routing
# break spacing to the wires above them.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
# global_connect skips cells marked dont_touch, such as the transmit lane cells, whose
# supply pins a change of master left open; the mark is lifted while they are connected.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "finish: [llength $kept] dont_touch cells connected to the supplies"
check_placement -verbose

# HAND-OFF FILES
# Written before extraction, which drops the router's patches from the database.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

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

