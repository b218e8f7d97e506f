set start_db [expr {[info exists ::env(PNR_VIEW_SOURCE)] ? $::env(PNR_VIEW_SOURCE) : "6_final"}].odb
source [file join [file dirname [info script]] load.tcl]

# PHYSICAL VIEW
if {$::env(PNR_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
  exit
}

# TIMING VIEW
# The SDC's view variant keeps driving cells off the clock ports, which write_timing_model
# would otherwise fold into every arc. Each corner has a session of its own, because with
# several loaded every view takes the slow clock-to-output.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {$start_db ne "3_dpl.odb"}]
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
if {$start_db eq "6_final.odb"} {
  read_spef $level_dir/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
