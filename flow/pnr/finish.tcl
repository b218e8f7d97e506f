set start_db [expr {[info exists ::env(PNR_FINISH_FROM)] ? $::env(PNR_FINISH_FROM) : "5_eco.odb"}]
source [file join [file dirname [info script]] load.tcl]

# TAPS
# A cell must lie within 30 um of a tap along both of its wells (a well is shared with
# the row beside it). Rows that the grid script cut short, such as the channel rows above
# the partitions whose strip taps it removed, can leave cells farther away: a tap goes
# into the nearest free sites of the cell's own row until every cell is within 25 um.
proc tap_repair {block reach} {
  set taps {}
  set cells {}
  set tap_master ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_master $master
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  if {$tap_master eq ""} {
    error "tap repair: no tap cell in the design"
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient] [$box yMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set width [$tap_master getWidth]
  set added 0
  set left {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {![dict exists $cells $y]} continue
    set height [expr {[lindex [dict get $rows $y] 0 4] - $y}]
    set row_taps [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
    foreach other [list [expr {$y - $height}] [expr {$y + $height}]] {
      set side($other) [expr {[dict exists $taps $other] ? [dict get $taps $other] : {}}]
    }
    set below [expr {$y - $height}]
    set above [expr {$y + $height}]
    foreach cell [lsort -integer -index 0 [dict get $cells $y]] {
      lassign $cell x0 x1
      set centre [expr {($x0 + $x1) / 2}]
      set covered 1
      foreach pair [list $side($below) $side($above)] {
        set best inf
        foreach tap [concat $row_taps $pair] {
          set best [expr {min($best, abs($tap - $centre))}]
        }
        if {$best > $reach} {
          set covered 0
        }
      }
      if {$covered} continue
      # The free site nearest to a point half a reach beyond the cell, so that one tap
      # serves the cells that follow it as well.
      set target [expr {$centre + $reach / 2}]
      set place ""
      foreach segment [dict get $rows $y] {
        lassign $segment r0 r1 site orient
        for {set x $r0} {$x + $width <= $r1} {incr x $site} {
          if {abs($x + $width / 2 - $centre) > $reach} continue
          set free 1
          foreach other [dict get $cells $y] {
            if {[lindex $other 0] < $x + $width && [lindex $other 1] > $x} { set free 0; break }
          }
          foreach box $blocked {
            lassign $box b0 by0 b1 by1
            if {$b0 < $x + $width && $b1 > $x && $by0 < $y + $height && $by1 > $y} { set free 0; break }
          }
          if {!$free} continue
          set distance [expr {abs($x + $width / 2 - $target)}]
          if {$place eq "" || $distance < [lindex $place 0]} {
            set place [list $distance $x $orient]
          }
        }
      }
      if {$place eq ""} {
        lappend left "[expr {$x0 / 1000.0}],[expr {$y / 1000.0}]"
        continue
      }
      lassign $place distance x orient
      set tap [odb::dbInst_create $block $tap_master "PHY_TAP_FINISH_$added"]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr added
      lappend row_taps [expr {$x + $width / 2}]
      dict lappend taps $y [expr {$x + $width / 2}]
      dict lappend cells $y [list $x [expr {$x + $width}]]
    }
  }
  puts "finish: $added tap cells added; cells beyond reach with no free site: [llength $left] $left"
}
tap_repair $block [ord::microns_to_dbu 25]

# FILL
# Fillers only, each gap with cells of its neighbours' Vt: decaps placed after routing
# break spacing to the wires above them.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
# global_connect skips cells marked dont_touch, such as the transmit lane cells, whose
# supply pins a change of master left open; the mark is lifted while they are connected.
set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "finish: [llength $kept] dont_touch cells connected to the supplies"
check_placement -verbose

# HAND-OFF FILES
# Written before extraction, which drops the router's patches from the database.
write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# EXTRACTION AND TIMING AT THE SLOW CORNER
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_clock_latency -clocks [all_clocks]
report_design_area

