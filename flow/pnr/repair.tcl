# One corner a session: with both loaded, a divided or forwarded clock takes the slow
# corner's latency at the fast one too, and repair would chase misses that are not there.
# The fast session repairs hold, the slow one setup and then its own hold.
set stage $::env(PNR_REPAIR_STAGE)
set start_db [dict get {cts {FF 4_2_stitch.odb SS 4_2_hold.odb} grt {FF 5_1_route.odb SS 5_2_hold.odb}} $stage $::env(PNR_CORNER)]
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source [file join [file dirname [info script]] repair_scope.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Flat timing of both levels reads hold inside a partition a few ps worse than the
# partition alone, and sign-off read one partition path 0.08 ps short of hold at FF
# after repair with 4 ps (runs/signoff_peer_first.rst), so the partition keeps more.
set setup_margin 15
set hold_margin [dict get {mtr_peer 8 mtr_top 4} $level]

proc parasitics {} {
  global stage
  if {$stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

if {$stage eq "grt"} {
  set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
  adjust_routing_layers $level
  global_route -start_incremental
}
parasitics
report_worst_slack -max
report_worst_slack -min

# Hold repair may also use the kit's hold buffers (HB1xp67 to HB4xp67), which the list
# of weak cells bars otherwise and which give more delay a cell than a buffer; the top's
# pass before this change inserted 11,038 hold buffers at 2,560 endpoints.
if {$corner eq "FF"} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $hold_margin
}

# Antennas are repaired once timing is, on the final global route.
if {$stage eq "grt" && $corner eq "SS"} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# Mirroring moves the pins of thousands of cells, which a routed design would pay for
# with a new route of most nets, so it runs only before routing.
detailed_placement
if {$stage eq "cts"} {
  optimize_mirroring
}
check_placement -verbose
if {$stage eq "grt"} {
  # The incremental route may leave a little overflow where repair crowded a few cells;
  # the congestion report records it and the detailed router resolves it.
  # The incremental route can stop with GRT-0183 (heap underflow in the 3D maze route), a
  # fault of this OpenROAD version that its later releases turn into a warning; the nets
  # are then routed afresh from the same placement, with five rounds against overflow
  # (three left 110 overflowing gcell edges on the top, which the detailed router takes).
  if {[catch {global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $level_dir/reports/5_grt_congestion_$corner.rpt} message]} {
    if {![string match *GRT-0183* $message]} {
      error $message
    }
    puts "repair: the incremental route stopped at GRT-0183; routing every net again"
    global_route -allow_congestion -congestion_iterations 5 -verbose \
      -congestion_report_file $level_dir/reports/5_grt_congestion_$corner.rpt
  }
}

parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set next [dict get {cts {FF 4_2_hold.odb SS 4_cts.odb} grt {FF 5_2_hold.odb SS 5_grt.odb}} $stage $corner]
write_db $level_dir/$next
