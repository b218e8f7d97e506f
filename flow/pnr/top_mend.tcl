# MEND ON THE ROUTED DATABASE (top)
# The ECO repairs slew and capacitance on the extraction ahead of its first buffer round, and
# its last round then routes every signal net again. On the thirteenth pass that route made
# the net of u_banks/u_bank4/update_write_reg/QN 47.1 fF, where the repair had read it under
# 41.5 fF, and left 21 pins over the slew limit at SS by sign-off (runs/route_thirteenth.rst).
# This stage reads the routed result: it extracts the ECO's database, repairs the nets over
# the limits at SS on that extraction, then puts hold buffers at the endpoints that miss hold
# at FF on it, and routes every signal net again along the global routes, which change only
# for the nets that the two sessions changed.
#
# A route of the changed nets alone did not converge at the top: with 300 to 1,100 changed
# nets on the eleventh pass (runs/route_eleventh.rst), and on this pass with 26, after the
# router had stopped at a pin of an untouched scan flop that existing wires left without an
# access point (DRT-1231) and the 59 nets around it were cleared: 417 violations stayed from
# the fourth iteration to the last, between new wires and untouched ones
# (runs/route_fourteenth.rst). The router moves no wire that it was not asked to route. The
# route of every signal net converged at the top on every pass; the clock nets keep their
# wires, as in the ECO.
set steps {
  extract {corner SS from 5_eco.odb}
  repair {corner SS from 5_eco.odb to 5_mend_1.odb}
  hold {corner FF from 5_mend_1.odb to 5_mend.odb}
}
set step $::env(PNR_MEND_STEP)
set plan [dict get $steps $step]
set ::env(PNR_CORNER) [dict get $plan corner]
set start_db [dict get $plan from]
source [file join [file dirname [info script]] load.tcl]
set spef $level_dir/objects/mend.spef
set nets_file $level_dir/objects/mend_nets.txt
set slow_file $level_dir/objects/mend_slow_setup.txt

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source [file join [file dirname [info script]] repair_scope.tcl]
source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]

if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef"
  }
  exit
}

read_spef $spef
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
adjust_routing_layers $level
set end_iteration [expr {[info exists ::env(PNR_ROUTE_END_ITER)] ? $::env(PNR_ROUTE_END_ITER) : 64}]

