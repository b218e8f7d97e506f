# SETUP BY THRESHOLD SWAPS ON THE ROUTED DATABASE
# The ECO's last route and the electrical mend after it leave setup misses at SS that no
# buffer or resize can take without routing again. An RVT or LVT cell becomes the SLVT cell of the same size, whose footprint
# and pins are the same, so every wire stays as routed and the ECO's extraction still holds.
# The slow session swaps the data-path cells of each failing path at SS; the three sessions
# after it undo every swap that leaves hold below the ECO's margin, at FF in functional and
# shift mode and at SS in shift mode, one corner and mode a session as sign-off reads them.
set steps {
  extract {corner SS mode func from 5_mend.odb}
  slow {corner SS mode func from 5_mend.odb to 5_setup_1.odb}
  fast {corner FF mode func from 5_setup_1.odb to 5_setup_2.odb}
  fast_shift {corner FF mode shift from 5_setup_2.odb to 5_setup_3.odb}
  slow_shift {corner SS mode shift from 5_setup_3.odb to 5_setup.odb}
}
set step $::env(PNR_SETUP_STEP)
set plan [dict get $steps $step]
set ::env(PNR_CORNER) [dict get $plan corner]
set mode [dict get $plan mode]
set start_db [dict get $plan from]
source [file join [file dirname [info script]] load.tcl]

set spef $level_dir/objects/setup.spef
set swap_file $level_dir/objects/setup_swaps.txt

# A path ends its repair at 5 ps, to leave sign-off's own extraction some room. A cell is
# swapped only while its output's hold slack at SS is at least 25 ps, since the swap takes
# up to a third off the cell's delay; the later sessions keep a swap only while that slack
# stays at the ECO's hold margin of 10 ps.
set setup_margin 5.0
set slow_hold_guard 25.0
set hold_margin 10.0

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
source [file join [file dirname [info script]] repair_scope.tcl]
source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
# Extraction drops the router's patches, so this session writes no database.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef"
  }
  report_worst_slack -max
  exit
}

read_spef $spef

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    return NULL
  }
  [ord::get_db] findMaster $faster
}

