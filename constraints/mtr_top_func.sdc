source /opt/signoff/sdc.tcl

set peers {0 1 2 3}

# The top's timing view for the chip is written with TIMING_VIEW=1. The view then carries
# plain delays from core_clk to the transmit pins, which the chip times against its own
# forwarded clocks, and the chip derates the view like its own cells.
set view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]

# CORE CLOCK
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# PEER LINK CLOCKS
# Each forwarded transmit clock is core_clk divided by two inside its partition,
# created on the top's output port from the partition's view.
foreach peer $peers {
  create_clock -name peer${peer}_rx_fwd -period 1882 [get_ports peer${peer}_rx_fwd]
  set_clock_uncertainty -setup 56.5 [get_clocks peer${peer}_rx_fwd]
  set_clock_uncertainty -hold 8 [get_clocks peer${peer}_rx_fwd]

  if {!$view} {
    create_generated_clock -name peer${peer}_tx_fwd -source [get_ports core_clk] -divide_by 2 [get_ports peer${peer}_tx_fwd]
    set_clock_uncertainty 8 [get_clocks peer${peer}_tx_fwd]
  }
}

# TEST CONTROLS
# Functional mode: the root muxes pass core_clk and fab_clk, and every scan flop
# takes its functional input.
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
# A driver on a clock port of a view would add its delay to every arc.
if {$view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SLEW
# The kit's limit, held on every pin: the partitions' timing views carry none on their
# inputs, so repair left a 1.26 ns slew on a partition's scan input (runs/route_sixth.rst).
set_max_transition 320 [current_design]

# DEBIT INGRESS AND VERDICT
set core_arrival [at_mean_arrival core_clk]
set debit_inputs [get_ports -filter "direction == input" debit*]
set debit_outputs [get_ports -filter "direction == output" {debit* verdict*}]
set_input_delay {*}$core_arrival -max 420 $debit_inputs
set_input_delay {*}$core_arrival -min 0 $debit_inputs
set_output_delay {*}$core_arrival -max 470 $debit_outputs
set_output_delay {*}$core_arrival -min 0 $debit_outputs

# AHB-LITE
set fab_arrival [at_mean_arrival fab_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_arrival -max 900 $ahb_inputs
set_input_delay {*}$fab_arrival -min 0 $ahb_inputs
set_output_delay {*}$fab_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 18 shift on the core root and chain 19 on the fabric root. Their
# pins are timed against that clock with 30% of the period outside.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_arrival -max 282 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 282 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$fab_arrival -max 600 [get_ports scan_in[19]]
set_input_delay {*}$fab_arrival -min 0 [get_ports scan_in[19]]
set_output_delay {*}$fab_arrival -max 600 [get_ports scan_out[19]]
set_output_delay {*}$fab_arrival -min 0 [get_ports scan_out[19]]

# PEER LINK RECEIVE
# The PHY centres the data on both edges of each peer's rx_fwd at the pins,
# valid from 200 ps before to 200 ps after each edge.
foreach peer $peers {
  set rx_inputs [get_ports "peer${peer}_rx_data* peer${peer}_rx_valid"]
  set_input_delay -clock peer${peer}_rx_fwd -max 741 $rx_inputs
  set_input_delay -clock peer${peer}_rx_fwd -min 200 $rx_inputs
  set_input_delay -clock peer${peer}_rx_fwd -clock_fall -max 741 -add_delay $rx_inputs
  set_input_delay -clock peer${peer}_rx_fwd -clock_fall -min 200 -add_delay $rx_inputs
}

# PEER LINK TRANSMIT
# Each lane must switch within 70 ps of the forwarded edge it leaves on, at the pins.
if {!$view} {
  foreach peer $peers {
    set tx_outputs [get_ports "peer${peer}_tx_data* peer${peer}_tx_valid"]
    set_output_delay -clock peer${peer}_tx_fwd -max -70 $tx_outputs
    set_output_delay -clock peer${peer}_tx_fwd -min 70 $tx_outputs
    set_output_delay -clock peer${peer}_tx_fwd -clock_fall -max -70 -add_delay $tx_outputs
    set_output_delay -clock peer${peer}_tx_fwd -clock_fall -min 70 -add_delay $tx_outputs

    # The partition's view starts the lanes and the forwarded clock on the same
    # core_clk edge. Counting in core_clk periods puts setup and hold on that edge.
    set_multicycle_path -setup -start 0 -from [get_clocks core_clk] -to $tx_outputs
    set_multicycle_path -hold -start -1 -from [get_clocks core_clk] -to $tx_outputs
  }
}

# RESETS
# core_rst_n and fab_rst_n are asynchronous and reach only the reset
# synchronizers. Each is held to one period of the clock it is released on,
# without clock latency, and hold does not apply.
set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# REGISTER BRIDGE
# The bridge's request and acknowledge, the words they qualify and the core
# reset seen by the AHB slave cross between fab_clk and core_clk through
# synchronizers. Each path is held to one core_clk period without clock
# latency, and hold does not apply.
set_max_delay -ignore_clock_latency 941 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# PARTITION SCAN PORTS
# Every scan port of a partition begins or ends at a core_clk element since the sixth pass
# (lockup latches at the rx_fwd and tx_div segments), so the top's scan ports meet the
# partitions on core_clk alone and need no exception.
