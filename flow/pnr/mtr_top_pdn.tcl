set start_db 2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID AND MESH
# M8 and M9 carry the mesh under the bumps (about 40 um apart), with VDD and VSS straps
# alternating every 20 um, and M9 holds the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 and between M8 and M9 are packed tighter than the
# kit's V6 and V8 spacing, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK SRAMS
# The core M5 straps cross each macro and land on its M4 supply bars.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [lrepeat 4 $top_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# PARTITIONS
# Each partition's supply pins are its M5 straps, which the M6 straps meet from above.
define_pdn_grid -name partition -macro -cells mtr_peer -voltage_domains CORE \
  -halo [lrepeat 4 $top_macro_halo]
add_pdn_connect -grid partition -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $level_dir/2_pdn.odb
