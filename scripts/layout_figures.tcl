set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set perturbation [expr {[info exists ::env(CHECK_PERTURB)] ? $::env(CHECK_PERTURB) : ""}]

# LIMITS
# Placement, the clock tree and repair add ties, port buffers, tree and repair buffers to
# the netlist that sized the core, so the layout may lie up to two points off the target.
set target_utilization 0.54
set utilization_tolerance 0.02
set widest_channel 12.0
set slvt_limit 0.35

if {$level ni {mtr_peer mtr_top}} {
  error "unknown level $level"
}
if {![file readable $database]} {
  error "missing input $database"
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc verdict {name passed figure limit} {
  global failures
  puts [format "%-4s %-20s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

proc note {name figure detail} {
  puts [format "---- %-20s %-28s %s" $name $figure $detail]
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Fill and decap cells are physical only and count as free area.
proc is_filler {master} {
  expr {[$master getType] eq "CORE_SPACER"}
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_peer(\d)$} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# PERTURBATIONS
# Each one damages the loaded database in memory, to show that the check fails.
switch $perturbation {
  "" {}
  utilization {
    $core set_yhi [expr {[$core yMax] - [$core dy] / 8}]
    $block setCoreArea $core
    set core [$block getCoreArea]
  }
  channel {
    set second [lindex [partitions] 1]
    if {$second eq ""} {
      error "the channel perturbation needs the top"
    }
    lassign [$second getLocation] x y
    $second setPlacementStatus PLACED
    $second setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
  }
  slvt {
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  default {
    error "unknown perturbation $perturbation"
  }
}
if {$perturbation ne ""} {
  puts "perturbed: $perturbation"
}

verdict level [expr {[$block getName] eq $level}] "block [$block getName]" "database of $level"

# UTILIZATION
# Own standard cells, taps and SRAMs over the core less the partitions' footprints.
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} continue
  set area [area_of $master]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[string match fakeram* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set partition_area [expr {$partition_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
if {$core_area <= 0 || $cell_area <= 0} {
  error "no core area or no cells in $database"
}
set measured [expr {($cell_area + $sram_area) / $core_area}]
verdict utilization [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%%" [expr {100 * $measured}]] \
  [format "%.0f%% +- %.0f points (cells %.0f um2, SRAMs %.0f um2, free core %.0f um2)" \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] $cell_area $sram_area $core_area]

# CHANNELS
if {$level eq "mtr_top"} {
  set row [partitions]
  if {[llength $row] != 4} {
    error "[llength $row] partitions placed, expected 4"
  }
  set channels {}
  set previous ""
  foreach inst $row {
    if {$previous ne ""} {
      lappend channels [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
  }
  set sorted [lsort -real $channels]
  verdict channels [expr {[lindex $sorted 0] > 0 && [lindex $sorted end] <= $widest_channel}] \
    [join [lmap channel $channels {format "%.2f" $channel}] " "] [format "%.0f um, west to east" $widest_channel]
} else {
  note channels "none" "the partition holds no partitions"
}

# THRESHOLD VOLTAGE
# Share of the level's own logic cells by count. Taps, fill and decap are left out.
set by_vt [dict create R 0 L 0 SL 0]
set area_by_vt [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    error "no threshold voltage in cell name [$master getName]"
  }
  dict incr by_vt $vt
  dict set area_by_vt $vt [expr {[dict get $area_by_vt $vt] + [area_of $master]}]
}
set logic_cells [tcl::mathop::+ {*}[dict values $by_vt]]
set logic_area [tcl::mathop::+ {*}[dict values $area_by_vt]]
set slvt_share [expr {double([dict get $by_vt SL]) / $logic_cells}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f%% (%d of %d cells)" [expr {100 * $slvt_share}] [dict get $by_vt SL] $logic_cells] \
  [format "%.0f%% of cells; by area RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" [expr {100 * $slvt_limit}] \
    {*}[lmap vt {R L SL} {expr {100 * [dict get $area_by_vt $vt] / $logic_area}}]]

# HOLD BUFFERS
# repair_timing names every buffer it adds for hold hold<N>, so the count is the cells of
# that name, whatever they were resized to later. The count has no limit.
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area_of [$inst getMaster]]}]
    dict incr hold_masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
  }
}
note hold_buffers $hold_count [format "cells named hold<N>, %.0f um2 (%.1f%% of cell area): %s" $hold_area \
  [expr {100 * $hold_area / $cell_area}] [expr {$hold_count ? [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] : "none"}]]

# RESULT
if {$failures > 0} {
  puts "LAYOUT FIGURES FAIL: $level [file tail $database], $failures failed"
  exit 1
}
puts "LAYOUT FIGURES PASS: $level [file tail $database]"
