# CLOCK BALANCE ON GLOBAL ROUTES
# The tree stage balances the top's leaves on placement estimates, which read the routed
# clock 45 ps early on average and up to 126 ps on the eighth pass: the upper levels of the
# tree and the partition trunk detour around the band between the partitions and the bank
# strip. The global routes read the routed leaves within 6 ps (standard deviation), so the
# partition pins, the delay section and the leaves are balanced again here, on the global
# routes, and chains are taken off late leaves as well as added to early ones.
set start_db 5_1_groute.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
adjust_routing_layers $level
set_propagated_clock [all_clocks]

set db [ord::get_db]
set clock_vt [flop_vt $block]
proc clock_master {size} {
  global db clock_vt
  $db findMaster ${size}_ASAP7_75t_$clock_vt
}
source $flow_dir/clock_leaves.tcl
set balance_prefix core_clk_rebalance
set balance_master [clock_master BUFx4]

set balance_tolerance 20.0
set buffer_step 24.0                  ;# BUFx4 on one clock pin at SS
set section_step 17.0                 ;# BUFx12f of the core section at SS
set fabric_step 25.0                  ;# BUFx4 of the fabric section at SS
# The partition's registers sit 263.4 ps after its core_clk pin at SS on average (its own
# clock insertion report of the eighth pass, midway between the derates).
set partition_latency 263.4

# NETLIST EDITS
proc is_balance_buffer {inst} {
  regexp {^core_clk_(re)?balance_[0-9]+$} [$inst getName]
}

# Takes a buffer out and hands its loads to its input net.
proc remove_buffer {inst} {
  global block
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Puts a chain of buffers between a net and the given loads, beside the first load.
proc insert_chain {net loads count master prefix} {
  global block
  lassign [[lindex $loads 0] getAvgXY] found x y
  set source $net
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::chain_count]
    set buffer [odb::dbInst_create $block $master ${prefix}_$number]
    set output [odb::dbNet_create $block ${prefix}_net_$number]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}
set chain_count 0
set split_moved [dict create]

# The balance buffers between a leaf's registers and the first other driver above them,
# nearest the registers first. A leaf driver fed by a chain of its own is passed.
proc leaf_chain {leaf_name} {
  global block
  set chain {}
  set net [$block findNet $leaf_name]
  set passed 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_balance_buffer $inst]} {
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    set master [[$inst getMaster] getName]
    if {!$passed && [llength $chain] == 0 && [regexp {^(BUF|ICG)} $master]} {
      set passed 1
      set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
      continue
    }
    break
  }
  return $chain
}

# Legalises the new buffers alone and routes the changed nets.
proc settle {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match core_clk_rebalance* [$inst getName]]
        && ![string match partition_pin_delay* [$inst getName]] && ![string match *_section_delay* [$inst getName]]
        && ![dict exists $::split_moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# MEASURES
proc partition_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtr_peer"} continue
    set iterm [$inst findITerm core_clk]
    lappend pins [list $iterm [mid_arrival [get_pins [$inst getName]/core_clk]]]
  }
  return $pins
}

proc report_clock {label} {
  global partition_latency
  set leaves [balance_leaves]
  set pins [partition_pins]
  set arrivals [lmap pin $pins {lindex $pin 1}]
  puts [format "rebalance %s: partition pins %.1f to %.1f ps, their registers about %.1f to %.1f ps" $label \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $partition_latency}] [expr {[tcl::mathfunc::max {*}$arrivals] + $partition_latency}]]
  puts [format "rebalance %s: %d leaves, means %.1f to %.1f ps; core_clk mean %.1f ps, fab_clk mean %.1f ps" $label \
    [llength $leaves] [lindex $leaves 0 2] [lindex $leaves end 2] [mean_clock_arrival core_clk SS] [mean_clock_arrival fab_clk SS]]
  return $leaves
}

# The repair sessions after this one route every net again with five rounds against
# overflow, where this OpenROAD version stops their incremental route at GRT-0183 (both of
# the eighth pass's did), and the detailed router follows that route. The stage's own route,
# with a hundred rounds, put the partition pins 50 to 110 ps later than that one, so the
# balance measures on a route made as the repair sessions make theirs.
# Every register's clock gates, read again at the end: no move may take a register out of
# its gate or into another.
proc register_gates {} {
  global block
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set upper [$driver getInst]
      set master [[$upper getMaster] getName]
      if {[string match ICG* $master]} {
        lappend path [$upper getName]
        set net [[$upper findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[$upper findITerm A] getNet]
      } else {
        lappend path [$upper getName]
        break
      }
    }
    dict set gates [$inst getName] $path
  }
  return $gates
}
set gates_before [register_gates]

