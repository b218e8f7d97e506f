set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set perturbation [expr {[info exists ::env(CHECK_PERTURB)] ? $::env(CHECK_PERTURB) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

if {$level ni {mtr_peer mtr_top}} {
  error "unknown level $level"
}
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}

proc verdict {name passed figure limit} {
  global failures
  puts [format "%-4s %-28s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

proc note {name figure detail} {
  puts [format "---- %-28s %-24s %s" $name $figure $detail]
}

proc finish {banner} {
  global failures level corner
  if {$failures > 0} {
    puts "$banner FAIL: $level $corner, $failures failed"
    exit 1
  }
  puts "$banner PASS: $level $corner"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Times from path ends come in seconds, the rest of the session works in ps.
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# LIBRARIES
# One corner a session: with two loaded, a divided or forwarded clock takes the slow
# latency at the fast corner too. The SRAMs have one typical view for every corner.
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz]
  }
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty [need_file $platform/lib/NLDM/$sram.lib]
}

# DESIGN
# A database is timed with wires estimated from placement (openroad). Without one, the
# final netlists and their extracted SPEF are read (sta), both levels flat for the top,
# each partition copy with its own instance path.
set peer_netlist [expr {[info exists ::env(CHECK_PEER_NETLIST)] ? $::env(CHECK_PEER_NETLIST) : "$root/build/mtr_peer/6_final.v"}]
set peer_spef [expr {[info exists ::env(CHECK_PEER_SPEF)] ? $::env(CHECK_PEER_SPEF) : "$root/build/mtr_peer/6_final.spef"}]
set top_netlist [expr {[info exists ::env(CHECK_TOP_NETLIST)] ? $::env(CHECK_TOP_NETLIST) : "$root/build/mtr_top/6_final.v"}]
set top_spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : "$root/build/mtr_top/6_final.spef"}]
set peers [expr {$level eq "mtr_top" ? {0 1 2 3} : {}}]

if {$database ne ""} {
  if {[info commands ord::get_db] eq ""} {
    error "a database needs openroad"
  }
  if {$level eq "mtr_top"} {
    error "the top is timed flat from the final netlists only, since its database holds the partitions as views"
  }
  read_db [need_file $database]
  set parasitics "estimated from placement in [file tail $database]"
} else {
  read_verilog [need_file $peer_netlist]
  if {$level eq "mtr_top"} {
    read_verilog [need_file $top_netlist]
  }
  link_design $level
  set parasitics "extracted"
}

# CONSTRAINTS
# The top's constraints see each partition through its timing view. Read flat, they need
# the partition's inner clocks and exceptions as well.
set ::clock_tree_built 1
read_sdc [need_file $root/constraints/${level}_func.sdc]
if {$level eq "mtr_top"} {
  read_sdc [need_file $root/constraints/flat_extra.sdc]
}
# Clocks created after the top's constraints would otherwise stay ideal.
set_propagated_clock [all_clocks]

# PARASITICS
if {$database ne ""} {
  source [need_file $root/flow/pnr/layer_rc.tcl]
  estimate_parasitics -placement
} elseif {$level eq "mtr_peer"} {
  read_spef [need_file $peer_spef]
} else {
  read_spef [need_file $top_spef]
  foreach peer $peers {
    read_spef -path u_peer$peer [need_file $peer_spef]
  }
}

# ANNOTATION
# A driver whose net has loads must have parasitics, so that a SPEF read under the wrong
# path cannot pass as a short wire. Drivers without loads (dummy clock loads, unused
# inputs) need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood"
}
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend unannotated $name
  }
}
verdict parasitics [expr {$unannotated eq ""}] "[llength $unannotated] nets bare" \
  [expr {$unannotated eq "" ? "every loaded net $parasitics" : "first [lindex $unannotated 0]"}]

# PLACEMENTS
# Label, instance prefix, port prefix and the clocks of each copy of the partition.
set placements {}
if {$level eq "mtr_peer"} {
  lappend placements [list mtr_peer "" "" rx_fwd tx_div tx_fwd]
} else {
  foreach peer $peers {
    lappend placements [list u_peer$peer u_peer$peer/ peer${peer}_ peer${peer}_rx_fwd peer${peer}_tx_div peer${peer}_tx_fwd]
  }
}
