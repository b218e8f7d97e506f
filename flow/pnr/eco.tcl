# ECO ON THE ROUTED DATABASE
# The last hold and removal misses that sign-off reads on the routed database, which
# repair before routing did not see: functional mode at the fast corner, then shift mode,
# whose scan and reset paths the flow's functional constraints leave untimed.
#
# The ECO changes only the threshold voltage of cells on the failing data paths: an SLVT
# or LVT cell becomes the RVT cell of the same size, whose footprint and pins are the same,
# so every wire stays as routed and only the GDS is streamed again. New hold buffers would
# need a new detailed route, which on this design stopped at DRT-1231 on pins of unchanged
# cells (runs/route_peer_second.rst).
#
# Each round has two sessions: the first extracts the routed wires into a SPEF (extraction
# drops the router's patches, so that session writes no database); the second reads the
# SPEF and swaps.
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
# routing had given 8 ps of margin, so the ECO aims at 10. A cell is swapped only while the
# worst setup slack through its output, at this corner, is at least a third of the period,
# which leaves the slow corner its setup.
set hold_margin 10.0
set setup_guard 314.0

set ::clock_tree_built 1
read_sdc constraints/${level}_[dict get $plan mode].sdc
# Transmit pins stay out of the ECO, as out of repair before routing: their window is
# judged against the forwarded clock, one corner at a time.
source [file join [file dirname [info script]] repair_scope.tcl]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {$::env(PNR_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef"
  }
  report_worst_slack -min
  exit
}

read_spef $spef
puts "eco round $round: [dict get $plan mode] at [dict get $plan corner]"
report_worst_slack -min
report_tns -min

proc rvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(SL|L)$} $name {_ASAP7_75t_R} slower]} {
    return NULL
  }
  [ord::get_db] findMaster $slower
}

# Data-path cells of each failing path, from the endpoint back to the launching register,
# that register included; the capturing register and the clock tree stay as they are. Each
# pass reads every failing path first and swaps after, since a swap invalidates the paths.
set swapped {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set unfixable {}
  set chosen [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  # The candidates of each path, nearest the endpoint first; a setup query would start a
  # new search and free the paths, so setup is read only after the paths are.
  set candidates {}
  foreach end $ends {
    set found {}
    foreach pin [lrange [[$end path] pins] 1 end] {
      # A port starts the path (a clock taken as data, in shift mode): stop there.
      if {[string first / [get_full_name $pin]] < 0} break
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} break
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set slower [rvt_master $inst]
      if {$slower eq "NULL"} continue
      lappend found [list [get_full_name $pin] $inst $slower]
    }
    lappend candidates [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $found]
  }
  set count [llength $ends]
  unset ends
  foreach item $candidates {
    lassign $item endpoint slack found
    set done 0
    foreach candidate $found {
      lassign $candidate pin_name inst slower
      if {[dict exists $chosen [$inst getName]]} {
        set done 1
        break
      }
      if {[get_property [get_pins $pin_name] slack_max] < $setup_guard} continue
      dict set chosen [$inst getName] [list $inst $slower]
      set done 1
      break
    }
    if {!$done} {
      dict set unfixable $endpoint $slack
    }
  }
  dict for {name item} $chosen {
    lassign $item inst slower
    $inst swapMaster $slower
    lappend swapped $name
  }
  puts "eco round $round, pass $pass: $count endpoints below $hold_margin ps, [dict size $chosen] cells swapped to RVT"
  if {[dict size $chosen] == 0} break
}
puts "eco round $round: [llength [lsort -unique $swapped]] cells swapped to RVT"
dict for {pin slack} $unfixable {
  puts [format "eco round %s: no cell left to swap on the path to %s (%.2f ps)" $round $pin $slack]
}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format full_clock_expanded -digits 1
write_db $level_dir/[dict get $plan to]
