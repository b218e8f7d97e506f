set start_db 3_dpl.odb
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_dont_use $dont_use_cells

# TARGETS
# Mean core_clk latency of each level's own registers at the slow corner, from the level's
# clock pin. The top's trunk to the partition pins adds to the partition's share.
# On the third pass the top's registers came out 88 ps later when routed than this
# placement estimate (586.6 ps estimated, 674.4 ps mean in flat timing at SS), the
# partitions' 67 ps later (630 ps mean), so the partitions clocked their boundary
# registers about 45 ps before the top's and the top's boundary registers missed hold at
# FF (runs/route_third.rst). The top's target brings its routed mean to the partitions'.
# With the fitted wire values the estimates read the routed wires (runs/route_fifth.rst),
# and the top's trunk reaches the partition pins at about 245 ps, so the partition's share
# is 300 ps: both levels' registers then sit near 545 ps, inside the flat window of 480 to
# 580 ps.
set clock_latency_targets {mtr_peer 300 mtr_top 545}
set sram_clock_lead 45
set sram_buffer_delay 25.0            ;# BUFx4 at SS, one macro clock pin
set clock_wire_delay 0.1              ;# ps per um of M4 and M5 clock wire
set trunk_step 100.0                 ;# BUFx16f every 60 um gave 36 to 45 ps a stage
set trunk_band_offset 4.0

set db [ord::get_db]
set clock_vt [flop_vt $block]
proc clock_master {size} {
  global db clock_vt
  $db findMaster ${size}_ASAP7_75t_$clock_vt
}

proc net_of {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name"
  }
  $iterm getNet
}

# Moves the loads of a net that match a pattern behind new buffers at their centres, one
# buffer for each of `parts` groups of loads taken west to east. A new net never takes the
# name of a cell, since the parasitics reader then drops the net.
proc split_branch {net pattern buffer_size name {parts 1}} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list $iterm $load_x $load_y]
      }
    }
  }
  if {[llength $loads] == 0} {
    error "no load of [$net getName] matches $pattern"
  }
  set loads [lsort -integer -index 1 $loads]
  set count [llength $loads]
  set buffers {}
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set suffix [expr {$parts == 1 ? "" : "_$part"}]
    set buffer [odb::dbInst_create $block [clock_master $buffer_size] ${name}${suffix}_buffer]
    set branch [odb::dbNet_create $block ${name}${suffix}]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts [format "branch %-24s %4d loads behind %s" ${name}${suffix} [llength $group] [[$buffer getMaster] getName]]
    lappend buffers $buffer
  }
  return $buffers
}

# MACRO CLOCKS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own. They are taken off
# and joined to the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}

