# ECO ON THE ROUTED DATABASE
# The last hold and removal misses that sign-off reads on the routed database, which
# repair before routing did not see: functional mode at the fast corner, then shift mode,
# whose scan and reset paths the flow's functional constraints leave untimed.
#
# The first two rounds change only the threshold voltage of cells on the failing data
# paths: an SLVT or LVT cell becomes the RVT cell of the same size, whose footprint and
# pins are the same, so every wire stays as routed. The last two insert hold buffers where
# no swap is left, chiefly at registers fed from inside a partition, legalise only the new
# cells and route their nets again.
#
# Each round has two sessions: the first extracts the routed wires into a SPEF (extraction
# drops the router's patches, so that session writes no database); the second reads the
# SPEF and repairs.
set rounds {
  1 {mode func corner FF from 5_route.odb to 5_eco_1.odb action swap}
  2 {mode shift corner FF from 5_eco_1.odb to 5_eco_2.odb action swap}
  3 {mode func corner FF from 5_eco_2.odb to 5_eco_3.odb action buffer limit 120 reroute none}
  4 {mode shift corner FF from 5_eco_3.odb to 5_eco.odb action buffer limit 160 reroute all}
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
source $flow_dir/layer_rc.tcl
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


# ELECTRICAL REPAIR AND HOLD BUFFERS
# Slew and capacitance are repaired first, since the fallback global route of a large level
# can leave long wires after the last repair. The session times the fast corner alone, as
# sign-off does, and slews there are about half the slow corner's, so the repair keeps a
# 50% margin under the limit. Each endpoint still below the hold aim then gets a hold
# buffer at its pin, sized by the miss, and the endpoints are read again after each pass,
# up to six buffers deep. An endpoint is skipped while its setup slack at this corner
# would fall below a third of the period, and where its miss exceeds the round's limit:
# such a miss comes from clock skew between roots or branches (the register bridge in
# shift mode), and buffers sized for it would eat the functional crossing's bound, which
# this session does not time.
proc hold_buffer_cell {need} {
  foreach {limit cell} {12 HB1xp67 24 HB2xp67 36 HB3xp67} {
    if {$need <= $limit} {
      return ${cell}_ASAP7_75t_R
    }
  }
  return HB4xp67_ASAP7_75t_R
}

proc buffer_hold_endpoints {round hold_margin setup_guard limit} {
  global block
  set touched_nets {}
  set skipped [dict create]
  set too_far [dict create]
  set count 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set plan {}
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      set endpoint $name
      if {[string first / $name] < 0} {
        # An output pin's buffer goes ahead of its port buffer, which stays at the pin. A port
        # driven straight from a partition pin has no such buffer and is left.
        set port $name
        set name ""
        lassign [lreverse [[$end path] pins]] port_pin driver_pin driver_input
        if {$driver_input ne "" && [$driver_pin instance] eq [$driver_input instance]
            && ![[[sta::sta_to_db_inst [$driver_pin instance]] getMaster] isBlock]} {
          set name [get_full_name $driver_input]
        }
        if {$name eq ""} {
          dict set skipped $port "no port buffer ahead of the port"
          continue
        }
      }
      set need [expr {$hold_margin - [$end slack] * 1e12}]
      if {$pass == 1 && $need > $limit} {
        dict set too_far $name [format "%.1f ps needed" $need]
      }
      if {[dict exists $too_far $name]} {
        dict set skipped $name [dict get $too_far $name]
        continue
      }
      lappend plan [list $name $need $endpoint]
    }
    unset ends
    set inserted 0
    foreach item $plan {
      lassign $item name need endpoint
      set pin [get_pins $name]
      # insert_buffer given a driver's output pin moves that driver onto the new net and
      # leaves the old one undriven: on the fourth and fifth passes the shift round took
      # input289/Y, the scan_clk input buffer, for the TX forwarded-clock ports.
      if {[get_property $pin direction] ne "input"} {
        dict set too_far $name "not a load pin"
        dict set skipped $name "not a load pin"
        continue
      }
      # A clock pin as endpoint (a partition's rx_fwd, which shift mode times against the
      # scan clock) is never delayed: buffers there move the functional clock.
      if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        dict set too_far $name "clock pin"
        dict set skipped $name "clock pin"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_guard + $need} {
        dict set skipped $name [format "setup %.1f ps" $setup]
        continue
      }
      # The other mode's setup, as the functional round wrote it for the shift round.
      global other_setup
      set other [expr {[dict exists $other_setup $endpoint] ? [dict get $other_setup $endpoint] : inf}]
      if {[dict exists $other_setup $name]} {
        set other [expr {min($other, [dict get $other_setup $name])}]
      }
      if {$other < $setup_guard + $need} {
        dict set skipped $name [format "functional setup %.1f ps" $other]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set location [[$iterm getInst] getLocation]
      set x [ord::dbu_to_microns [lindex $location 0]]
      set y [ord::dbu_to_microns [lindex $location 1]]
      # The resizer refuses clock and dont_touch nets, such as a clock taken as data in
      # shift mode; those endpoints are listed and left.
      incr count
      # insert_buffer appends a number to the names it is given, so each name ends in a
      # separator.
      if {[catch {insert_buffer -buffer_cell [hold_buffer_cell $need] -load_pins $pin -location [list $x $y] \
                    -buffer_name eco${round}_hold_${count}_ -net_name eco${round}_hold_net_${count}_} message]} {
        dict set too_far $name "no buffer allowed: $message"
        dict set skipped $name "no buffer allowed: $message"
        incr count -1
        continue
      }
      lappend touched_nets [$net getName] [[[sta::sta_to_db_pin $pin] getNet] getName]
      incr inserted
    }
    puts "eco round $round, pass $pass: [llength $plan] endpoints below $hold_margin ps, $inserted hold buffers"
    if {$inserted == 0} break
  }
  dict for {name reason} $skipped {
    puts "eco round $round: no hold buffer at $name ($reason)"
  }
  puts "eco round $round: $count hold buffers"
  return [lsort -unique $touched_nets]
}