global_route -allow_congestion -congestion_iterations 5 -verbose
estimate_parasitics -global_routing
set leaves [report_clock "on the global routes"]
global_route -start_incremental

# PARTITION PINS
# A partition pin earlier than the latest by a whole buffer or more gets a chain ahead of
# it. The target is the partitions' mean register arrival.
set pins [partition_pins]
set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
set added 0
foreach pin $pins {
  lassign $pin iterm arrival
  set count [expr {int(($latest - $arrival) / $buffer_step)}]
  if {$count < 1} continue
  insert_chain [$iterm getNet] [list $iterm] $count $balance_master partition_pin_delay
  incr added $count
}
if {$added > 0} {
  settle
}
puts "rebalance: $added buffers ahead of the partition pins"
set pins [partition_pins]
set arrivals [lmap pin $pins {lindex $pin 1}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $partition_latency}]
puts [format "rebalance: target %.1f ps, the partitions' mean register arrival" $target]

# DELAY SECTIONS
# The core section is shortened or lengthened at its tree end, so that the top's mean meets
# the target; the fabric section then follows the core mean, as at the tree stage.
proc section_end {prefix} {
  global block
  set last NULL
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_delay_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set feeds_section 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}_delay_* [[$iterm getInst] getName]]} {
        set feeds_section 1
      }
    }
    if {!$feeds_section} {
      set last $inst
    }
  }
  return $last
}

