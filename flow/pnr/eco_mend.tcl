set start_db 5_eco.odb
source [file join [file dirname [info script]] load.tcl]

# DOUBLE-DRIVEN NETS
# insert_buffer given a driver's output pin as load moves that driver onto the buffer's new
# net and leaves the old net undriven. The fifth pass's shift round did so four times on the
# scan_clk input buffer (input289/Y) and chained four hold buffers behind the undriven net.
# The driver goes back to the net at the head of the chain, the chain is removed and that net
# is routed again.
proc eco_buffer {inst} {
  regexp {^eco\d+_hold_} [$inst getName]
}

proc output_iterms {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

set repairs {}
foreach net [$block getNets] {
  set drivers [output_iterms $net]
  if {[llength $drivers] < 2} continue
  set chain {}
  set others {}
  foreach iterm $drivers {
    if {[eco_buffer [$iterm getInst]]} {
      lappend chain [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  if {[llength $chain] != 1 || [llength $others] != 1} {
    error "net [$net getName] has drivers that no ECO buffer explains: [lmap iterm $drivers {$iterm getName}]"
  }

  # Back through the chain of hold buffers to the undriven net at its head.
  set head ""
  set buffer [lindex $chain 0]
  while {1} {
    set input_net [[$buffer findITerm A] getNet]
    set input_drivers [output_iterms $input_net]
    if {[llength $input_drivers] == 0} {
      set head $input_net
      break
    }
    set previous [[lindex $input_drivers 0] getInst]
    if {![eco_buffer $previous] || [llength [$input_net getITerms]] != 2} {
      error "net [$net getName]: the buffer chain does not end on an undriven net"
    }
    lappend chain $previous
    set buffer $previous
  }

  lappend repairs [list [lindex $others 0] $head $chain]
}
puts "eco mend: [llength $repairs] double-driven nets"

# REPAIR AND ROUTING
# Only the mended nets lose their wires; the router keeps every other routed net.
if {[llength $repairs]} {
  set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
  adjust_routing_layers $level
  global_route -start_incremental
  foreach repair $repairs {
    lassign $repair driver head chain
    set driver_name [$driver getName]
    $driver disconnect
    $driver connect $head
    foreach inst $chain {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    if {[$head getWire] ne "NULL"} {
      odb::dbWire_destroy [$head getWire]
    }
    puts [format "eco mend: %s back on %s, %d hold buffers removed" $driver_name [$head getName] [llength $chain]]
  }
  global_route -end_incremental -allow_congestion
  set end_iteration [expr {[info exists ::env(PNR_ROUTE_END_ITER)] ? $::env(PNR_ROUTE_END_ITER) : 64}]
  detailed_route -output_drc $level_dir/reports/5_eco_mend_drc.rpt -droute_end_iter $end_iteration -verbose 1
}

write_db $level_dir/5_eco.odb