# The first buffer round leaves the changed nets with their global route only; the last
# one routes every signal net again along its global route, as the first detailed route
# did, and keeps the clock nets' wires: routed again with the rest, 26 of the partition's
# RX capture clock pins rose to 64.9 ps of slew at TT (runs/route_third.rst). Routing only the changed nets again left the partition with 83 shorts that the
# router did not clear, between the nets that electrical repair had buffered and their
# neighbours, and stopped twice at DRT-1231 on a pin of an untouched cell. The shift
# round's extraction then lacks the first round's changed nets, so their delays read
# short, which errs towards more hold buffers.
proc route_again {nets scope} {
  global block level_dir round end_iteration
  if {$scope eq "all"} {
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  if {$scope eq "none"} {
    return
  }
  # The router can stop on a pin of an untouched cell that has lost its access point
  # (DRT-1231); that cell's nets are routed again too, three times at most.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $level_dir/reports/5_eco_${round}_drc.rpt \
                   -droute_end_iter $end_iteration -verbose 1} message]} {
      return
    }
    # The error carries only its code; the pin is read from the session's log.
    set log $level_dir/logs/5_eco_$round.log
    set pins {}
    if {[string match *DRT-1231* $message] && [file readable $log]} {
      set channel [open $log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
      close $channel
    }
    if {$pins eq ""} {
      error $message
    }
    set pin_name [lindex $pins end]
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]]
    }
    if {$inst eq "NULL"} {
      error "eco round $round: DRT-1231 on $pin_name, whose cell is not found"
    }
    # Wires of neighbouring cells' nets can cover the pin: every signal net of a cell within
    # a micron of it is routed again.
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 1.0]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set cleared 0
    foreach neighbour [$block getInsts] {
      set other [$neighbour getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco round $round: DRT-1231 on $pin_name, $cleared nets around it to route again"
  }
  error "eco round $round: detailed route stopped at DRT-1231 three times"
}

if {[dict get $plan action] eq "buffer"} {
  set_dont_use $dont_use_cells
  set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
  adjust_routing_layers $level
  set end_iteration [expr {[info exists ::env(PNR_ROUTE_END_ITER)] ? $::env(PNR_ROUTE_END_ITER) : 64}]

  # Every placed cell is locked while new and resized cells are legalised, and each hold
  # buffer keeps a site free on either side, so that no neighbour's pins lose their access.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 50
  # The kit's hold buffers are freed only after the electrical repair, which took HB1xp67 as
  # a repeater on long wires (452 ps on u_regs/wire15267) while they were free.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  # The shift round reads shift-mode setup alone, where the scan clock's period leaves every
  # path slack; its buffers at a register's D pin or on a scan input path then cost the
  # functional setup that sign-off times at SS (the third pass's flat setup fell from -400 to
  # -1,310 ps). The functional round writes its setup slack at every endpoint within 500 ps,
  # and the shift round leaves an endpoint whose functional slack would fall below the guard.
  set other_setup_file $level_dir/objects/eco_func_setup.txt
  set other_setup [dict create]
  if {[dict get $plan mode] eq "shift"} {
    if {![file readable $other_setup_file]} {
      error "no functional setup slack from the functional round ($other_setup_file)"
    }
    set channel [open $other_setup_file]
    while {[gets $channel line] >= 0} {
      dict set other_setup [lindex $line 0] [lindex $line 1]
    }
    close $channel
    puts "eco round $round: functional setup of [dict size $other_setup] endpoints read"
  }
  set nets [buffer_hold_endpoints $round $hold_margin $setup_guard [dict get $plan limit]]
  if {[dict get $plan mode] eq "func"} {
    set channel [open $other_setup_file w]
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 500]
    foreach end $ends {
      puts $channel [list [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]]]
    }
    close $channel
    puts "eco round $round: functional setup of [llength $ends] endpoints within 500 ps written"
    unset ends
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} \
    -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net of a new, resized or moved cell is routed again.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "eco round $round: [llength $nets] nets changed, [dict get $plan reroute] nets routed again"
  route_again $nets [dict get $plan reroute]
  report_design_area
  write_db $level_dir/[dict get $plan to]
  exit
}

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
