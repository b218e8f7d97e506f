source /opt/signoff/sdc.tcl

# SCAN CLOCK
# In shift mode the top feeds scan_clk into core_clk, and the root muxes pass it
# on to the tx_div and rx_fwd registers, so one clock shifts every chain.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Shift mode: the root muxes pass core_clk, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# The tester drives and samples every pin on scan_clk, with 30% of the period
# outside. rx_fwd is left out: the receive root mux ignores it in this mode.
set scan_arrival [at_mean_arrival scan_clk]
set scan_inputs [get_ports -filter "direction == input" {core_rst_n merge_* snapshot_* epoch_* config_* scan_in* rx_data* rx_valid}]
set scan_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 3000 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 3000 $scan_outputs
set_output_delay {*}$scan_arrival -min 0 $scan_outputs
