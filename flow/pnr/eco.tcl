# ECO ON THE ROUTED DATABASE
# The last hold misses that sign-off reads on the routed database, which repair before
# routing did not see: functional mode at the fast corner, then shift mode, whose scan
# and reset paths the flow's functional constraints leave untimed. Each round has two
# sessions: the first extracts the routed wires into a SPEF (extraction drops the
# router's patches, so that session writes no database); the second reads the SPEF,
# inserts hold buffers with every other cell locked, and routes only what changed.
set rounds {
  1 {mode func corner FF from 5_route.odb to 5_eco_1.odb}
  2 {mode shift corner FF from 5_eco_1.odb to 5_eco.odb}
}
set round $::env(PNR_ECO_ROUND)
set plan [dict get $rounds $round]
set ::env(PNR_CORNER) [dict get $plan corner]
set start_db [dict get $plan from]
source [file join [file dirname [info script]] load.tcl]
set spef $level_dir/objects/eco_$round.spef
# Sign-off read a hold miss of 4.5 ps at the fast corner on a path that repair before
# routing had given 8 ps of margin (runs/route_peer_second.rst), so the ECO keeps 10.
set hold_margin 10

set ::clock_tree_built 1
read_sdc constraints/${level}_[dict get $plan mode].sdc
# Transmit pins stay out of repair, as in the stages before routing: their window is
# judged against the forwarded clock, one corner at a time.
source [file join [file dirname [info script]] repair_scope.tcl]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {$::env(PNR_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  report_worst_slack -min
  exit
}

read_spef $spef
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
adjust_routing_layers $level
puts "eco round $round: [dict get $plan mode] at [dict get $plan corner]"
report_worst_slack -min
report_tns -min

# HOLD BUFFERS
# Every placed cell is locked while the new buffers are legalized, so that only they move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# A new buffer that abuts an unchanged cell can take the access to that cell's pins
# (DRT-1231 on the first try), so new cells keep two sites free on each side.
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}}]
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again; the rest keep theirs.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco round $round: [llength $new_cells] cells added, $touched nets to route again"
# GRT-0183 in the incremental route is handled as in repair.tcl: every net is routed
# afresh from the same placement, and the wires of unchanged nets are kept.
if {[catch {global_route -end_incremental -allow_congestion} message]} {
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "eco round $round: the incremental route stopped at GRT-0183; routing every net again"
  global_route -allow_congestion -congestion_iterations 30
}

# The router can stop with DRT-1231 on a pin of an unchanged cell whose access a new
# buffer took. The wires of every net of such a cell are destroyed too, and the route runs
# again, five times at most; the pins are read from this session's own log.
proc route_eco {} {
  global level_dir round block
  set log $level_dir/logs/5_eco_$round.log
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {![catch {detailed_route -output_drc $level_dir/reports/5_eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || ![file readable $log]} {
      error $message
    }
    set file [open $log]
    set text [read $file]
    close $file
    set destroyed 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
      if {$iterm eq "NULL"} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
        set wire [[$other getNet] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr destroyed
        }
      }
    }
    if {$destroyed == 0} {
      error "$message, and no wire left to destroy"
    }
    puts "eco round $round: route attempt $attempt stopped at DRT-1231; $destroyed more nets lose their wires"
  }
  error "eco round $round: the route still stops at DRT-1231 after five attempts"
}
route_eco
if {[check_antennas]} {
  repair_antennas
  route_eco
}
check_antennas -report_file $level_dir/reports/5_eco_${round}_antennas.rpt
global_connect
report_design_area
write_db $level_dir/[dict get $plan to]