if {$step eq "repair"} {
  # The scan controls' nets, which case analysis holds constant, are read and repaired too,
  # since sign-off reads their slew.
  set case_ports [get_ports {scan_mode scan_en}]
  unset_case_analysis $case_ports
  puts "mend: slew and capacitance at SS on the routed extraction"
  report_check_types -max_slew -max_capacitance -violators

  proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  }

  # REPAIR
  # The margin of 5% under the limits covers sign-off's own extraction; the wires that the
  # repair adds are short. A resized cell keeps its threshold voltage, as in the ECO.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5

  # REMAINING SLEW
  # The repair leaves a load over the limit where it judges the new wires by its own estimate:
  # on the thirteenth pass's routed top it left four (u_regs/_1703_/A at 366 ps, behind a
  # BUFx2 repeater, and three repeaters behind an AO21x1 and two scan flops, 324 to 335 ps).
  # Each such load, within 5% of the limit, gets a larger driver of the same function and
  # threshold voltage where its driver is a combinational cell and its slew is at most 10% over
  # that margin (a cell at least twice as strong), or else a buffer midway between its driver
  # and it: on that database a BUFx3 in place of the BUFx2 took the first load from 366 to
  # 335 ps only, since its slew comes from the wire.
  proc drive_size {text} {
    expr {[string map {p .} $text]}
  }
  proc larger_master {master} {
    global dont_use_cells
    if {![regexp {^([A-Za-z0-9]+?)x(\d+(?:p\d+)?)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base size threshold]} {
      return NULL
    }
    set best NULL
    set best_size inf
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {![regexp "^${base}x(\\d+(?:p\\d+)?)f?_ASAP7_75t_${threshold}\$" $name -> other]} continue
        set skip 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $name]} {
            set skip 1
          }
        }
        if {$skip} continue
        set other_size [drive_size $other]
        if {$other_size >= 2 * [drive_size $size] && $other_size < $best_size} {
          set best $candidate
          set best_size $other_size
        }
      }
    }
    return $best
  }
  set slew_limit 320.0
  set_max_transition [expr {0.95 * $slew_limit}] [current_design]
  with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 2}
  set_max_transition $slew_limit [current_design]
  set loads [dict create]
  set worst_slew [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net_name [[$iterm getNet] getName]
    dict lappend loads $net_name $iterm
    if {![dict exists $worst_slew $net_name] || $slew > [dict get $worst_slew $net_name]} {
      dict set worst_slew $net_name $slew
    }
  }
  # A net that the repair has just changed still reads its old extraction: it is left.
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set repaired [[$iterm getNet] getName] 1
      }
    }
  }
  set upsized 0
  set split 0
  dict for {net_name iterms} $loads {
    if {[dict exists $repaired $net_name]} {
      puts "mend: slew on $net_name left to the repair that changed it"
      continue
    }
    set net [$block findNet $net_name]
    # Clock nets stay as the tree stages left them: a buffer in the partition trunk on this
    # pass's first mend put every partition's clock later and 229 endpoints below the hold
    # aim at FF (runs/route_fourteenth.rst).
    if {[$net getSigType] eq "CLOCK"} {
      puts "mend: slew on the clock net $net_name left"
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch]} {
      puts "mend: slew on $net_name left, no driver that may change"
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set sequential [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
    set near [expr {[dict get $worst_slew $net_name] <= 1.1 * 0.95 * $slew_limit}]
    set larger [expr {$sequential || !$near || [$inst isDoNotTouch] ? "NULL" : [larger_master $master]}]
    if {$larger ne "NULL"} {
      puts "mend: [$inst getName] [$master getName] to [$larger getName] for [llength $iterms] loads of $net_name"
      $inst swapMaster $larger
      incr upsized
      continue
    }
    # A buffer of the driver's threshold voltage (SLVT for a macro or partition pin).
    set threshold SL
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} {
      lassign [$inst getLocation] driver_x driver_y
    }
    lassign [centre_of $iterms] load_x load_y
    set x [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    incr split
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$threshold -load_pins $pins -location [list $x $y] \
      -buffer_name mend_slew_${split}_ -net_name mend_slew_net_${split}_
    puts "mend: [llength $iterms] loads of $net_name behind a BUFx4_ASAP7_75t_$threshold at ($x, $y)"
  }
  puts "mend: $upsized drivers upsized, $split buffers for the loads left over the slew limit"
  set_case_analysis 0 $case_ports
  set resized 0
  set nets {}
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] original location
      set master [[$inst getMaster] getName]
      if {$master eq $original && [$inst getLocation] eq $location} continue
      if {$master ne $original} {
        incr resized
        regexp {_ASAP7_75t_(SL|L|R)$} $original -> threshold
        regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$threshold same_threshold
        set replacement [[ord::get_db] findMaster $same_threshold]
        if {$replacement ne "NULL" && $same_threshold ne $master} {
          $inst swapMaster $replacement
        }
      }
    } else {
      lappend new_cells [$inst getMaster]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts "mend: $added cells added, $resized resized, [llength $nets] nets to route again"
  proc write_list {file items} {
    set channel [open $file w]
    foreach item $items {
      puts $channel [list $item]
    }
    close $channel
  }
  # The functional setup slack at SS of every endpoint within 500 ps, for the hold session's
  # guard.
  proc write_slow_setup {file} {
    set channel [open $file w]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 500] {
      puts $channel [list [get_full_name [$end pin]] [format %.1f [expr {[$end slack] * 1e12}]]]
    }
    close $channel
  }
  if {[llength $nets] == 0} {
    global_route -end_incremental -allow_congestion
    write_list $nets_file {}
    write_slow_setup $slow_file
    write_db $level_dir/[dict get $plan to]
    exit
  }

  # Only the new and resized cells move, each with a site free on either side.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters [lsort -unique [lmap master $new_cells {$master getName}]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "mend: [llength $nets] nets to route again: $nets"
  global_route -end_incremental -allow_congestion
  write_list $nets_file $nets
  write_slow_setup $slow_file
  write_db $level_dir/[dict get $plan to]
  exit

}

