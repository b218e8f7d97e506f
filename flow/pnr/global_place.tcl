set start_db 3_scan.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use_cells

# TIES AND PORT BUFFERS
# Each tie cell of synthesis drives many pins; every load gets its own tie nearby.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)x1_ASAP7_75t_} $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  repair_tie_fanout [get_lib_pins */$master/[expr {[string match TIELO* $master] ? "L" : "H"}]]
}
buffer_ports

# GLOBAL PLACEMENT
# The timing-driven passes resize only virtually. Kept changes made at the first pass,
# while the top's cells still pile up between the partitions, drove the placer apart
# (overflow stuck near 0.68 for 5,000 iterations), and repair follows placement anyway.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density \
  {*}[expr {[dict get $place_routability $level] ? "-routability_driven" : ""}]
puts "global placement: [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $level_dir/3_gpl.odb
