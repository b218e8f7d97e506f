set start_db 3_dpl.odb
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
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