# HOLD AT FF
# The ECO puts its hold buffers in before its last route, and guards each by the endpoint's
# setup at SS less 2.5 times the hold it adds. On this pass's top it left four endpoints at
# u_banks/u_bank3/update_data[*]_reg/D below its aim, the worst at -22.8 ps at FF against
# 104.0 ps of setup at SS, since their capture branch arrives 111.7 ps after the launch
# branch there (runs/route_fourteenth.rst). Here a buffer goes in where the setup at SS covers
# setup_guard and twice the hold that it adds; the setup swaps that follow this stage are
# guarded by hold at FF. The aim is the ECO's 10 ps, since a route of every net follows.
set hold_margin 10.0
set setup_guard 10.0
set setup_scale 2.0
proc hold_buffer_cell {need} {
  foreach {limit cell} {12 HB1xp67 24 HB2xp67 36 HB3xp67} {
    if {$need <= $limit} {
      return ${cell}_ASAP7_75t_R
    }
  }
  return HB4xp67_ASAP7_75t_R
}
foreach file [list $nets_file $slow_file] {
  if {![file readable $file]} {
    error "mend: no $file from the repair session"
  }
}
set channel [open $nets_file]
set nets [lmap line [split [string trim [read $channel]] "\n"] {expr {$line eq "" ? [continue] : [lindex $line 0]}}]
close $channel
set slow_setup [dict create]
set channel [open $slow_file]
while {[gets $channel line] >= 0} {
  dict set slow_setup [lindex $line 0] [lindex $line 1]
}
close $channel

puts "mend: functional hold at FF on the routed extraction"
report_worst_slack -min
report_tns -min
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set count 0
set skipped [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
  set plan_items {}
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend plan_items [list [get_full_name [$end pin]] [expr {$hold_margin - [$end slack] * 1e12}]]
  }
  set inserted 0
  foreach item $plan_items {
    lassign $item name need
    if {[dict exists $skipped $name]} continue
    if {[string first / $name] < 0} {
      dict set skipped $name "an output port"
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      dict set skipped $name "not a data load pin"
      continue
    }
    set slow [expr {[dict exists $slow_setup $name] ? [dict get $slow_setup $name] : inf}]
    if {$slow < $setup_guard + $setup_scale * $need} {
      dict set skipped $name [format "%.1f ps of hold needed, functional setup %.1f ps at SS" $need $slow]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    incr count
    if {[catch {insert_buffer -buffer_cell [hold_buffer_cell $need] -load_pins $pin \
                  -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
                  -buffer_name mend_hold_${count}_ -net_name mend_hold_net_${count}_} message]} {
      dict set skipped $name "no buffer allowed: $message"
      incr count -1
      continue
    }
    lappend nets [$net getName] [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict set slow_setup $name [expr {$slow - $setup_scale * $need}]
    incr inserted
  }
  puts "mend, hold pass $pass: [llength $plan_items] endpoints below $hold_margin ps, $inserted hold buffers"
  if {$inserted == 0} break
}
dict for {name reason} $skipped {
  puts "mend: no hold buffer at $name ($reason)"
}
puts "mend: $count hold buffers"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]} {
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
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
puts "mend: [llength $nets] nets changed: $nets"
if {[llength $nets] == 0} {
  global_route -end_incremental -allow_congestion
  write_db $level_dir/[dict get $plan to]
  exit
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
global_route -end_incremental -allow_congestion
puts "mend: $routed signal nets routed again"

# ROUTE
# The router can stop on a pin of an untouched cell that has lost its access point
# (DRT-1231), as in the ECO: the signal nets of every cell within a micron of that pin are
# routed again too, three times at most.
proc route_changed {} {
  global block level_dir end_iteration
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $level_dir/reports/5_mend_drc.rpt \
                   -droute_end_iter $end_iteration -verbose 1} message]} {
      return
    }
    set log $level_dir/logs/5_mend.log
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
      error "mend: DRT-1231 on $pin_name, whose cell is not found"
    }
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
    puts "mend: DRT-1231 on $pin_name, $cleared nets around it to route again"
  }
  error "mend: detailed route stopped at DRT-1231 three times"
}
set start [clock seconds]
route_changed
puts "mend: detailed route [expr {[clock seconds] - $start}] s"
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $level_dir/reports/5_mend_drc.rpt -droute_end_iter $end_iteration -verbose 1
}
check_antennas -report_file $level_dir/reports/5_mend_antennas.rpt
set channel [open $level_dir/reports/5_mend_drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "mend: the route left $markers violations ($level_dir/reports/5_mend_drc.rpt)"
}
puts "mend: the route left no violation"
report_design_area
write_db $level_dir/[dict get $plan to]
