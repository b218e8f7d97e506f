# FLOORPLAN
set utilization 0.54
set peer_aspect_ratio 1.8             ;# height over width
set top_aspect_ratio 1.8              ;# width over height
set core_margin 1.08
set peer_north_band 8.0
set peer_sram_halo 2.0
set top_macro_halo 1.08
set top_band 4.32
set partition_channel 10.0
set bank_tile_gap 0.432
set merge_band_share 0.6
set tap_distance 25
set macro_grid 2.16                   ;# row height and M4 pitch, so SRAM pins meet tracks

# PINS
set peer_pin_layer M5
set top_pin_layers {north M5 south M5 west M4 east M4}

# ROUTING LAYERS
set signal_layers {mtr_peer M2-M5 mtr_top M2-M7}
set clock_layers {mtr_peer M4-M5 mtr_top M4-M7}

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ROUTING
set route_adjustment 0.25