# The worst hold slack at the cell's outputs, in ps: the timer gives a pin's slack property
# in the SDC's time unit, and a path's slack in seconds. On the ninth and tenth passes this
# stage scaled the property as if it were in seconds, so that both hold guards stood at 0 ps
# in place of 25 and 10 ps.
proc worst_hold {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# SWAPS AT SS
# Data-path cells of each failing path, from the endpoint back to the launching register,
# that register included. Each pass reads every failing path first and swaps after, since a
# swap invalidates the paths.
if {$step eq "slow"} {
  puts "setup swaps: functional setup at SS"
  report_worst_slack -max
  report_tns -max
  set originals [dict create]
  for {set pass 1} {$pass <= 12} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
    set candidates {}
    foreach end $ends {
      set found {}
      foreach pin [lrange [[$end path] pins] 1 end] {
        if {[string first / [get_full_name $pin]] < 0} break
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} break
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set faster [faster_master $inst]
        if {$faster eq "NULL"} continue
        lappend found [list $inst $faster]
      }
      lappend candidates [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $found]
    }
    set count [llength $ends]
    unset ends

    set chosen [dict create]
    set unfixable 0
    foreach item $candidates {
      lassign $item endpoint slack found
      set taken 0
      foreach candidate $found {
        lassign $candidate inst faster
        if {[dict exists $chosen [$inst getName]]} {
          incr taken
          continue
        }
        set hold [worst_hold $inst]
        if {$hold eq "" || $hold < $slow_hold_guard} continue
        dict set chosen [$inst getName] [list $inst $faster]
        incr taken
      }
      if {$taken == 0} {
        incr unfixable
      }
    }
    dict for {name item} $chosen {
      lassign $item inst faster
      if {![dict exists $originals $name]} {
        dict set originals $name [[$inst getMaster] getName]
      }
      $inst swapMaster $faster
    }
    puts "setup swaps, pass $pass: $count endpoints below $setup_margin ps, [dict size $chosen] cells swapped to SLVT, $unfixable paths without a cell left"
    if {[dict size $chosen] == 0} break
  }
  puts "setup swaps: [dict size $originals] cells swapped to SLVT"

  # SLEW AT SS
  # The driver of a data pin over 300 ps, 20 ps under the SDC's limit of 320 ps, becomes its
  # SLVT cell under the same hold guard. The scan controls' nets are read too, as sign-off
  # reads them.
  set case_ports [get_ports {scan_mode scan_en}]
  set drivers_swapped 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    unset_case_analysis $case_ports
    set_max_transition 300 [current_design]
    with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 2}
    set_max_transition 320 [current_design]
    set_case_analysis 0 $case_ports
    set pins {}
    foreach line [split $slew_report "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]
          && $slew >= 300.0} {
        lappend pins $name
      }
    }
    set chosen [dict create]
    foreach name $pins {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq "" || [get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[catch {sta::sta_to_db_inst [$driver instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set faster [faster_master $inst]
        if {$faster eq "NULL"} continue
        set hold [worst_hold $inst]
        if {$hold eq "" || $hold < $slow_hold_guard} continue
        dict set chosen [$inst getName] [list $inst $faster]
      }
    }
    dict for {name item} $chosen {
      lassign $item inst faster
      if {![dict exists $originals $name]} {
        dict set originals $name [[$inst getMaster] getName]
      }
      $inst swapMaster $faster
    }
    incr drivers_swapped [dict size $chosen]
    puts "setup swaps, slew pass $pass: [llength $pins] pins over 300 ps, [dict size $chosen] drivers swapped to SLVT"
    if {[dict size $chosen] == 0} break
  }
  unset_case_analysis $case_ports
  report_check_types -max_slew -max_capacitance
  set_case_analysis 0 $case_ports

  # The timer's worst-slack figure read -1309 ps after the swaps on the ninth pass, where a
  # fresh session read -9.2 ps; the figures here come from the paths themselves.
  set worst 0.0
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  puts [format "setup swaps: %d cells swapped to SLVT (%d for slew), setup at SS %.1f ps, TNS %.1f ps, %d endpoints failing" \
    [dict size $originals] $drivers_swapped $worst $total $failing]
  report_checks -path_delay max -format full_clock_expanded -digits 1
  set channel [open $swap_file w]
  dict for {name original} $originals {
    puts $channel [list $name $original]
  }
  close $channel
  write_db $level_dir/[dict get $plan to]
  exit
}

# HOLD GUARD
# Undoing a swap only slows paths, so the passes end once no swapped cell is below the margin.
if {![file readable $swap_file]} {
  error "no swap list from the slow session ($swap_file)"
}
set swaps {}
set channel [open $swap_file]
while {[gets $channel line] >= 0} {
  lassign $line name original
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "swapped cell $name not found"
  }
  lappend swaps [list $inst [[ord::get_db] findMaster $original]]
}
close $channel

puts "setup swaps: $mode hold at [dict get $plan corner]"
report_worst_slack -min
report_tns -min
set undone 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set below {}
  foreach swap $swaps {
    lassign $swap inst original
    if {[$inst getMaster] eq $original} continue
    set hold [worst_hold $inst]
    if {$hold ne "" && $hold < $hold_margin} {
      lappend below $swap
    }
  }
  foreach swap $below {
    lassign $swap inst original
    $inst swapMaster $original
  }
  incr undone [llength $below]
  puts "setup swaps ($step), pass $pass: [llength $below] swaps undone"
  if {[llength $below] == 0} break
}
set kept [llength [lmap swap $swaps {expr {[[lindex $swap 0] getMaster] ne [lindex $swap 1] ? 1 : [continue]}}]]
puts "setup swaps ($step): $kept of [llength $swaps] swaps kept, $undone undone for $mode hold at [dict get $plan corner]"
report_worst_slack -min
report_tns -min
write_db $level_dir/[dict get $plan to]
