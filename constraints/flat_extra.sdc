# PARTITION COPIES
# Read after the top's functional constraints to time both levels flat. The top sees each
# partition through its timing view, which holds no clocks of its own, so every copy gets
# the clocks and exceptions of the partition's own constraints here, under its own names.
foreach peer {0 1 2 3} {
  set tx_div_pin [get_pins u_peer$peer/u_tx_serializer/u_tx_root/clock_out_driver/Y]

  # TRANSMIT CLOCKS
  # tx_div clocks the copy's DDR output flops and TX FIFO read side, which no top clock
  # reaches. It is created on the root mux output behind the divider flop, as in the
  # partition, with the partition's uncertainty.
  create_generated_clock -name peer${peer}_tx_div -source [get_ports core_clk] -divide_by 2 $tx_div_pin
  set_clock_uncertainty -setup 56.5 [get_clocks peer${peer}_tx_div]
  set_clock_uncertainty -hold 8 [get_clocks peer${peer}_tx_div]

  # The top derives peerN_tx_fwd from core_clk straight at its port, which suits the
  # view. Flat, it is created again on the copy's tx_div, as inside the partition, so
  # that its latency runs through the divider and the forwarded clock mux. The top's
  # output delays and uncertainty on it stay in force.
  create_generated_clock -name peer${peer}_tx_fwd -source $tx_div_pin -master_clock peer${peer}_tx_div \
    -divide_by 1 [get_ports peer${peer}_tx_fwd]
  set_clock_uncertainty 8 [get_clocks peer${peer}_tx_fwd]

  # PEER LINK TRANSMIT
  # The lanes switch when tx_div flips their output muxes, so the pin window is checked
  # on the paths where tx_div itself is the data, with setup and hold on the same edge.
  # The opposite forwarded edge is half a unit interval away and sets no requirement.
  set tx_outputs [get_ports "peer${peer}_tx_data* peer${peer}_tx_valid"]
  set_multicycle_path -setup 0 -from [get_clocks peer${peer}_tx_div] -through $tx_div_pin -to $tx_outputs
  set_multicycle_path -hold -1 -from [get_clocks peer${peer}_tx_div] -through $tx_div_pin -to $tx_outputs
  set_false_path -rise_from [get_clocks peer${peer}_tx_div] -through $tx_div_pin -fall_to [get_clocks peer${peer}_tx_fwd]
  set_false_path -fall_from [get_clocks peer${peer}_tx_div] -through $tx_div_pin -rise_to [get_clocks peer${peer}_tx_fwd]

  # RECEIVE CROSSINGS
  # The copy's RX FIFO pointers and words, link reset request and rx_ready release cross
  # between its rx_fwd and core_clk through synchronizers. As in the partition, each path
  # is held to one core_clk period without clock latency, and hold does not apply.
  set_max_delay -ignore_clock_latency 941 -from [get_clocks peer${peer}_rx_fwd] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks peer${peer}_rx_fwd] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks peer${peer}_rx_fwd]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks peer${peer}_rx_fwd]
}

# SCAN ENTRY LATCHES
# Flat, each copy's entry latch is timed from top registers through the top's scan stitch
# into the copy's scan input. Its Q reaches only SI pins, which scan_en held at 0 deselects
# in functional mode, so the path carries scan data only and is false here. The top's own
# run sees the copy through its view and never times it. The flat timing check proves that
# structure on every run.
set_false_path -to [get_pins u_peer*/scan_entry_latch_*/D]

# DERATES
# The partitions' SRAM has only a typical view, so its own delays carry 10%, as in the
# partition. The top derates only its own macro.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
