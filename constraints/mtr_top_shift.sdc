source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In shift mode the root muxes pass scan_clk to the core and fabric registers and
# into every partition's core_clk pin, so one clock shifts every chain.
# The partitions ignore rx_fwd in this mode, but their timing views clock the receive
# registers on it and cannot show the mux, so the tester drives the same scan clock into
# each rx_fwd pin and the views' receive registers are timed as the rest.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk peer0_rx_fwd peer1_rx_fwd peer2_rx_fwd peer3_rx_fwd}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: the root muxes pass scan_clk, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' pin gates hold every transmit lane and forwarded clock low while
# scan_mode is high, which their timing views, written in functional mode, cannot show.
# The bench checks every transmit pin low through its shift run.
set_case_analysis 0 [get_pins {u_peer*/tx_data* u_peer*/tx_valid u_peer*/tx_fwd}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SLEW
# The kit's limit, held on every pin: the partitions' timing views carry none on their
# inputs, so repair left a 1.26 ns slew on a partition's scan input (runs/route_sixth.rst).
set_max_transition 320 [current_design]

# PORTS
# The tester drives and samples every pin on scan_clk, with 30% of the period
# outside. core_clk and fab_clk are left out, because the root muxes ignore
# them.
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports -filter "direction == input" {debit* ahb_* peer*_rx_data* peer*_rx_valid scan_in*}]
set scan_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 3000 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 3000 $scan_outputs
set_output_delay {*}$scan_arrival -min 0 $scan_outputs

# RESETS
# core_rst_n and fab_rst_n are asynchronous and reach only the reset
# synchronizers. Each is held to one scan_clk period without clock latency, and
# hold does not apply.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
