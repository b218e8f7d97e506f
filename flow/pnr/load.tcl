set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set level_dir $::env(PNR_DIR)
set corner [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : "SS"}]
source $flow_dir/settings.tcl

# TIMING VIEWS
# Stages up to placement time the slow corner alone. From the clock tree on, a stage sets
# corners to {SS FF} before this file, so that repair sees setup and hold together. The
# SRAMs have one typical view, which then serves every corner.
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc read_corner_liberty {file} {
  global corners level_dir
  if {[llength $corners] == 1} {
    read_liberty [string map [list @ [lindex $corners 0]] $file]
    return
  }
  foreach view_corner $corners {
    set corner_file [string map [list @ $view_corner] $file]
    if {[string first @ $file] < 0} {
      # One view for every corner: each corner reads a copy under its own library name,
      # because the timer keeps a library name to the first corner that reads it.
      file mkdir $level_dir/objects
      set copy $level_dir/objects/[file rootname [file tail $file]]_$view_corner.lib
      set in [open $file]
      set text [read $in]
      close $in
      regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$view_corner)" text
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      set corner_file $copy
    }
    read_liberty -corner $view_corner $corner_file
  }
}
# The kit's clock gates carry their clock arc only "when (ENA) + (!ENA * SE)", which the
# timer evaluates under shift mode's case analysis and then loses the clock behind the gates:
# the ECO's shift round saw no hold path behind a clock gate where sign-off, which reads the
# arc without the condition, read -100 ps at FF (runs/route_fifth.rst). The flow reads
# copies without it.
proc unconditioned_liberty {file} {
  global level_dir
  file mkdir $level_dir/objects
  set copy $level_dir/objects/[file tail $file]
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {(timing_type : combinational_(?:rise|fall);)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {family date} $library_dates {
    read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_@_nldm_$date.lib.gz
  }
  foreach view_corner $corners {
    unconditioned_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
  }
  read_corner_liberty $level_dir/objects/asap7sc7p5t_SEQ_${vt}_@_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_corner_liberty $platform/lib/NLDM/$sram.lib
}
if {$level eq "mtr_top"} {
  read_corner_liberty $::env(PNR_PEER_DIR)/mtr_peer_@.lib
}

# DESIGN
# A stage starts from the netlist when it names no database.
if {$start_db eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$sram.lef
  }
  if {$level eq "mtr_top"} {
    read_lef $::env(PNR_PEER_DIR)/mtr_peer.lef
  }
  read_verilog $::env(PNR_NETLIST)
  link_design $level
} else {
  read_db $level_dir/$start_db
}
set block [ord::get_db_block]

# SHARED HELPERS
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Plain flops map to the scan flop of the same edge, drive and Vt. SDFH and SDFL have
# only QN, so a flop with a Q output gets an inverter behind its scan twin.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return [list SDF$edge${drive}_ASAP7_75t_$vt ""]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt INVx3_ASAP7_75t_$vt]
  }
  return {}
}

# Standard cells as they will stand after the scan swap, SRAMs, and hardened partitions.
proc netlist_area {block} {
  set db [ord::get_db]
  set area [dict create cells 0.0 srams 0.0 partitions 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [master_area $master]
    if {[$master isBlock]} {
      set kind [expr {[string match fakeram* [$master getName]] ? "srams" : "partitions"}]
      dict set area $kind [expr {[dict get $area $kind] + $size}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set size [master_area [$db findMaster [lindex $twin 0]]]
      if {[lindex $twin 1] ne ""} {
        set size [expr {$size + [master_area [$db findMaster [lindex $twin 1]]]}]
      }
    }
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
  return $area
}

# Taps take the Vt of the flops, which synthesis maps to the first Vt it is given.
proc flop_vt {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^S?DF\w*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# Pins of one edge in the given order, from start at a fixed pitch, each on a track of its layer.
proc place_pin_row {names edge start pitch layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  set position $start
  foreach name $names {
    set on_track [expr {$origin + round(($position - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $on_track [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $on_track [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $on_track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $on_track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
