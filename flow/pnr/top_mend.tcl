# ELECTRICAL MEND ON THE ROUTED DATABASE (top)
# The ECO repairs slew and capacitance on the extraction ahead of its first buffer round, and
# its last round then routes every signal net again. On the thirteenth pass that route made
# the net of u_banks/u_bank4/update_write_reg/QN 47.1 fF, where the repair had read it under
# 41.5 fF, and left 21 pins over the slew limit at SS by sign-off (runs/route_thirteenth.rst).
# This stage reads the routed result: it extracts the ECO's database, repairs the nets over
# the limits at SS on that extraction, and routes only the nets that the repair changed.
#
# Routing only the changed nets did not converge at the top with 300 to 1,100 changed nets
# (runs/route_eleventh.rst), since the router moves no wire that it was not asked to route.
# Here the changed nets are few, their new cells keep a site free on either side, and the
# session stops with an error if the router leaves a violation.
set steps {
  extract {from 5_eco.odb}
  repair {from 5_eco.odb to 5_mend.odb}
}
set step $::env(PNR_MEND_STEP)
set plan [dict get $steps $step]
set ::env(PNR_CORNER) SS
set start_db [dict get $plan from]
source [file join [file dirname [info script]] load.tcl]
set spef $level_dir/objects/mend.spef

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

# The scan controls' nets, which case analysis holds constant, are read and repaired too,
# since sign-off reads their slew.
set case_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $case_ports
puts "mend: slew and capacitance at SS on the routed extraction"
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# The margin of 5% under the limits covers sign-off's own extraction; the wires that the
# repair adds are short. A resized cell keeps its threshold voltage, as in the ECO.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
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
if {[llength $nets] == 0} {
  global_route -end_incremental -allow_congestion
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
puts "mend: [llength $nets] nets routed again: $nets"
global_route -end_incremental -allow_congestion

# ROUTE OF THE CHANGED NETS
set start [clock seconds]
detailed_route -output_drc $level_dir/reports/5_mend_drc.rpt -droute_end_iter $end_iteration -verbose 1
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
  error "mend: the route of the changed nets left $markers violations ($level_dir/reports/5_mend_drc.rpt)"
}
puts "mend: the changed nets routed with no violation"
report_design_area
write_db $level_dir/[dict get $plan to]
