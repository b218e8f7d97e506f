source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

# Setup is judged at SS, hold at SS and FF.
set judged [dict create SS {max min} FF {min}]

# PERTURBATIONS
# Each one damages the timing in memory, to show that the check fails.
switch $perturbation {
  "" {}
  slow_cells {
    set_timing_derate -cell_delay -late 1.6
    puts "perturbed: slow_cells, every cell 60% slower on late paths"
  }
  fast_cells {
    set_timing_derate -cell_delay -early 0.4
    puts "perturbed: fast_cells, every cell 60% faster on early paths"
  }
  scan_enabled {
    set_case_analysis 1 [get_ports scan_en]
    puts "perturbed: scan_enabled, scan_en held at 1, so every scan flop takes SI"
  }
  default {
    error "unknown perturbation $perturbation"
  }
}

# CLOCKING
# A register without a clock, or a generated clock without its source, would drop paths
# from the flat run without a failing slack.
with_output_to_variable setup_report {check_setup -no_clock -generated_clocks}
set problems {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
    lappend problems "$count $what"
  } elseif {[string trim $line] ne "" && ![string match "  *" $line]} {
    error "check_setup line not understood: $line"
  }
}
verdict clocking [expr {$problems eq ""}] "[llength $problems] problems" \
  [expr {$problems eq "" ? "every register clocked, every generated clock has its source" : [join $problems "; "]}]

# SCAN ENTRY LATCHES
# The flat constraints take the D pins of the copies' scan entry latches out of timing.
# That holds only while every latch's Q reaches, through buffers and inverters, nothing but
# SI pins of flops whose SE the case analysis holds at 0, and while the exception names
# exactly those D pins. Both are checked on every run.
set entry_latches [get_cells -quiet -hierarchical scan_entry_latch_*]

# Leaf loads of a driver across the hierarchy, a top-level port as port:NAME
proc leaf_loads {driver} {
  set loads {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $driver || [$pin is_hierarchical]} continue
    if {[$pin is_top_level_port]} {
      lappend loads port:[get_full_name $pin]
    } elseif {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return $loads
}

proc scan_entry_fanout {latch} {
  set problems {}
  set scan_inputs 0
  set queue [list [get_pins [get_full_name $latch]/Q]]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    if {[get_full_name $driver] in $visited} continue
    lappend visited [get_full_name $driver]
    foreach load [leaf_loads $driver] {
      if {[string match port:* $load]} {
        lappend problems "reaches port [string range $load 5 end]"
        continue
      }
      set inst [get_cells -of_objects $load]
      set cell [get_property $inst liberty_cell]
      if {$cell eq ""} {
        lappend problems "reaches [get_full_name $load], a cell without timing"
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $outputs] != 1} {
          lappend problems "[get_full_name $inst] has [llength $outputs] outputs"
        }
        lappend queue {*}$outputs
      } elseif {[regexp {^SDF} [get_name $cell]] && [get_property $load lib_pin_name] eq "SI"} {
        set enable [get_pins -quiet [get_full_name $inst]/SE]
        set value [expr {$enable eq "" ? "missing" : [sta::pin_sim_logic_value $enable]}]
        if {$value ne "0"} {
          lappend problems "SE of [get_full_name $inst] at $value"
        }
        incr scan_inputs
      } else {
        lappend problems "reaches [get_full_name $load] ([get_name $cell])"
      }
    }
  }
  if {$scan_inputs == 0} {
    lappend problems "reaches no SI pin"
  }
  return $problems
}

# Exceptions as the timer writes them back, each as its command, flags and the objects
# under each key (pin:NAME, clock:NAME and so on). A command the reader cannot evaluate
# stops the run.
proc record_exception {command args} {
  set keys {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}
  set flags {}
  set objects [dict create]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $keys} {
      incr index
      dict lappend objects $word {*}[concat {*}[lindex $args $index]]
    } else {
      lappend flags $word
    }
  }
  lappend ::exceptions [list $command $flags $objects]
}

proc written_exceptions {} {
  set channel [file tempfile path flat_exceptions.sdc]
  close $channel
  write_sdc -no_timestamp $path
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  file delete $path

  set commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
  set reader [interp create -safe]
  foreach kind {pin port cell net clock lib_pin lib_cell} {
    $reader eval [list proc get_${kind}s args "lmap name \[lindex \$args end\] {string cat $kind: \$name}"]
  }
  foreach command $commands {
    $reader alias $command record_exception $command
  }
  set ::exceptions {}
  set pending ""
  foreach line [split $text "\n"] {
    append pending $line "\n"
    if {![info complete $pending]} continue
    set command [string trim $pending]
    set pending ""
    if {[lindex [split $command] 0] ni $commands} continue
    if {[catch {$reader eval $command} message]} {
      interp delete $reader
      error "exception not understood ($message): $command"
    }
  }
  interp delete $reader
  if {$pending ne ""} {
    error "written constraints end inside a command"
  }
  return $::exceptions
}

