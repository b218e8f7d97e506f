source /opt/signoff/sdc.tcl

# Timing views for the top are written with TIMING_VIEW=1. The view then carries
# plain delays from core_clk to the transmit pins, which the top times against
# its own generated peerN_tx_fwd, and the top derates the view like its own cells.
set view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TRANSMIT CLOCKS
# tx_div is created on the root mux output behind the divider flop, because a
# clock on the flop's own output stops the tree builder.
if {!$view} {
  set tx_div_pin [get_pins u_tx_serializer/u_tx_root/clock_out_driver/Y]
  create_generated_clock -name tx_div -source [get_ports core_clk] -divide_by 2 $tx_div_pin
  set_clock_uncertainty -setup 56.5 [get_clocks tx_div]
  set_clock_uncertainty -hold 8 [get_clocks tx_div]

  create_generated_clock -name tx_fwd -source $tx_div_pin -master_clock tx_div -divide_by 1 [get_ports tx_fwd]
  set_clock_uncertainty 8 [get_clocks tx_fwd]
}

# RECEIVE CLOCK
create_clock -name rx_fwd -period 1882 [get_ports rx_fwd]
set_clock_uncertainty -setup 56.5 [get_clocks rx_fwd]
set_clock_uncertainty -hold 8 [get_clocks rx_fwd]

# TEST CONTROLS
# Functional mode: the root muxes pass core_clk, tx_div and rx_fwd, and every
# scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
if {!$view} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# The SRAM has only a typical view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
# A driver on a clock port of a view would add its delay to every arc.
if {$view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CORE-SIDE PORTS
# Both sides of the boundary are registered, so 30% of the period lies outside.
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {core_rst_n merge_* snapshot_* epoch_* config_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {merge_* epoch_* config_* scan_out*}]
set_input_delay {*}$core_arrival -max 282 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 282 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# PEER LINK RECEIVE
# The PHY centres the data on both rx_fwd edges at the pins, valid from 200 ps
# before to 200 ps after each edge.
set rx_inputs [get_ports {rx_data* rx_valid}]
set_input_delay -clock rx_fwd -max 741 $rx_inputs
set_input_delay -clock rx_fwd -min 200 $rx_inputs
set_input_delay -clock rx_fwd -clock_fall -max 741 -add_delay $rx_inputs
set_input_delay -clock rx_fwd -clock_fall -min 200 -add_delay $rx_inputs

# PEER LINK TRANSMIT
# Each lane must switch within 70 ps of the tx_fwd edge it leaves on, at the pins.
if {!$view} {
  set tx_outputs [get_ports {tx_data* tx_valid}]
  set_output_delay -clock tx_fwd -max -70 $tx_outputs
  set_output_delay -clock tx_fwd -min 70 $tx_outputs
  set_output_delay -clock tx_fwd -clock_fall -max -70 -add_delay $tx_outputs
  set_output_delay -clock tx_fwd -clock_fall -min 70 -add_delay $tx_outputs

  # The lanes switch when tx_div flips their output muxes, so the window is
  # checked on the paths where tx_div itself is the data, with setup and hold
  # on the same edge.
  set_multicycle_path -setup 0 -from [get_clocks tx_div] -through $tx_div_pin -to $tx_outputs
  set_multicycle_path -hold -1 -from [get_clocks tx_div] -through $tx_div_pin -to $tx_outputs

  # On those paths the opposite forwarded edge is half a unit interval away and
  # sets no requirement. The half registers keep their default relations: each
  # is loaded on the edge that deselects it, half a period before it is selected.
  set_false_path -rise_from [get_clocks tx_div] -through $tx_div_pin -fall_to [get_clocks tx_fwd]
  set_false_path -fall_from [get_clocks tx_div] -through $tx_div_pin -rise_to [get_clocks tx_fwd]
}

# RECEIVE CROSSINGS
# The FIFO's Gray pointers and words, the link reset request and the rx_ready
# release cross between rx_fwd and core_clk through synchronizers. Each path is
# held to one core_clk period without clock latency, and hold does not apply.
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_fwd] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fwd] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks rx_fwd]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fwd]
