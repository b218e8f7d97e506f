# One corner a session: with both loaded, a divided or forwarded clock takes the slow
# corner's latency at the fast one too, and repair would chase misses that are not there.
# The fast session repairs hold, the slow one setup and then its own hold.
set stage $::env(PNR_REPAIR_STAGE)
set start_db [dict get {cts {FF 4_2_stitch.odb SS 4_2_hold.odb} grt {FF 5_1_route.odb SS 5_2_hold.odb}} $stage $::env(PNR_CORNER)]
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source [file join [file dirname [info script]] repair_scope.tcl]
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use_cells

# Flat timing of both levels reads hold inside a partition a few ps worse than the
# partition alone, and sign-off read one partition path 0.08 ps short of hold at FF
# after repair with 4 ps (runs/signoff_peer_first.rst), so the partition keeps more.
set setup_margin 15
set hold_margin [dict get {mtr_peer 8 mtr_top 4} $level]

# At global route, repair normally runs inside an incremental route. This OpenROAD version can
# stop inside repair with GRT-0183 (heap underflow in the 3D maze route of the incremental
# reroute region; the top's fourth pass met it on u_boundary1/_029_ at FF). The session then
# starts again from the same database with placement parasitics and no incremental route,
# and routes every net afresh at its end.
set incremental [expr {$stage eq "grt" && ![info exists ::env(PNR_REPAIR_FALLBACK)]}]
set routed [expr {$stage eq "grt" && $incremental}]
proc parasitics {} {
  global routed
  if {$routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

if {$stage eq "grt"} {
  set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
  adjust_routing_layers $level
  if {$incremental} {
    global_route -start_incremental
  } else {
    puts "repair: fallback session with placement parasitics and a full global route at the end"
  }
}
parasitics
report_worst_slack -max
report_worst_slack -min

# The scan stitch after the clock tree adds nets from the scan input buffers to the first
# flop of each chain, which may stand anywhere in the die: on the top's sixth pass one ran
# 670 ps with a slew of 2 ns (runs/route_sixth.rst). The first session after the stitch
# repairs slew and capacitance before timing.
if {$stage eq "cts" && $corner eq "FF"} {
  repair_design -max_wire_length 100
  parasitics
}

# Hold repair may also use the kit's hold buffers (HB1xp67 to HB4xp67), which the list
# of weak cells bars otherwise and which give more delay a cell than a buffer; the top's
# pass before this change inserted 11,038 hold buffers at 2,560 endpoints.
if {[catch {
  if {$corner eq "FF"} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
    # Setup repair removes buffers it finds no use for on its paths, the repeaters of long
    # wires among them: on the top's sixth pass it took out those on the scan inputs of the
    # western partitions, 372 um from their port buffers at 1.23 ns of slew, which the repair
    # before it had buffered (runs/route_sixth.rst). Electrical repair has the last word.
    repair_design -max_wire_length 100
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $hold_margin
  }
} message]} {
  if {!$incremental || ![string match *GRT-0183* $message]} {
    error $message
  }
  puts "repair: GRT-0183 inside repair ($message); the session starts again without the incremental route"
  set ::env(PNR_REPAIR_FALLBACK) 1
  exec openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
  exit
}

# Antennas are repaired once timing is, on the final global route. The fallback session has
# no route in memory at this point; the kit's rules carry no antenna ratios, so nothing is
# lost there.
if {$stage eq "grt" && $corner eq "SS" && $incremental} {
  repair_antennas -iterations 5 -ratio_margin 20
}

# Mirroring is left out: it mirrored 7,994 cells in one run of the partition and 7,995 in
# another at the same thread count, so every stage after it could differ between two runs.
detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  # The incremental route may leave a little overflow where repair crowded a few cells;
  # the congestion report records it and the detailed router resolves it.
  # The incremental route can stop with GRT-0183 (heap underflow in the 3D maze route), a
  # fault of this OpenROAD version that its later releases turn into a warning; the nets
  # are then routed afresh from the same placement, with five rounds against overflow
  # (three left 110 overflowing gcell edges on the top, which the detailed router takes).
  if {!$incremental || [catch {global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $level_dir/reports/5_grt_congestion_$corner.rpt} message]} {
    if {$incremental && ![string match *GRT-0183* $message]} {
      error $message
    }
    if {$incremental} {
      puts "repair: the incremental route stopped at GRT-0183; routing every net again"
    }
    global_route -allow_congestion -congestion_iterations 5 -verbose \
      -congestion_report_file $level_dir/reports/5_grt_congestion_$corner.rpt
  }
  set routed 1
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

# CLONE NAMES
# A clone of a hierarchical cell comes with the divider in its name unescaped
# (clone_1_u_merge/_11123_). The timer reads that as a path through a missing instance and
# drops the net's parasitics, so the divider is escaped before the database is written.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match clone* $name] && [regexp {[^\\]/} $name]} {
    $object rename [regsub -all {([^\\])/} $name {\1\\/}]
    incr renamed
  }
}
puts "repair: $renamed cloned cells and nets renamed"

set next [dict get {cts {FF 4_2_hold.odb SS 4_cts.odb} grt {FF 5_2_hold.odb SS 5_grt.odb}} $stage $corner]
write_db $level_dir/$next