if {$level eq "mtr_peer"} {
  note scan_entry "[llength $entry_latches] latches" "timed here, excepted in the flat top only"
} else {
  set problems {}
  set entry_pins {}
  set copies [dict create]
  foreach latch $entry_latches {
    set name [get_full_name $latch]
    set cell [get_name [get_property $latch liberty_cell]]
    if {![regexp {^DHL} $cell]} {
      lappend problems "$name is $cell"
    }
    if {![regexp {^(u_peer\d+)/} $name -> copy]} {
      set copy top
    }
    dict incr copies $copy
    lappend entry_pins pin:$name/D
    foreach problem [scan_entry_fanout $latch] {
      lappend problems "$name $problem"
    }
  }
  foreach peer $peers {
    if {![dict exists $copies u_peer$peer]} {
      lappend problems "no entry latch in u_peer$peer"
    }
  }

  # Exceptions naming an entry latch must be plain false paths to its D pin, and together
  # they must name every entry latch D pin and nothing else.
  set excepted {}
  foreach exception [written_exceptions] {
    lassign $exception command flags objects
    set named [concat {*}[dict values $objects]]
    if {[lsearch -glob $named *scan_entry_latch_*] < 0} continue
    if {$command ne "set_false_path" || $flags ne "" || [dict keys $objects] ne "-to"} {
      lappend problems "$command $flags [dict keys $objects] names an entry latch"
    }
    lappend excepted {*}$named
  }
  foreach object [lsort -unique $excepted] {
    if {$object ni $entry_pins} {
      lappend problems "exception also covers [regsub {^\w+:} $object {}]"
    }
  }
  foreach pin $entry_pins {
    if {$pin ni $excepted} {
      lappend problems "exception misses [regsub {^pin:} $pin {}]"
    }
  }

  # A path still timed to one of those pins would show the exception out of force.
  if {$entry_pins ne ""} {
    set d_pins [get_pins [lmap pin $entry_pins {regsub {^pin:} $pin {}}]]
    set timed [find_timing_paths -to $d_pins -path_delay min_max -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $timed] > 0} {
      lappend problems "[llength $timed] paths still timed to the latch D pins"
    }
  }

  set count [llength $entry_latches]
  verdict scan_entry [expr {$count > 0 && $problems eq ""}] "$count latches" \
    [expr {$problems eq "" ? "every Q only to SI with SE at 0, exactly their D pins excepted" \
      : "[llength $problems] problems, first [lindex $problems 0]"}]
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# SLACK BY CLOCK
# Worst slack is searched for each capturing clock on its own, because the paths of
# set_max_delay share one group across clocks. Total negative slack counts every failing
# endpoint once, at its worst path.
proc clock_of {end} {
  set clock [get_property $end endpoint_clock]
  expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set failing [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $failing $endpoint] || $slack < [lindex [dict get $failing $endpoint] 1]} {
      dict set failing $endpoint [list [clock_of $end] $slack]
    }
  }
  set totals [dict create]
  set counts [dict create]
  dict for {endpoint entry} $failing {
    lassign $entry clock slack
    dict set totals $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) + $slack}]
    dict incr counts $clock
  }

  set timed 0
  foreach clock $clocks {
    set slacks [lmap end [find_timing_paths -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {get_property $end slack}]
    if {[llength $slacks] == 0} {
      note $check.$clock "no endpoints" "captures no $check path"
      continue
    }
    incr timed
    set worst [tcl::mathfunc::min {*}$slacks]
    set count [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
    set total [expr {[dict exists $totals $clock] ? [dict get $totals $clock] : 0.0}]
    set figure [format "WNS %+.1f ps, TNS %.3f ns, %d failing" $worst [expr {$total / 1000.0}] $count]
    if {[string match *tx_fwd $clock]} {
      # The TX window: the lane report judges it, with credit for the clock path that a
      # lane shares with its forwarded clock, which this timer does not give where the
      # clock is the data.
      note $check.$clock $figure "judged by the lane report"
    } elseif {$side in [dict get $judged $corner]} {
      verdict $check.$clock [expr {$worst >= 0.0}] $figure "WNS >= 0"
    } else {
      note $check.$clock $figure "not judged at $corner"
    }
  }
  if {$timed == 0} {
    error "no $check paths found"
  }
  if {[dict exists $counts unclocked]} {
    verdict $check.unclocked 0 [format "%d failing" [dict get $counts unclocked]] "every failing path has a capturing clock"
  }
}

finish "FLAT TIMING"
