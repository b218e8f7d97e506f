set start_db ""
source [file join [file dirname [info script]] load.tcl]

# FIXED OUTLINE
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_[flop_vt $block]
lassign [dict get $core_size mtr_peer] core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set area [netlist_area $block]
set fill [expr {[dict get $area cells] + [dict get $area srams]}]
puts [format "netlist: cells %.1f um2 after scan swap, SRAMs %.1f um2, %.1f%% of the core" \
  [dict get $area cells] [dict get $area srams] [expr {100.0 * $fill / ($core_width * $core_height)}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# DELTA BUFFER MACROS
# Both stand against the side edges with their pin edge turned to the logic between them,
# so the west one is mirrored. The band above them holds the boundary registers.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x128"} continue
  if {![regexp {u_sram([01])} [$inst getName] -> index]} {
    error "delta buffer macro [$inst getName] has no u_sram0 or u_sram1 in its name"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [snap [expr {$core_top - $peer_north_band - $height}] $macro_grid]
  if {$index == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  }
  set halo [ord::microns_to_dbu $peer_sram_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $peer_sram_halo -halo_width_y $peer_sram_halo

# PHY PINS ON THE SOUTH EDGE
# Receive lanes fill the west half and transmit lanes the east half, each in lane order with
# the forwarded clock between lanes 15 and 16 and valid last. Up to the fifth pass the
# forwarded clocks stood at the east end of their groups.
set rx_lanes [port_names rx_data*]
set tx_lanes [port_names tx_data*]
set rx_pins [concat [lrange $rx_lanes 0 15] rx_fwd [lrange $rx_lanes 16 end] rx_valid]
set tx_pins [concat [lrange $tx_lanes 0 15] tx_fwd [lrange $tx_lanes 16 end] tx_valid]
set track 0.048
set phy_pitch [expr {floor($die_width / ([llength $rx_pins] + [llength $tx_pins] + 4) / $track) * $track}]
set half [expr {$die_width / 2}]
set rx_start [snap [expr {($half - ([llength $rx_pins] - 1) * $phy_pitch) / 2}] $track]
set tx_start [snap [expr {$half + ($half - ([llength $tx_pins] - 1) * $phy_pitch) / 2}] $track]
place_pin_row $rx_pins south $rx_start $phy_pitch $peer_pin_layer
place_pin_row $tx_pins south $tx_start $phy_pitch $peer_pin_layer

# CORE-SIDE PINS ON THE NORTH EDGE
# West to east: register bus, epoch control, clock, reset and scan in the middle,
# then the merge row read and the snapshot row.
set north_pins [concat \
  [port_names config_*] [port_names epoch_*] \
  core_rst_n core_clk scan_mode scan_en [port_names scan_in*] [port_names scan_out*] \
  [port_names merge_*] [port_names snapshot_*]]
set placed [concat $rx_pins $tx_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge in the partition floorplan"
  }
}
set north_pitch [expr {3 * $track}]
set north_start [snap [expr {($die_width - ([llength $north_pins] - 1) * $north_pitch) / 2}] $track]
if {$north_start < $core_margin} {
  error "[llength $north_pins] core-side pins do not fit the north edge at a pitch of $north_pitch um"
}
place_pin_row $north_pins north $north_start $north_pitch $peer_pin_layer

# ROUTING LAYERS
set_routing_layers -signal [dict get $signal_layers mtr_peer] -clock [dict get $clock_layers mtr_peer]

report_design_area
write_db $level_dir/2_floorplan.odb
