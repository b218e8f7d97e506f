# ELECTRICAL, CLOCK-SLEW AND TRANSMIT-WINDOW REPAIR ON THE ROUTED DATABASE
# What the ECO's last route leaves at the top, before the setup swaps:
# - Cells that the resizer cloned carry the original's hierarchical name behind a prefix,
#   with its divider unescaped (clone_1_u_merge/_11123_, a clock gate, and its output net
#   clonenet_1_u_merge/_05978_). The timer takes the name for a path through an instance
#   "clone_1_u_merge" that does not exist, so every read of the flow's extraction dropped
#   those nets' parasitics (STA-1648, STA-1650), and no repair saw the 300 um wire from the
#   scan-enable buffer to the cloned gate's SE pin: 567 ps of slew at SS by sign-off on the
#   tenth pass. The divider in such a name is escaped here; the written netlist names the
#   same cell, since an escaped divider is a plain character of the name.
# - The global router keeps the clock layers (M4 to M7) for clock nets that drive no
#   register, so leaf nets take the signal layers, mostly M2 and M3, whose resistance is
#   the kit's highest: on the tenth pass a BUFx12f leaf of 9 registers 61 um wide, with
#   102 um of its wire on M2 and M3, gave 118.7 ps of slew at TT against 60 ps. Each leaf
#   with a register clock pin over the aim at TT is split in two along its longer side: the
#   driver moves to the centroid of one half, a copy of it, fed from the same net, to the
#   other's, so that every register stays at the same depth of the tree.
# - The transmit window at SS: where a partition's lanes miss it on one side with room on the
#   other, a delay cell on that partition's forwarded clock, ahead of its port buffer.
# - Slew and capacitance at SS on the routed wires' extraction, repaired as the ECO's
#   electrical repair does, with each resized cell given back its threshold voltage.
# - Markers that the ECO's last route left between a macro and a wire (the same bank SRAM's
#   west edge on the eighth, ninth and tenth passes): the wire is routed again with a
#   strip of that layer along the macro's edge blocked while it routes.
# The changed nets alone are routed again; every other wire stays.
set steps {
  names {corner SS from 5_eco.odb to 5_fix_0.odb}
  extract {corner SS from 5_fix_0.odb}
  clock {corner TT from 5_fix_0.odb to 5_fix_1.odb}
  repair {corner SS from 5_fix_1.odb to 5_fix.odb}
}
set step $::env(PNR_FIX_STEP)
set plan [dict get $steps $step]
set ::env(PNR_CORNER) [dict get $plan corner]
set start_db [dict get $plan from]
source [file join [file dirname [info script]] load.tcl]

set spef $level_dir/objects/fix.spef
set net_file $level_dir/objects/fix_clock_nets.txt
# A register clock pin is split off above 55 ps at TT, 5 ps under sign-off's 60 ps.
set clock_slew_aim 55.0
set last_route_report $level_dir/reports/5_eco_4_drc.rpt

# NAMES
if {$step eq "names"} {
  set renamed 0
  foreach collection [list [$block getInsts] [$block getNets]] {
    foreach object $collection {
      set name [$object getName]
      if {![string match clone* $name] || ![regexp {(^|[^\\])/} $name]} continue
      regsub -all {(^|[^\\])/} $name {\1\\/} escaped
      if {[$object rename $escaped]} {
        puts "fix: $name renamed $escaped"
        incr renamed
      } else {
        error "fix: $name could not be renamed"
      }
    }
  }
  puts "fix: $renamed names with an unescaped divider"
  write_db $level_dir/[dict get $plan to]
  exit
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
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
  exit
}

read_spef $spef
set_dont_use $dont_use_cells
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
adjust_routing_layers $level

# Legalises the cells that are new or have moved or changed master, with every other cell
# locked.
# Each such cell keeps a site free on either side, as the ECO's hold buffers do, so that no
# neighbour's pins lose their access.
proc legalise {before} {
  global block
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend moving [$inst getName]
    }
  }
  if {$moving ne ""} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Names of the nets of every cell that is new or has moved or changed master.
proc changed_nets {before} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

