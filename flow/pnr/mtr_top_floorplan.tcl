set start_db ""
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

# PARTITIONS AND SRAMS BY QUERY
set partitions [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "mtr_peer" && [regexp {^u_peer(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {[$master getName] eq "fakeram_256x64" && [regexp {u_bank(\d)[./]u_sram([01])} [$inst getName] -> bank macro]} {
    dict set banks $bank $macro $inst
  } else {
    error "block [$inst getName] ([$master getName]) has no place in the top floorplan"
  }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 8} {
  error "expected u_peer0..3 and eight banks of two SRAMs, found [dict size $partitions] and [dict size $banks]"
}
set peer_master [$db findMaster mtr_peer]
set peer_width [ord::dbu_to_microns [$peer_master getWidth]]
set peer_height [ord::dbu_to_microns [$peer_master getHeight]]
set sram_master [$db findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# FIXED OUTLINE
# The four partitions and their channels must fit the width. Their origins sit on a
# common multiple of the site width and the M5 pitch, so their pins meet top-level tracks.
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_[flop_vt $block]
lassign [dict get $core_size mtr_top] core_width core_height
set area [netlist_area $block]
set fill [expr {[dict get $area cells] + [dict get $area srams]}]
set partition_area [dict get $area partitions]
set partition_grid 0.432
set partition_pitch [snap [expr {$peer_width + $partition_channel}] $partition_grid]
set partition_row [expr {3 * $partition_pitch + $peer_width}]
if {$core_width < $partition_row + 2 * $top_macro_halo} {
  error [format "core width %.2f um does not hold the partition row of %.2f um" $core_width $partition_row]
}
set least_height [expr {$phy_buffer_band + $peer_height + $sram_height + 3 * $top_macro_halo + 2 * $top_band}]
if {$core_height < $least_height} {
  error [format "core height %.2f um leaves no bands around the bank strip (needs %.2f um)" $core_height $least_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "netlist: cells %.1f um2 after scan swap, SRAMs %.1f um2, partitions %.1f um2, %.1f%% of the core less the partitions" \
  [dict get $area cells] [dict get $area srams] $partition_area [expr {100.0 * $fill / ($core_width * $core_height - $partition_area)}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS ON THE SOUTH EDGE
# u_peer0 to u_peer3 run west to east, each over its own PHY pins. Below each partition
# the first row holds the PHY pin buffers, one straight below each partition pin, and
# nothing else (see the global placement stage).
set halo [ord::microns_to_dbu $top_macro_halo]
set partition_left [snap [expr {$core_left + ($core_width - $partition_row) / 2}] $partition_grid]
set partition_bottom [expr {$core_bottom + $phy_buffer_band}]
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set x [expr {$partition_left + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_bottom] -orientation R0
  odb::dbBox_create $inst $halo $halo $halo $halo
  create_blockage -region [list [expr {$x - $top_macro_halo}] $core_bottom [expr {$x + $peer_width + $top_macro_halo}] $partition_bottom] -soft
}

# Keep the channels between partitions free of logic for top-level wiring and straps.
set channel_top [expr {$partition_bottom + $peer_height + $top_macro_halo}]
foreach index {0 1 2} {
  set west [expr {$partition_left + $index * $partition_pitch + $peer_width}]
  set east [expr {$partition_left + ($index + 1) * $partition_pitch}]
  create_blockage -region [list $west $core_bottom $east $channel_top] -soft
}

# BANK TILES ABOVE THE PARTITIONS
# Bank b is tile b from the west. Its u_sram0 is mirrored so that both pin edges face the
# logic column between the two macros. The west end of the strip is left to the AHB slave,
# the bridge and the register file, sized from their cells.
set register_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(ahb|bridge|regs)[./]} [$inst getName]]} {
    set register_area [expr {$register_area + [master_area [$inst getMaster]]}]
  }
}
set register_width [expr {max($top_band, $register_area / $utilization / $sram_height)}]
set strip_height [expr {$sram_height + 2 * $top_macro_halo}]
set spare_height [expr {$core_height - $phy_buffer_band - $peer_height - $top_macro_halo - $strip_height}]
set bank_y [snap [expr {$channel_top + $merge_band_share * $spare_height + $top_macro_halo}] $macro_grid]
set tile_pitch [expr {($core_width - $register_width) / 8}]
set column_width [expr {$tile_pitch - $bank_tile_gap - 2 * $sram_width}]
puts [format "bank tiles: pitch %.2f um, logic column %.2f um, register area %.1f um2 (%.2f um wide), strip at y %.2f um" \
  $tile_pitch $column_width $register_area $register_width $bank_y]
foreach bank [lsort -integer [dict keys $banks]] {
  set tile_left [expr {$core_left + $register_width + $bank * $tile_pitch + $bank_tile_gap / 2}]
  set tile_right [expr {$tile_left + $tile_pitch - $bank_tile_gap}]
  set west [dict get $banks $bank 0]
  set east [dict get $banks $bank 1]
  place_macro -macro_name [$west getName] -location [list [snap $tile_left $site_width] $bank_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [snap [expr {$tile_right - $sram_width}] $site_width] $bank_y] -orientation R0
  foreach inst [list $west $east] {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo

# PHY PINS IN FRONT OF THEIR PARTITIONS
# Each peer pin stands straight below the partition pin on its net.
set placed {}
dict for {index inst} $partitions {
  set origin_x [ord::dbu_to_microns [lindex [$inst getOrigin] 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape yMin] != 0} continue
    set bterm [lindex [$net getBTerms] 0]
    set x [expr {$origin_x + [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
    place_pin -pin_name [$bterm getName] -layer [dict get $top_pin_layers south] \
      -location [list $x 0] -force_to_die_boundary
    lappend placed [$bterm getName]
  }
}

# PINS OF THE OTHER EDGES
# Debit, verdict and core clock pins sit in the middle of the north edge, the AHB-Lite and
# scan pins on the west and east edges beside the bank strip.
set track 0.048
set north_pins [concat \
  [port_names debit0_*] [port_names verdict0_*] core_rst_n core_clk \
  [port_names debit1_*] [port_names verdict1_*]]
set north_pitch [expr {floor(0.6 * $die_width / [llength $north_pins] / $track) * $track}]
set north_start [expr {($die_width - ([llength $north_pins] - 1) * $north_pitch) / 2}]
place_pin_row $north_pins north $north_start $north_pitch [dict get $top_pin_layers north]

set strip_middle [expr {$bank_y + $sram_height / 2}]
set west_pins [concat fab_clk fab_rst_n [port_names ahb_*]]
set west_pitch [expr {floor(($die_height - $bank_y) / ([llength $west_pins] + 2) / $track) * $track}]
set west_start [expr {min($strip_middle - ([llength $west_pins] - 1) * $west_pitch / 2, \
  $die_height - $core_margin - ([llength $west_pins] - 1) * $west_pitch)}]
place_pin_row $west_pins west $west_start $west_pitch [dict get $top_pin_layers west]

set east_pins [concat scan_clk scan_mode scan_en [port_names scan_in*] [port_names scan_out*]]
set east_pitch $west_pitch
set east_start [expr {$strip_middle - ([llength $east_pins] - 1) * $east_pitch / 2}]
place_pin_row $east_pins east $east_start $east_pitch [dict get $top_pin_layers east]

lappend placed {*}$north_pins {*}$west_pins {*}$east_pins
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge in the top floorplan"
  }
}

# WIDE CLOCK GATES
# Synthesis puts every register with the same enable behind one clock gate. The merge array's
# 128-bit snapshot register is placed in groups of 16 bits up to 380 um apart, and on the twelfth
# pass its one gate gave a branch 281 um wide, which the tree builder then matched every other
# leaf to (core_clk mean 611.8 ps against a 510 ps target). A gate over more than 64 registers
# is copied once for each further 16 of them, taken in the order of their bit indices, so that
# the placer puts each copy beside its own group.
set gate_limit 64
set gate_group 16
set gates_added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    set bit 0
    regexp {.*\[(\d+)} $name -> bit
    regsub {\\?\[\d+\\?\][^\[]*$} $name {} base
    lappend loads [list $base $bit $iterm]
  }
  if {[llength $loads] <= $gate_limit} continue
  set loads [lsort -index 0 [lsort -integer -index 1 $loads]]
  for {set first $gate_group} {$first < [llength $loads]} {incr first $gate_group} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_group[expr {$first / $gate_group}]]
    set copy_net [odb::dbNet_create $block [$gated getName]_group[expr {$first / $gate_group}]]
    $copy_net setSigType CLOCK
    foreach pin {ENA CLK SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach load [lrange $loads $first [expr {$first + $gate_group - 1}]] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr gates_added
  }
}
puts "wide clock gates: $gates_added copies added"

# ROUTING LAYERS
set_routing_layers -signal [dict get $signal_layers mtr_top] -clock [dict get $clock_layers mtr_top]

report_design_area
write_db $level_dir/2_floorplan.odb