proc adjust_section {prefix mean target step master} {
  set count [expr {int(($mean - $target) / $step)}]
  set end [section_end $prefix]
  if {$end eq "NULL"} {
    puts "rebalance: no $prefix section"
    return 0
  }
  if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
      set end [section_end $prefix]
      if {$end eq "NULL"} break
      remove_buffer $end
    }
    return [expr {-$index}]
  }
  set count [expr {-$count}]
  if {$count > 0} {
    set output [[$end findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    insert_chain $output $loads $count $master ${prefix}_section_delay
  }
  return $count
}

for {set round 1} {$round <= 2} {incr round} {
  set mean [mean_clock_arrival core_clk SS]
  set change [adjust_section core_clk $mean $target $section_step [clock_master BUFx12f]]
  if {$change == 0} break
  settle
  puts [format "rebalance: core section %+d buffers, core_clk mean %.1f ps" $change [mean_clock_arrival core_clk SS]]
}

# LATE BRANCHES
# A late leaf with no chain to take off hangs from a branch that the tree builder fed from
# far away: on the eighth pass four merge-array clock gates at the die's edges shared one
# feed buffer through 335 um of wire. Its clock gate, or else its own driver, is moved to
# the net of the ungated register tree within reach whose arrival brings the leaf nearest
# the target, as the SRAM clocks are at the tree stage.
set retap_reach 60.0
set clock_wire_delay 0.1              ;# ps per um of M4 to M7 clock wire

proc ungated {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match u_clock_reset/u_core_mux/* [$inst getName]]} {
    return 1
  }
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  ungated [[$inst findITerm A] getNet]
}

proc above {net inst} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set upper [$driver getInst]
    if {$upper eq $inst} {
      return 1
    }
    set input [$upper findITerm A]
    if {$input eq "NULL"} {
      set input [$upper findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# The clock gate above a leaf within four buffers, or else the leaf's own driver. A root
# is moved only where its input carries the ungated clock, so that no register leaves its
# gate.
proc branch_root {leaf_name} {
  global block
  set inst [[[$block findNet $leaf_name] getFirstOutput] getInst]
  for {set level 0} {$level < 5} {incr level} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set upper [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL" || ![regexp {^(BUF|ICG)} [[[$upper getInst] getMaster] getName]]} break
    set inst [$upper getInst]
  }
  return [[[$block findNet $leaf_name] getFirstOutput] getInst]
}

proc tree_candidates {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![string match clkbuf_* $name] || ![ungated $net]} continue
    lappend nets $net
  }
  return $nets
}

# The leaf means below a net of the register tree.
proc leaves_below {net} {
  global leaf_means
  set means {}
  if {[dict exists $leaf_means [$net getName]]} {
    lappend means [dict get $leaf_means [$net getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {$output ne "NULL"} {
      lappend means {*}[leaves_below $output]
    }
  }
  return $means
}

# Above an ungated leaf's driver, the highest buffer whose leaves are all late: its
# branch moves as one.
proc late_root {inst} {
  global target balance_tolerance
  for {set level 0} {$level < 6} {incr level} {
    set upper [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} break
    set upper [$upper getInst]
    if {![string match clkbuf_* [$upper getName]] || ![regexp {^BUF} [[$upper getMaster] getName]]} break
    set means [leaves_below [[$upper findITerm Y] getNet]]
    if {[llength $means] == 0 || [tcl::mathfunc::min {*}$means] < $target + $balance_tolerance} break
    set inst $upper
  }
  return $inst
}

# A net that feeds a macro's or a partition's clock pin takes no branch: its other loads are
# the SRAM clocks, which the tree stage set apart.
proc feeds_block {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc root_output {inst} {
  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet
}

# The clock arrival at each load of a net but one, by pin name.
proc load_arrivals {net skip} {
  set arrivals [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $skip} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict set arrivals $name [mid_arrival [get_pins $name]]
  }
  return $arrivals
}

# A move is predicted from the target net's arrival before it, so within a round no branch
# goes onto a net below a branch moved in that round, no moved branch holds an earlier
# move's target, and each target net takes one branch. The moves are returned for the
# check on the routes after them.
proc retap_late {leaves} {
  global block target balance_tolerance retap_reach clock_wire_delay leaf_means
  set candidates [lmap net [tree_candidates] {expr {[feeds_block $net] ? [continue] : $net}}]
  set leaf_means [dict create]
  foreach leaf $leaves {
    dict set leaf_means [lindex $leaf 0] [lindex $leaf 2]
  }
  set moves {}
  set moved_roots {}
  set targets {}
  set done {}
  foreach leaf [lreverse $leaves] {
    lassign $leaf name registers mean
    if {$mean < $target + $balance_tolerance} break
    if {[llength [leaf_chain $name]] > 0} continue
    set root [branch_root $name]
    if {![string match ICG* [[$root getMaster] getName]]} {
      set root [late_root $root]
      set means [leaves_below [[$root findITerm Y] getNet]]
      set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    }
    if {$root in $done} continue
    lappend done $root
    set input [$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]]
    if {![ungated [$input getNet]]} continue
    set holds_target 0
    foreach net $targets {
      if {[above $net $root]} {
        set holds_target 1
      }
    }
    if {$holds_target} continue
    set input_pin [get_pins [$root getName]/[[$input getMTerm] getName]]
    set branch_delay [expr {$mean - [mid_arrival $input_pin]}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_error inf
    foreach net $candidates {
      if {$net eq [$input getNet] || [above $net $root] || $net in $targets} continue
      set below_moved 0
      foreach moved $moved_roots {
        if {[above $net $moved]} {
          set below_moved 1
        }
      }
      if {$below_moved} continue
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance > $retap_reach} continue
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set predicted [expr {[mid_arrival $driver_pin] + $clock_wire_delay * $distance + $branch_delay}]
      set error [expr {abs($predicted - $target)}]
      if {$predicted < $mean - $balance_tolerance && $error < $best_error} {
        set best [list $net $predicted]
        set best_error $error
      }
    }
    if {$best eq ""} continue
    lassign $best net predicted
    puts [format "rebalance: %s moves from %s to %s, leaf %s %.1f ps, predicted %.1f ps" [$root getName] \
      [[$input getNet] getName] [$net getName] $name $mean $predicted]
    lappend moves [dict create root [$root getName] pin [[$input getMTerm] getName] from [[$input getNet] getName] \
      to [$net getName] before $mean predicted $predicted loads [load_arrivals $net NULL]]
    $input disconnect
    $input connect $net
    lappend moved_roots $root
    lappend targets $net
  }
  return $moves
}

# The check on the routes after the moves: a branch stays moved only where its leaves now
# arrive at least half the tolerance earlier than before and no other load of its new net
# arrives more than load_shift later. On the thirteenth pass a branch predicted at 558.0 ps
# arrived at 650.8 ps, from 587.5 ps before it moved, once eleven more leaves had gone onto
# its own output net in the same round (runs/route_thirteenth.rst).
set load_shift 10.0
proc check_moves {moves} {
  global block leaf_means balance_tolerance load_shift
  set leaf_means [dict create]
  foreach leaf [balance_leaves] {
    dict set leaf_means [lindex $leaf 0] [lindex $leaf 2]
  }
  set undone 0
  foreach move $moves {
    set root [$block findInst [dict get $move root]]
    set means [leaves_below [root_output $root]]
    if {[llength $means] == 0} {
      error "rebalance: no leaves below the moved branch [dict get $move root]"
    }
    set after [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set input [$root findITerm [dict get $move pin]]
    set shift 0.0
    dict for {name arrival} [load_arrivals [$input getNet] $input] {
      if {[dict exists $move loads $name]} {
        set shift [expr {max($shift, [mid_arrival [get_pins $name]] - [dict get $move loads $name])}]
      }
    }
    set keep [expr {$after <= [dict get $move before] - $balance_tolerance / 2 && $shift <= $load_shift}]
    puts [format "rebalance: %s on %s, leaves %.1f ps before, predicted %.1f, routed %.1f, other loads %+.1f ps: %s" \
      [dict get $move root] [dict get $move to] [dict get $move before] [dict get $move predicted] $after $shift \
      [expr {$keep ? "kept" : "moved back"}]]
    if {!$keep} {
      $input disconnect
      $input connect [$block findNet [dict get $move from]]
      incr undone
    }
  }
  return $undone
}

for {set round 1} {$round <= 2} {incr round} {
  set moves [retap_late [balance_leaves]]
  if {[llength $moves] == 0} break
  settle
  set undone [check_moves $moves]
  if {$undone > 0} {
    settle
  }
  report_clock [format "late branches, round %d, %d moved, %d moved back" $round [llength $moves] $undone]
}

# LEAF SPLITS
# The global router keeps the clock layers for nets that drive no register, so leaves run on
# M2 and M3, and a leaf whose registers spread far has a slow edge (119 ps at TT on one 61 um
# wide, runs/route_eleventh.rst). A buffer-driven leaf with a register clock pin over the
# split slew at SS is cut in two across its longer side: the driver moves to the centre of
# one half, and a copy of it, fed from the same net, drives the other half from its centre.
set split_slew 60.0
set split_count 0

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  return $worst
}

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

proc split_leaf {net} {
  global block split_moved
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap sink [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $sinks] {lindex $sink 0}]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set number [incr ::split_count]
  set copy [odb::dbInst_create $block [$driver getMaster] core_clk_split_$number]
  set output [odb::dbNet_create $block core_clk_split_net_$number]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $output
  }
  $driver setLocation {*}[centre_of $first]
  $copy setLocation {*}[centre_of $second]
  $copy setPlacementStatus PLACED
  dict set split_moved [$driver getName] 1
  dict set split_moved [$copy getName] 1
  puts [format "rebalance: leaf %s split, %.1f by %.1f um, %d and %d loads" [$net getName] \
    [ord::dbu_to_microns $x_span] [ord::dbu_to_microns $y_span] [llength $first] [llength $second]]
}

for {set round 1} {$round <= 2} {incr round} {
  set split 0
  set passed 0
  foreach leaf [balance_leaves] {
    set net [$block findNet [lindex $leaf 0]]
    set slew [leaf_slew $net]
    if {$slew <= $split_slew} continue
    set driver [[$net getFirstOutput] getInst]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {![regexp {^BUF} [[$driver getMaster] getName]] || $loads < 2} {
      puts [format "rebalance: leaf %s at %.1f ps left as it is, driven by %s" [$net getName] $slew \
        [[$driver getMaster] getName]]
      incr passed
      continue
    }
    puts [format "rebalance: leaf %s at %.1f ps of clock slew at SS" [$net getName] $slew]
    split_leaf $net
    incr split
  }
  puts "rebalance: split round $round, $split leaves split, $passed left"
  if {$split == 0} break
  settle
  set split_moved [dict create]
}

# LEAVES
for {set round 1} {$round <= 4} {incr round} {
  set leaves [balance_leaves]
  set added 0
  set removed 0
  foreach leaf $leaves {
    lassign $leaf name registers mean
    set need [expr {$target - $mean}]
    if {$need > $balance_tolerance} {
      set count [expr {max(1, int(0.8 * $need / $buffer_step))}]
      if {[balance_allowed $name]} {
        balance_delay $name $count
      } else {
        balance_split $name $count
      }
      incr added $count
    } elseif {$need < -$balance_tolerance} {
      set chain [leaf_chain $name]
      set count [expr {min([llength $chain], max(1, int(0.8 * -$need / $buffer_step)))}]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        remove_buffer $inst
      }
      incr removed $count
    }
  }
  if {$added + $removed == 0} break
  settle
  set mean [mean_clock_arrival fab_clk SS]
  set change [adjust_section fab_clk $mean [mean_clock_arrival core_clk SS] $fabric_step [clock_master BUFx4]]
  if {$change != 0} {
    settle
  }
  set leaves [report_clock [format "round %d, %d buffers added, %d removed, fabric section %+d" $round $added $removed $change]]
}

# TRANSMIT WINDOW
# Sign-off times the TX pins through the partition's view, which gives no credit for the
# clock path that a lane and tx_fwd share inside the partition: every lane read -5.6 ps of
# output setup at SS with 14.6 ps of output hold left on the eighth to eleventh passes
# (runs/route_eleventh.rst). A pair of SLVT inverters between each partition's tx_fwd pin and
# its port buffer delays the forwarded clock. On the twelfth pass's tree, by placement
# estimates at SS, the worst lanes moved from -10.8 ps of setup (tx_valid) and 15.3 ps of hold
# (tx_data[16]) to +0.3 and +1.0 ps, near the balance of the two, and at FF to 10.9 and 27.4 ps.
set tx_fwd_delay_master [$db findMaster INVx3_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
  if {![regexp {^peer\d_tx_fwd$} [$bterm getName]]} continue
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set source [$input getNet]
  $source setDoNotTouch 0
  $buffer setDoNotTouch 0
  $input disconnect
  lassign [$buffer getLocation] x y
  foreach index {0 1} {
    set inst [odb::dbInst_create $block $tx_fwd_delay_master [$bterm getName]_delay_$index]
    set output [odb::dbNet_create $block [$bterm getName]_delay_net_$index]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set split_moved [$inst getName] 1
    set source $output
  }
  $input connect $source
  foreach net [list [[$buffer findITerm A] getNet] [[[$block findInst [$bterm getName]_delay_0] findITerm A] getNet]] {
    $net setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  puts "rebalance: [$bterm getName] behind two [$tx_fwd_delay_master getName]"
}
settle
foreach bterm [$block getBTerms] {
  if {![regexp {^peer\d_tx_fwd$} [$bterm getName]]} continue
  foreach index {0 1} {
    set inst [$block findInst [$bterm getName]_delay_$index]
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
set split_moved [dict create]

# A planted fault for the gate check: one clock gate's branch is fed from the ungated tree.
if {[info exists ::env(PNR_REBALANCE_FAULT)]} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set load [lindex [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $load disconnect
    $load connect [[$inst findITerm CLK] getNet]
    puts "rebalance: planted fault, [[$load getInst] getName] taken from [$inst getName]"
    break
  }
}

global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set leaves [report_clock "after the balance"]
set late 0
foreach leaf $leaves {
  lassign $leaf name registers mean
  if {$mean > $target + $balance_tolerance} {
    incr late
    puts [format "rebalance: late leaf %s, %d registers, %.1f ps" $name $registers $mean]
  }
}
puts "rebalance: $late leaves later than the target by more than $balance_tolerance ps"
set over 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {$slew > 60.0} {
    incr over
  }
  set worst [expr {max($worst, $slew)}]
}
puts [format "rebalance: %d clock pins over 60 ps of slew at SS, worst %.1f ps" $over $worst]
set gates_after [register_gates]
set changed 0
dict for {name path} $gates_before {
  if {![dict exists $gates_after $name] || [dict get $gates_after $name] ne $path} {
    puts "rebalance: $name was behind {$path}, now {[expr {[dict exists $gates_after $name] ? [dict get $gates_after $name] : {}}]}"
    incr changed
  }
}
if {$changed > 0} {
  error "rebalance: $changed registers and gates changed their clock gates or root"
}
puts "rebalance: every register and clock gate keeps its gates and root ([dict size $gates_before] checked)"
report_worst_slack -max
report_worst_slack -min
write_db $level_dir/5_1_route.odb