# BRANCHES BUILT BY HAND
# The divider takes core_clk from the pin ahead of the delay section, so that the shared
# clock path of the transmit pins stays short. The receive capture flops get a short
# branch of their own beside the pins. One buffer drives the select pins of the 34
# transmit muxes, data and forwarded clock alike.
set core_net [[$block findBTerm core_clk] getNet]
if {$level eq "mtr_top"} {
  set core_net [net_of u_clock_reset/u_core_mux/clock_out_driver/Y]
}
# The divider's clock pin and the transmit root mux's core_clk input stay on the pin's own
# net, with no buffer between: the first pass had a BUFx4 there, 43 ps of shared path.
set ahead_of_section {}
set divider_inputs {}
if {$level eq "mtr_peer"} {
  foreach iterm [$core_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ($name eq "u_tx_serializer/divider_reg" || [string match u_tx_serializer/u_tx_root/* $name])} {
      lappend divider_inputs $iterm
      lappend ahead_of_section [$iterm getInst]
    }
  }
  if {[llength $divider_inputs] < 2} {
    error "the divider or the transmit root mux is not on the core_clk pin's net"
  }

  set rx_net [net_of u_rx_root/clock_out_driver/Y]
  # Two capture branches, west and east of the forwarded clock's pin: with one BUFx12f over
  # all 66 capture flops the outer lanes' clock pins read 60.3 to 62.8 ps of slew at TT
  # against 60 ps on the sixth pass (runs/route_sixth.rst).
  set rx_capture_buffers [split_branch $rx_net u_rx_capture/* BUFx12f rx_fwd_capture 2]
  set tx_net [net_of u_tx_serializer/u_tx_root/clock_out_driver/Y]
  split_branch $tx_net u_tx_serializer/g_lane*u_lane_mux/* BUFx16f tx_select
  foreach iterm [$tx_net getITerms] {
    if {[string match u_tx_serializer/u_fwd_mux/* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [net_of tx_select_buffer/Y]
    }
  }
}

# TRANSMIT LANES AT THEIR PINS
# Each lane's mux and pin gate, the forwarded clock's among them, and its port buffer
# stand right above the lane's pin, so that the select net, the muxes and the pin wires
# match from lane to lane. Only the shared path from the pin to the select buffer is then
# left to the derates. The divider and the inverter after it are sized up, and they, the
# select buffer, the muxes and the gates are in SLVT, which shortens the paths that the
# derates scale. These cells keep their size and place through repair; the divider, a
# scan flop, is left free for the stitch.
set transmit_cells {}
proc slvt_master {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
    $inst swapMaster [$db findMaster $faster]
  }
}
proc driver_group {iterm pattern} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp $pattern [[$driver getInst] getName] -> group]} {
    return ""
  }
  return $group
}
if {$level eq "mtr_peer"} {
  set row_height 0.270
  set core_box [$block getCoreArea]
  set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
  set select_loads {}
  set lanes 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(tx_data\[\d+\]|tx_valid|tx_fwd)$} [$bterm getName]]} continue
    set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
    set gate [driver_group [$port_buffer findITerm A] {^(u_tx_serializer/.*u_\w+_gate)/}]
    set mux ""
    foreach inst [$block getInsts] {
      if {$gate eq "" || [string first $gate/ [$inst getName]] != 0} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set found [driver_group $iterm {^(u_tx_serializer/.*u_\w+_mux)/clock_out_driver$}]] ne ""} {
          set mux $found
        }
      }
    }
    if {$mux eq ""} {
      error "port [$bterm getName] is not driven by a transmit mux through its pin gate and one buffer"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    $port_buffer swapMaster $port_buffer_master
    $port_buffer setLocation [expr {$pin_x - [$port_buffer_master getWidth] / 2}] [expr {[$core_box yMin]}]
    $port_buffer setPlacementStatus PLACED
    lappend transmit_cells $port_buffer
    set row 1
    foreach group [list $gate $mux] {
      foreach inst [$block getInsts] {
        if {[string first $group/ [$inst getName]] != 0} continue
        slvt_master $inst
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {[$core_box yMin] + $row * [ord::microns_to_dbu $row_height]}]
        $inst setPlacementStatus PLACED
        lappend transmit_cells $inst
        incr row
      }
    }
    incr lanes
  }
  set select_buffer [$block findInst tx_select_buffer]
  slvt_master $select_buffer
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$select_buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  $select_buffer setLocation [expr {$x / $loads}] [expr {$y / $loads + [ord::microns_to_dbu $row_height]}]
  lappend transmit_cells $select_buffer

  set divider [$block findInst u_tx_serializer/divider_reg]
  $divider swapMaster [$db findMaster SDFHx4_ASAP7_75t_SL]
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[string match u_tx_serializer/u_tx_root/* [[$load getInst] getName]]} {
        $inst swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
        lappend transmit_cells $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_tx_serializer/u_tx_root/* [$inst getName]]} {
      lappend transmit_cells $inst
    }
  }
  # The divider and its inverter stand beside the core_clk pin, west of the delay section,
  # so that the pin's net, which the port's driver alone drives, stays a few um long. Where
  # placement put them, 100 um from the pin, the divider's clock pin read 61.7 ps of slew at
  # TT against 60 ps (runs/route_fourth.rst). The inverter's output then carries the divided
  # clock to the root mux beside the lanes.
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set divider_x [expr {[$pin_box xMin] - [[$divider getMaster] getWidth] - [ord::microns_to_dbu 1.0]}]
  set divider_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 4.0]}]
  $divider setLocation $divider_x $divider_y
  $divider setPlacementStatus PLACED
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $transmit_cells $inst] >= 0} {
      $inst setLocation [expr {$divider_x - [[$inst getMaster] getWidth]}] $divider_y
      $inst setPlacementStatus PLACED
      # The root mux's input is kept from repair, so the divided clock's wire keeps no
      # repeater that the lanes' shared path would have to carry.
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  puts "transmit lanes: $lanes ports with their muxes at the pins, select buffer over $loads loads"
}

# The receive root mux passes core_clk to the RX registers in shift mode only. Its
# core_clk input leaves the tree while it is built, or the builder delays that input to
# balance the RX registers against core_clk's (15 buffers, 240 ps, in the first pass).
set rx_mux_inputs {}
if {$level eq "mtr_peer"} {
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [string match u_rx_root/* [[$iterm getInst] getName]]} {
      lappend rx_mux_inputs $iterm
      $iterm disconnect
    }
  }
  if {[llength $rx_mux_inputs] == 0} {
    error "the receive root mux has no core_clk input"
  }
}

# Partition clock pins leave the tree; the trunk below feeds them ahead of the delay section.
set partition_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "mtr_peer"} {
    lappend partition_pins $iterm
  }
}
foreach iterm $partition_pins {
  $iterm disconnect
}

# TREE
# The hand-built branches are cut off while the tree is built, so that it neither
# buffers them nor balances the rest against them.
set hidden {}
foreach iterm $divider_inputs {
  lappend hidden [list $iterm $core_net]
  $iterm disconnect
}
foreach name {rx_fwd_capture_0_buffer rx_fwd_capture_1_buffer tx_select_buffer} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set input [$inst findITerm A]
  lappend hidden [list $input [$input getNet]]
  $input disconnect
}
# At the top, the builder balances levels across the clock gates, whose branches were
# 245 ps apart without it (runs/route_top_first.rst).
set start [clock seconds]
clock_tree_synthesis \
  -root_buf [[clock_master BUFx12f] getName] \
  -buf_list [lmap size {BUFx4 BUFx8 BUFx12f} {[clock_master $size] getName}] \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets \
  {*}[expr {$level eq "mtr_top" ? "-balance_levels" : ""}]
puts "clock tree: [expr {[clock seconds] - $start}] s"
foreach item $hidden {
  lassign $item input net
  $input connect $net
}
foreach iterm $rx_mux_inputs {
  $iterm connect $core_net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$level eq "mtr_top"} {
  source $flow_dir/clock_balance.tcl
}

# PARTITION TRUNK
# A fast trunk runs from the root mux down to the band above the partitions and splits
# there into a symmetric tree, so the four partition pins see the same delay: one hub at
# the middle of the row, one buffer between each pair, one beside each pin. Long legs get
# repeaters every trunk_step um.
proc place_clock_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [clock_master BUFx16f] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc trunk_leg {name from_net x0 y0 x1 y1} {
  global trunk_step
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $from_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set buffer [place_clock_buffer ${name}_$step $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

if {[llength $partition_pins] > 0} {
  set pins [lsort -real -index 1 [lmap iterm $partition_pins {concat $iterm [lindex [iterm_xy $iterm] 0]}]]
  if {[llength $pins] != 4} {
    error "the trunk expects four partition clock pins, found [llength $pins]"
  }
  set band_y [expr {[lindex [iterm_xy [lindex $pins 0 0]] 1] + $trunk_band_offset}]
  set hub_x [expr {([lindex $pins 0 1] + [lindex $pins 3 1]) / 2}]
  lassign [[[$core_net getFirstOutput] getInst] getLocation] root_x root_y
  set root_x [ord::dbu_to_microns $root_x]
  set root_y [ord::dbu_to_microns $root_y]
  set hub_net [trunk_leg partition_trunk $core_net $root_x $root_y $hub_x $band_y]
  foreach pair {{0 1 west} {2 3 east}} {
    lassign $pair first second side
    set pair_x [expr {([lindex $pins $first 1] + [lindex $pins $second 1]) / 2}]
    set pair_net [trunk_leg partition_trunk_$side $hub_net $hub_x $band_y $pair_x $band_y]
    foreach index [list $first $second] {
      lassign [lindex $pins $index] iterm pin_x
      set pin_net [trunk_leg partition_trunk_[[$iterm getInst] getName] $pair_net $pair_x $band_y $pin_x $band_y]
      $iterm connect $pin_net
    }
  }
  estimate_parasitics -placement
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "partition clock %-16s %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
  }
}

# DELAY SECTION
# Buffers between the pin and the tree's root bring the registers to their share of the
# insertion window. The divider branch stays ahead of them.
set target_latency [dict get $clock_latency_targets $level]
# The mean arrival of the registers at the slow corner, as the port budgets count it.
set ::clock_tree_built 1
proc mean_latency {} {
  mean_clock_arrival core_clk SS
}

set latency [mean_latency]
puts [format "core_clk mean register latency after the tree: %.1f ps, target %.1f ps" $latency $target_latency]
set section_master [clock_master BUFx4]
# The top's first section buffer drives the whole register tree from the pin: a BUFx4 there
# added 110 ps in one step, far past the target, so the top's core section uses BUFx12f.
set core_section_master [expr {$level eq "mtr_top" ? [clock_master BUFx12f] : $section_master}]
if {$level eq "mtr_top"} {
  lappend ahead_of_section [$block findInst partition_trunk_1]
}
# The partition's section stands at its core_clk pin, the top's beside the root mux that
# drives the tree: at the top's pin it added a wire to the pin and back, 82 ps in one buffer.
if {$level eq "mtr_top"} {
  lassign [[[$core_net getFirstOutput] getInst] getLocation] section_x section_y
} else {
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set section_x [$pin_box xMin]
  set section_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 4.0]}]
}
set sections 0
set planned_sections 1
while {$latency < $target_latency - 12} {
  set section [odb::dbInst_create $block $core_section_master core_clk_delay_$sections]
  set section_net [odb::dbNet_create $block core_clk_section_$sections]
  $section_net setSigType CLOCK
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $ahead_of_section} {
      $iterm disconnect
      $iterm connect $section_net
    }
  }
  [$section findITerm A] connect $core_net
  [$section findITerm Y] connect $section_net
  $section setLocation $section_x $section_y
  $section setPlacementStatus PLACED
  incr sections
  if {$sections < $planned_sections} continue
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_latency]
  if {$sections == 1 && $latency > $previous} {
    set planned_sections [expr {int(($target_latency - $previous) / ($latency - $previous) + 0.5)}]
  }
  if {$sections > 40} {
    error "delay section has 40 buffers and the latency is still [format %.1f $latency] ps"
  }
}
puts [format "core_clk delay section: %d x %s, mean register latency %.1f ps" $sections [$core_section_master getName] $latency]

# FABRIC ROOT SECTION
# In shift mode both root muxes pass the scan clock, so the fabric registers, 160 ps from
# their root, and the core registers, 630 ps from theirs, were one clock 480 ps apart:
# shift hold missed by 480 ps at the bridge's core synchronizer and by 229 ps at the AHB
# outputs, which shift mode times against the scan clock's mean arrival (runs/signoff_top_second.rst).
# A section behind the fabric root mux brings the fabric registers to the core registers'
# mean. In functional mode fab_clk's ports count from its own mean arrival and its
# crossings carry no clock latency, so the section moves none of their margins.
if {$level eq "mtr_top"} {
  set fab_net [net_of u_clock_reset/u_fab_mux/clock_out_driver/Y]
  set fab_driver [[$fab_net getFirstOutput] getInst]
  lassign [$fab_driver getLocation] fab_x fab_y
  set fab_target $latency
  set fab_base [mean_clock_arrival fab_clk SS]
  set fab_latency $fab_base
  set fab_sections 0
  # Buffers go in by batches of four fifths of the estimate, then the mean is measured:
  # one buffer's delay read from the first alone came out too short (16 ps against 24).
  set step 30.0
  while {$fab_latency < $fab_target - 12} {
    set batch [expr {max(1, int(0.8 * ($fab_target - $fab_latency) / $step))}]
    for {set added 0} {$added < $batch} {incr added} {
      set section [odb::dbInst_create $block $section_master fab_clk_delay_$fab_sections]
      set section_net [odb::dbNet_create $block fab_clk_section_$fab_sections]
      $section_net setSigType CLOCK
      foreach iterm [$fab_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $section_net
        }
      }
      [$section findITerm A] connect $fab_net
      [$section findITerm Y] connect $section_net
      $section setLocation $fab_x $fab_y
      $section setPlacementStatus PLACED
      incr fab_sections
    }
    estimate_parasitics -placement
    set fab_latency [mean_clock_arrival fab_clk SS]
    set step [expr {max(5.0, ($fab_latency - $fab_base) / $fab_sections)}]
    if {$fab_sections > 40} {
      error "fab_clk delay section has 40 buffers and the latency is still [format %.1f $fab_latency] ps"
    }
  }
  puts [format "fab_clk delay section: %d x %s, mean register latency %.1f ps (core_clk %.1f ps)" \
    $fab_sections [$section_master getName] $fab_latency $latency]
}

# MACRO CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pin, fed from the register tree at the net
# that clocks it about 45 ps ahead of the registers, so that its 50 ps input hold needs
# no buffer chains. The candidates are the levels above the leaf nearest the macro and
# every other buffered net of the tree whose driver lies within macro_reach um of the
# pin; the one whose arrival plus the buffer and the wire to the pin comes nearest the
# target is taken. On the top's first pass the levels above the nearest leaf alone lay
# 100 um or more from the far banks, whose macros came out up to 140 ps late.
set macro_reach 60.0
set macro_target [expr {$latency - $sram_clock_lead}]
set macro_sources {}
proc tree_ancestors {net} {
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}
proc nearest_leaf {net x y} {
  set best ""
  set best_distance inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set found [nearest_leaf $output $x $y]
    } elseif {[string match SDF* $master]} {
      lassign [$inst getLocation] sink_x sink_y
      set found [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $net]
    } else {
      continue
    }
    if {$found ne "" && [lindex $found 0] < $best_distance} {
      set best $found
      set best_distance [lindex $found 0]
    }
  }
  return $best
}
# Every net of the register tree that a buffer drives, below the pin's net; the clock
# gates' nets and the partition trunk are not candidates.
proc tree_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match partition_trunk* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output {*}[tree_nets $output]
  }
  return $nets
}
set all_tree_nets [tree_nets $core_net]

# The transmit root mux takes core_clk in shift mode only, where the lanes are held low and
# its registers' chain is entered and left through lockup latches. Its input leaves the pin's
# net for the nearest leaf of the register tree, so that the pin's net ends at the divider.
if {$level eq "mtr_peer"} {
  foreach iterm $divider_inputs {
    set inst [$iterm getInst]
    if {![string match u_tx_serializer/u_tx_root/* [$inst getName]]} continue
    lassign [$inst getLocation] mux_x mux_y
    set leaf [lindex [nearest_leaf $core_net $mux_x $mux_y] 1]
    $iterm disconnect
    $iterm connect $leaf
    puts "transmit root mux [$inst getName] takes core_clk from [$leaf getName]"
  }
}

# Candidates of every macro, with their predicted arrival, before any netlist change.
set macro_candidates {}
foreach item $sram_clocks {
  lassign $item sram net
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set leaf [lindex [nearest_leaf $core_net $pin_x $pin_y] 1]
  set nets [tree_ancestors $leaf]
  foreach candidate $all_tree_nets {
    if {$candidate in $nets} continue
    lassign [[$candidate getFirstOutput] getAvgXY] found driver_x driver_y
    if {[ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]] <= $macro_reach} {
      lappend nets $candidate
    }
  }
  set candidates {}
  foreach candidate $nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
    set predicted [expr {[get_property [get_pins $driver_name] arrival_max_rise] + $sram_buffer_delay + $clock_wire_delay * $distance}]
    lappend candidates [list $candidate $predicted]
  }
  # Latest first, so that a later index means an earlier clock.
  lappend macro_candidates [lsort -real -decreasing -index 1 $candidates]
}

foreach item $sram_clocks candidates $macro_candidates {
  lassign $item sram net
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [clock_master BUFx4] [$sram getName]_clock_buffer]
  set branch [odb::dbNet_create $block [$sram getName]_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - [ord::microns_to_dbu 0.5]}] [expr {$pin_y - [ord::microns_to_dbu 0.3]}]
  $buffer setPlacementStatus PLACED

  set choice 0
  set best_error inf
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set error [expr {abs([lindex $candidates $index 1] - $macro_target)}]
    if {$error < $best_error} {
      set choice $index
      set best_error $error
    }
  }
  [$buffer findITerm A] connect [lindex $candidates $choice 0 0]
  lappend macro_sources [list $sram $buffer $candidates $choice]
}

# The prediction leaves out the new load on the source net, so while a macro's measured
# arrival misses the target by more than 15 ps, it moves to the candidate whose predicted
# arrival, corrected by that miss, comes nearest the target.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach item $macro_sources {
    lassign $item sram buffer candidates choice
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    set next $choice
    if {abs($arrival - $macro_target) > 15} {
      set wanted [expr {[lindex $candidates $choice 1] - ($arrival - $macro_target)}]
      set best_error inf
      for {set index 0} {$index < [llength $candidates]} {incr index} {
        set error [expr {abs([lindex $candidates $index 1] - $wanted)}]
        if {$error < $best_error} {
          set next $index
          set best_error $error
        }
      }
    }
    if {$next != $choice} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidates $next 0]
      incr moved
    }
    lappend updated [list $sram $buffer $candidates $next]
  }
  set macro_sources $updated
  if {$moved == 0} break
}
estimate_parasitics -placement
foreach item $macro_sources {
  lassign $item sram buffer candidates choice
  set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
  puts [format "macro clock %-36s from %-32s %.1f ps (target %.1f)" [$sram getName] [[lindex $candidates $choice 0] getName] $arrival $macro_target]
}

detailed_placement
foreach inst $transmit_cells {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_clock_latency -clocks [all_clocks]
write_db $level_dir/4_1_tree.odb