proc placement_snapshot {} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# CLOCK LEAVES AT TT
if {$step eq "clock"} {
  set over [dict create]
  set worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_aim} {
      dict lappend over [[$clock_term getNet] getName] [list $clock_term $slew]
    }
  }
  puts [format "fix: register clock pins over %.0f ps at TT on %d leaves, worst %.1f ps" $clock_slew_aim [dict size $over] $worst]
  set before [placement_snapshot]
  global_route -start_incremental
  set split 0
  set changed {}
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "fix: leaf $net_name has no driver, left"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {![string match BUF* [$driver_master getName]]} {
      puts "fix: leaf $net_name is driven by [$driver_master getName], left"
      continue
    }
    set input [[$driver_inst findITerm A] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} {
      puts "fix: leaf $net_name has [llength $sinks] loads, left"
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach sink $group {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    lassign [$driver_inst getLocation] old_x old_y
    set number [incr split]
    set copy [odb::dbInst_create $block $driver_master fix_clock_split_$number]
    set output [odb::dbNet_create $block fix_clock_split_net_$number]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    foreach sink [lindex $groups 1] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    set half_width [expr {[$driver_master getWidth] / 2}]
    set half_height [expr {[$driver_master getHeight] / 2}]
    lassign [lindex $centres 0] cx cy
    $driver_inst setLocation [expr {$cx - $half_width}] [expr {$cy - $half_height}]
    lassign [lindex $centres 1] cx cy
    $copy setLocation [expr {$cx - $half_width}] [expr {$cy - $half_height}]
    $copy setPlacementStatus PLACED
    set worst_pin [lindex [lsort -real -decreasing -index 1 $pins] 0]
    puts [format "fix: leaf %s (%s at %.1f %.1f um, %d loads, %.1f x %.1f um, worst %.1f ps at %s) split in two" \
      $net_name [$driver_master getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [llength $sinks] \
      [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] [lindex $worst_pin 1] \
      [[[lindex $worst_pin 0] getInst] getName]]
    lappend changed $net_name fix_clock_split_net_$number [$input getName]
  }
  legalise $before
  set changed [lsort -unique [concat $changed [changed_nets $before]]]
  global_route -end_incremental -allow_congestion
  set channel [open $net_file w]
  foreach name $changed {
    puts $channel $name
  }
  close $channel
  puts "fix: $split leaves split, [llength $changed] nets to route again"
  write_db $level_dir/[dict get $plan to]
  exit
}

# ELECTRICAL REPAIR AT SS, THE MARKERS AND THE ROUTE
if {![file readable $net_file]} {
  error "no list of changed clock nets from the clock session ($net_file)"
}
set nets {}
set channel [open $net_file]
while {[gets $channel line] >= 0} {
  if {$line ne ""} {
    lappend nets $line
  }
}
close $channel

set before [placement_snapshot]

# TRANSMIT WINDOW AT SS
# Each partition's data and valid pins must change inside the window that the forwarded
# clock's two edges set, 70 ps either side. Sign-off reads the window at SS through the
# partition's timing view, which cannot credit the clock path that data and forwarded clock
# share inside the partition, and found every lane 5.6 ps late for setup with 14.6 ps of hold
# left on the tenth pass. Where a partition's worst lane misses on one side with room on the
# other, a delay goes between its forwarded-clock pin and that port's buffer, beside the
# buffer, so that every port still leaves through the same cell: a pair of inverters (one
# inverter would swap the clock's edges) or a buffer, whichever leaves the larger minimum of
# the two slacks. The timer keeps a generated clock's latency from before such an edit, so
# the slacks after it are predicted from the delay's arcs at SS under the SDC's derates
# (0.95 early, setup, and 1.05 late, hold), and sign-off reads them.
set lane_margin 3.0
set lane_delays {
  {INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL} {INVx3_ASAP7_75t_SL INVx3_ASAP7_75t_SL}
  {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_SL} {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L}
  {BUFx3_ASAP7_75t_SL} {BUFx2_ASAP7_75t_SL}
}
proc lane_window {peer} {
  set setup inf
  set hold inf
  foreach port [get_ports "peer${peer}_tx_data* peer${peer}_tx_valid"] {
    foreach {delay variable} {max setup min hold} {
      foreach end [find_timing_paths -path_delay $delay -to $port -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < [set $variable]} {
          set $variable $slack
        }
      }
    }
  }
  return [list $setup $hold]
}
# Puts a chain of the given masters between a net and one input; returns its cells and nets.
proc insert_delay {source input masters prefix x y} {
  global block
  set cells {}
  set nets {}
  set from $source
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    set cell [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $net
    set x [expr {$x - [$master getWidth]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    lappend nets $net
    set from $net
    incr index
  }
  $input disconnect
  $input connect $from
  return [list $cells $nets]
}
# The chain's rise and fall delay at SS, as the delay calculator gives its arcs.
proc chain_delay {cells} {
  set rise 0.0
  set fall 0.0
  foreach cell $cells {
    set edge [get_timing_edges -from [get_pins [$cell getName]/A] -to [get_pins [$cell getName]/Y]]
    set cell_rise [get_property $edge delay_max_rise]
    set cell_fall [get_property $edge delay_max_fall]
    if {[string match INV* [[$cell getMaster] getName]]} {
      lassign [list [expr {$fall + $cell_rise}] [expr {$rise + $cell_fall}]] rise fall
    } else {
      lassign [list [expr {$rise + $cell_rise}] [expr {$fall + $cell_fall}]] rise fall
    }
  }
  list $rise $fall
}
set lane_count 0
for {set peer 0} {$peer < 4} {incr peer} {
  lassign [lane_window $peer] setup hold
  puts [format "fix: peer%d transmit window at SS: setup %.1f ps, hold %.1f ps" $peer $setup $hold]
  if {$setup >= $lane_margin} continue
  set port_net [[$block findBTerm peer${peer}_tx_fwd] getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  set input [$port_buffer findITerm A]
  set source [$input getNet]
  lassign [$port_buffer getLocation] bx by
  # The transmit cells and nets are dont_touch, which stops the timer's repair and also the
  # database's edits: the mark is lifted for the trials and given to the delay too.
  set source_touch [$source isDoNotTouch]
  set buffer_touch [$port_buffer isDoNotTouch]
  $source setDoNotTouch 0
  $port_buffer setDoNotTouch 0
  set best ""
  set best_value [expr {min($setup, $hold)}]
  foreach masters $lane_delays {
    lassign [insert_delay $source $input $masters fix_lane_trial $bx $by] cells nets
    lassign [chain_delay $cells] rise fall
    set trial_setup [expr {$setup + 0.95 * min($rise, $fall)}]
    set trial_hold [expr {$hold - 1.05 * max($rise, $fall)}]
    puts [format "fix: peer%d with %s: %.1f ps rise, %.1f ps fall; setup %.1f ps, hold %.1f ps" \
      $peer [join $masters " + "] $rise $fall $trial_setup $trial_hold]
    if {min($trial_setup, $trial_hold) > $best_value} {
      set best $masters
      set best_value [expr {min($trial_setup, $trial_hold)}]
    }
    $input disconnect
    $input connect $source
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  if {$best eq ""} {
    $source setDoNotTouch $source_touch
    $port_buffer setDoNotTouch $buffer_touch
    puts "fix: peer$peer transmit window left, no delay improves it"
    continue
  }
  lassign [insert_delay $source $input $best fix_lane_delay_$peer $bx $by] cells nets
  $source setDoNotTouch $source_touch
  $port_buffer setDoNotTouch $buffer_touch
  foreach net $nets {
    $net setSigType [$source getSigType]
    $net setDoNotTouch $source_touch
  }
  foreach cell $cells {
    $cell setDoNotTouch $buffer_touch
  }
  incr lane_count
  puts [format "fix: peer%d forwarded clock behind %s (predicted at SS: minimum slack %.1f ps)" $peer [join $best " + "] $best_value]
}
puts "fix: delays on $lane_count forwarded clocks"
# The transmit pins are left out of the repair, as in every stage before; with one corner
# loaded the window above is read as sign-off reads it.
source [file join [file dirname [info script]] repair_scope.tcl]

set case_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $case_ports
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $case_ports
# A cell that the repair resized keeps its threshold voltage, as in the ECO.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set original [lindex [dict get $before $name] 0]
  set master [[$inst getMaster] getName]
  if {$master eq $original} continue
  incr resized
  regexp {_ASAP7_75t_(SL|L|R)$} $original -> threshold
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$threshold same_threshold
  set replacement [[ord::get_db] findMaster $same_threshold]
  if {$replacement ne "NULL" && $same_threshold ne $master} {
    $inst swapMaster $replacement
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "fix: electrical repair at SS, $added cells added, $resized resized"
legalise $before
set nets [lsort -unique [concat $nets [changed_nets $before]]]

proc destroy_wires {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Markers of a route report: {type layer box nets insts} for each.
proc read_markers {report} {
  set markers {}
  if {![file readable $report]} {
    error "no detailed route marker report ($report)"
  }
  set channel [open $report]
  set type ""
  set sources ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set nets {}
      set insts {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} { lappend nets $name }
        if {[regexp {^inst:(.*)$} $source -> name]} { lappend insts $name }
      }
      lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] $nets $insts]
    }
  }
  close $channel
  return $markers
}

# A marker between a macro and a wire blocks a strip of its layer, 0.3 um deep, along the
# macro's nearest edge and 1 um past the marker at each end, inside the macro's placement
# halo, where no cell has a pin; the strip stays only while this route runs.
proc block_macro_markers {markers} {
  global block
  set tech [[ord::get_db] getTech]
  set strips {}
  set nets {}
  foreach marker $markers {
    lassign $marker type layer_name box marker_nets marker_insts
    foreach name $marker_insts {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} continue
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      set macro [$inst getBBox]
      set depth [ord::microns_to_dbu 0.3]
      set reach [ord::microns_to_dbu 1.0]
      set gaps [list \
        west [expr {abs($x1 - [$macro xMin])}] east [expr {abs($x0 - [$macro xMax])}] \
        south [expr {abs($y1 - [$macro yMin])}] north [expr {abs($y0 - [$macro yMax])}]]
      set edge [lindex [lsort -integer -index 1 -stride 2 $gaps] 0]
      switch $edge {
        west  { set strip [list [expr {[$macro xMin] - $depth}] [expr {$y0 - $reach}] [$macro xMin] [expr {$y1 + $reach}]] }
        east  { set strip [list [$macro xMax] [expr {$y0 - $reach}] [expr {[$macro xMax] + $depth}] [expr {$y1 + $reach}]] }
        south { set strip [list [expr {$x0 - $reach}] [expr {[$macro yMin] - $depth}] [expr {$x1 + $reach}] [$macro yMin]] }
        north { set strip [list [expr {$x0 - $reach}] [$macro yMax] [expr {$x1 + $reach}] [expr {[$macro yMax] + $depth}]] }
      }
      lappend strips [odb::dbObstruction_create $block $layer {*}$strip]
      puts "fix: $type marker on $layer_name at $box beside $name ($edge edge): [join $marker_nets {, }] routed again beside a blocked strip"
      lappend nets {*}$marker_nets
    }
  }
  return [list $strips [lsort -unique $nets]]
}

