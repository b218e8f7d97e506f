set start_db 4_1_tree.odb
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CHAIN PLAN BY LEVEL
# Root muxes that start a clock domain, and the scan ports of each domain's chains. The
# top's chain 19 is its fab_clk chain, as its constraints assume.
set scan_roots {
  mtr_peer {u_tx_serializer/u_tx_root tx_div u_rx_root rx_fwd}
  mtr_top {u_clock_reset/u_core_mux core_clk u_clock_reset/u_fab_mux fab_clk}
}
set scan_chains {
  mtr_peer {rx_fwd {0} tx_div {1} core_clk {2 3}}
  mtr_top {core_clk {16 17 18} fab_clk {19}}
}
# Every scan port of the partition starts or ends at a core_clk element, so that its timing
# view, which has no tx_div and clocks the receive registers on rx_fwd, holds in both modes.
# The other domains' chains are entered and left through lockup latches.
set scan_port_domain {mtr_peer core_clk}

# CLOCK DOMAIN OF EACH SCAN FLOP
# A flop's domain is the root its clock pin reaches back through buffers, inverters and
# clock gates: a clock port, or one of the scan root muxes.
set roots [dict get $scan_roots $level]

proc clock_root {net roots} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    dict for {prefix domain} $roots {
      if {[string match $prefix/* [$inst getName]]} {
        return $domain
      }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$net getName] comes from [$inst getName] ($master), which is no known root"
    }
  }
}

# A synchronizer's first stage must not end a chain, since the chain's last element
# then samples another domain's signal right at the scan output. The netlist is flat, so
# the stage is known by its name under a synchronizer instance (u_*_sync): the module test
# used up to the ninth pass never matched, and that pass ended the fab_clk chain on one.
proc first_sync_stage {inst} {
  regexp {_sync/stage\\?\[0\\?\]} [$inst getName]
}

set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet] $roots]
  dict lappend flops $domain [list $inst $edge]
}
set domain_flops $flops

proc clock_arrival {inst edge} {
  set pin [get_pins [$inst getName]/CLK]
  get_property $pin [expr {$edge eq "H" ? "arrival_max_rise" : "arrival_max_fall"}]
}

# CHAIN PLAN
# Each chain keeps to one domain, apart from the core_clk ends below. Where a domain has
# several chains, its flops are split by clock arrival into chains of equal count, the
# latest first.
proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set plan [dict get $scan_chains $level]
set chains {}
dict for {domain ports} $plan {
  if {![dict exists $flops $domain]} {
    error "scan domain $domain has no flops in $level"
  }
  set members [lsort -real -decreasing -index 4 [lmap item [dict get $flops $domain] {
    concat [location [lindex $item 0]] $item [clock_arrival {*}$item]
  }]]
  dict unset flops $domain
  set count [llength $ports]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list [lindex $ports $index] $domain [lrange $members $first $last]]
  }
}
if {[dict size $flops] > 0} {
  error "scan flops of domains [dict keys $flops] have no chain in $level"
}

# CORE_CLK TAILS
# A chain of another domain ends in one rising-edge core_clk flop, taken from the core_clk
# chains: the one nearest its scan output. Synchronizer stages are passed over, because in
# capture they take a signal of another domain or of a port.
set port_domain [expr {[dict exists $scan_port_domain $level] ? [dict get $scan_port_domain $level] : ""}]
set tails [dict create]
foreach chain $chains {
  lassign $chain port domain
  if {$port_domain eq "" || $domain eq $port_domain} continue
  set pin_box [[lindex [[$block findBTerm scan_out\[$port\]] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best ""
  set best_distance inf
  foreach home $chains {
    if {[lindex $home 1] ne $port_domain} continue
    foreach member [lindex $home 2] {
      lassign $member x y inst edge
      if {$edge ne "H" || [regexp {stage\\?\[} [$inst getName]]} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no $port_domain flop can end scan chain $port"
  }
  dict set tails $port $best
  set chains [lmap home $chains {
    lset home 2 [lsearch -all -inline -not -exact [lindex $home 2] $best]
  }]
  puts [format "scan chain %2d: tail %s, %.1f um from scan_out\[%d\]" $port [[lindex $best 2] getName] $best_distance $port]
}

# ORDER BY CLOCK ARRIVAL
# Chains are stitched once the clock tree stands. Flops go from the latest clock arrival
# to the earliest, in bins of 5 ps, so that every hop sees its capture clock no
# later than its launch clock and needs no hold buffers. Within a bin they go row band by
# row band, alternating direction, from the north. Falling-edge flops come first and
# rising-edge flops last. The other order would lose a bit: in each shift period the first
# falling-edge flop would copy the bit that the last rising-edge flop took half a period
# before.
set band 5.4
set arrival_bin 5.0

proc serpentine {members band} {
  set rows [dict create]
  foreach member $members {
    lassign $member x y
    dict lappend rows [expr {int(-$y / $band)}] $member
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    set ordered [concat $ordered $sorted]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc by_arrival {members band bin} {
  set bins [dict create]
  foreach member $members {
    dict lappend bins [expr {int([lindex $member 4] / $bin)}] $member
  }
  set ordered {}
  foreach key [lsort -integer -decreasing [dict keys $bins]] {
    set ordered [concat $ordered [serpentine [dict get $bins $key] $band]]
  }
  return $ordered
}

# STITCH
# SDFH and SDFL have only QN, so every hop inverts, and the chain inverts once per flop.
set db [ord::get_db]
set vt [flop_vt $block]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set high_latch [$db findMaster DHLx1_ASAP7_75t_$vt]
set low_latch [$db findMaster DLLx1_ASAP7_75t_$vt]

proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation [expr {$x + [[$neighbour getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

proc gated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf of the given domain's clock tree at the flop nearest the latch, behind no clock gate,
# so the latch keeps its clock in both modes.
proc leaf_clock {flops domain x y} {
  set best ""
  set best_distance inf
  foreach item [dict get $flops $domain] {
    lassign $item inst edge
    set net [[$inst findITerm CLK] getNet]
    if {$edge ne "H" || [gated $net]} continue
    lassign [location $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated $domain clock leaf for a scan latch"
  }
  return $best
}

proc add_latch {master name input clock neighbour} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  [$latch findITerm Q] connect $output
  place_beside $latch $neighbour
  return $latch
}

set report [open $level_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain port domain members
  set ordered {}
  foreach edge {L H} {
    set ordered [concat $ordered [by_arrival [lsearch -all -inline -index 3 $members $edge] $band $arrival_bin]]
  }
  set falling [lsearch -all -inline -index 3 $members L]
  set locked [dict exists $tails $port]
  set last_inst [lindex $ordered end 2]
  if {!$locked && [first_sync_stage $last_inst]} {
    set index [expr {[llength $ordered] - 2}]
    while {$index > 0 && [first_sync_stage [lindex $ordered $index 2]]} {
      incr index -1
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
  }

  # Scan input through a buffer beside the pin
  set in_bterm [$block findBTerm scan_in\[$port\]]
  set in_net [$in_bterm getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$port]
  set chain_net [odb::dbNet_create $block scan_chain_${port}_in]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}]
  $in_buffer setPlacementStatus PLACED

  # Entry latch on core_clk
  # It is open while core_clk is high and closes on its falling edge, the edge on which the
  # segment's falling-edge flops capture, so they take the scan input however far their
  # own clock leads or trails core_clk. It adds no shift cycle. It stands beside the input
  # buffer, because in functional mode the port leaves it less than half a period.
  set elements {}
  if {$locked} {
    if {[llength $falling] == 0} {
      error "scan chain $port of $domain has no falling-edge flop behind its entry latch"
    }
    set leaf [leaf_clock $domain_flops $port_domain {*}[location $in_buffer]]
    set latch [add_latch $high_latch scan_entry_latch_$port $chain_net $leaf $in_buffer]
    set chain_net [[$latch findITerm Q] getNet]
    lappend elements "  [$latch getName] Q LATCH high clock $port_domain"
  }

  foreach member $ordered {
    set inst [lindex $member 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    lappend elements "  [$inst getName] QN"
  }

  # Exit lockup latch and core_clk tail
  # The latch runs on the segment's last clock leaf and is open while that clock is low, so
  # it holds the last flop's bit through the high phase, whatever the skew to core_clk.
  if {$locked} {
    set last_inst [lindex $ordered end 2]
    set leaf [[$last_inst findITerm CLK] getNet]
    set latch [add_latch $low_latch scan_exit_latch_$port $chain_net $leaf $last_inst]
    lappend elements "  [$latch getName] Q LATCH low clock $domain"
    set tail [lindex [dict get $tails $port] 2]
    set scan_input [$tail findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$latch findITerm Q] getNet]
    set chain_net [[$tail findITerm QN] getNet]
    lappend elements "  [$tail getName] QN clock $port_domain"
    lappend ordered [dict get $tails $port]
  }

  # Scan output through the port buffer that synthesis left on a constant
  set out_net [[$block findBTerm scan_out\[$port\]] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set old_input [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $chain_net
  if {$old_input ne "NULL" && [llength [$old_input getITerms]] == 0 && [llength [$old_input getBTerms]] == 0} {
    odb::dbNet_destroy $old_input
  }

  # Latches are listed but hold no shift position, since each is open for half a period.
  puts $report "chain $port in scan_in\[$port\] out scan_out\[$port\] clock $domain length [llength $ordered] inversions [llength $ordered]"
  puts $report [join $elements \n]
  puts [format "scan chain %2d: %-9s %5d flops (%d falling edge)%s" $port $domain [llength $ordered] [llength $falling] \
    [expr {$locked ? ", entered and left through latches, core_clk tail" : ""}]]
}
close $report

# LOOSE ENDS
# Ties that fed the scan output buffers and now drive nothing are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

detailed_placement
check_placement -verbose

write_db $level_dir/4_2_stitch.odb
write_verilog $level_dir/4_2_stitch.v