set markers [read_markers $last_route_report]
lassign [block_macro_markers $markers] strips marker_nets
foreach marker $markers {
  lappend marker_nets {*}[lindex $marker 3]
}
set nets [lsort -unique [concat $nets $marker_nets]]
puts "fix: [llength $markers] markers from the ECO's last route, [llength $nets] nets to route again"
destroy_wires $nets
global_route -end_incremental -allow_congestion

set end_iteration [expr {[info exists ::env(PNR_ROUTE_END_ITER)] ? $::env(PNR_ROUTE_END_ITER) : 64}]
set report $level_dir/reports/5_fix_drc.rpt
# The router can stop on a pin of an untouched cell that has lost its access point
# (DRT-1231), as in the ECO: every signal net of a cell within a micron of the pin is routed
# again too, three times at most. The pin is read from the session's log.
proc detail_route_once {} {
  global block level_dir report end_iteration
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1} message]} {
      return
    }
    set log $level_dir/logs/5_fix_repair.log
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
      error "fix: DRT-1231 on $pin_name, whose cell is not found"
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
    puts "fix: DRT-1231 on $pin_name, $cleared nets around it to route again"
  }
  error "fix: detailed route stopped at DRT-1231 three times"
}
detail_route_once
for {set pass 1} {$pass <= 2} {incr pass} {
  set left [read_markers $report]
  if {$left eq ""} break
  set again {}
  foreach marker $left {
    lappend again {*}[lindex $marker 3]
  }
  lassign [block_macro_markers $left] more_strips -
  lappend strips {*}$more_strips
  set again [lsort -unique $again]
  puts "fix, marker pass $pass: [llength $left] markers, [destroy_wires $again] wires cleared to route again"
  detail_route_once
}
puts "fix: [llength [read_markers $report]] markers left"
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
write_db $level_dir/[dict get $plan to]
