source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

# LIMITS
# The forwarded clock's 8 ps of uncertainty is taken out of the TX window.
set rx_lane_limit 110.0
set rx_spread_limit 90.0
set rx_insertion_limit 350.0
set tx_window 70.0
set tx_uncertainty 8.0

# LANES
set lanes {}
for {set lane 0} {$lane < 32} {incr lane} {
  lappend lanes [list $lane data\[$lane\]]
}
lappend lanes {valid valid}

# PERTURBATIONS
# Each one slows one lane in memory, to show that the check fails.
set first_prefix [lindex $placements 0 1]
set first_ports [lindex $placements 0 2]
proc slow_cells {cells} {
  foreach cell $cells {
    set_timing_derate -cell_delay -early 8.0 $cell
    set_timing_derate -cell_delay -late 8.0 $cell
  }
}
switch $perturbation {
  "" {}
  slow_rx_lane {
    set net [get_nets ${first_ports}rx_data\[7\]]
    set first_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
    slow_cells $first_cell
    puts "perturbed: slow_rx_lane, [get_full_name $first_cell] on ${first_ports}rx_data\[7\] eight times slower"
  }
  slow_tx_lane {
    set mux [get_cells ${first_prefix}u_tx_serializer/g_lane\[3\].u_lane_mux/*]
    slow_cells $mux
    puts "perturbed: slow_tx_lane, [llength $mux] cells of lane 3's output mux eight times slower"
  }
  default {
    error "unknown perturbation $perturbation"
  }
}

foreach placement $placements {
  lassign $placement label prefix port_prefix rx_clock tx_div tx_fwd
  set capture_pins [get_pins ${prefix}u_rx_capture/*/D]
  if {[llength $capture_pins] != 66} {
    error "$label has [llength $capture_pins] capture flop inputs, expected 66"
  }

  # RECEIVE LANES
  # For each capture flop of a lane: the delay from the data pin to D, and the rx_fwd
  # latency at its clock pin. Late data meets the early clock on setup paths and early
  # data the late clock on hold paths, so the lane's range carries the derates.
  puts "\n$label $corner receive lanes (ps)"
  puts [format "%-6s %7s %7s %7s %7s %8s %8s" lane "data lo" "data hi" "clk lo" "clk hi" "offs lo" "offs hi"]
  set rx_rows {}
  set flops_seen {}
  foreach lane $lanes {
    lassign $lane lane_name suffix
    set port [get_ports ${port_prefix}rx_$suffix]
    set ends [find_timing_paths -from $port -to $capture_pins -path_delay min_max \
      -group_path_count 64 -endpoint_path_count 8]
    set flops {}
    set data {}
    set clock {}
    set offsets {}
    set latencies {}
    foreach end $ends {
      if {[get_name [$end target_clk]] ne $rx_clock} {
        error "$label lane $lane_name is captured by [get_name [$end target_clk]]"
      }
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [ps [$end target_clk_delay]]
      dict lappend latencies [get_full_name [get_cells -of_objects [get_property $end endpoint]]] $latency
      lappend data $delay
      lappend clock $latency
      lappend offsets [expr {$delay - $latency}]
    }
    if {[dict size $latencies] != 2} {
      error "$label lane $lane_name reaches [dict size $latencies] capture flops, expected 2"
    }
    lappend flops_seen {*}[dict keys $latencies]
    set data [lsort -real $data]
    set clock [lsort -real $clock]
    set offsets [lsort -real $offsets]
    set row [list $lane_name [lindex $offsets 0] [lindex $offsets end] $latencies]
    lappend rx_rows $row
    puts [format "%-6s %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f" $lane_name [lindex $data 0] [lindex $data end] \
      [lindex $clock 0] [lindex $clock end] [lindex $offsets 0] [lindex $offsets end]]
  }
  if {[llength [lsort -unique $flops_seen]] != 66} {
    error "$label lanes share capture flops"
  }

  set worst_lane ""
  set worst 0.0
  set centres {}
  set insertion {}
  foreach row $rx_rows {
    lassign $row lane_name low high latencies
    foreach value [list $low $high] {
      if {abs($value) >= abs($worst)} {
        set worst $value
        set worst_lane $lane_name
      }
    }
    lappend centres [list $lane_name [expr {($low + $high) / 2.0}]]
    # Insertion is the midpoint of early and late latency, so the derates drop out.
    dict for {flop values} $latencies {
      set values [lsort -real $values]
      lappend insertion [list $flop [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]]
    }
  }
  verdict rx_lane_budget.$label [expr {abs($worst) <= $rx_lane_limit}] [format "%+.1f ps (lane %s)" $worst $worst_lane] \
    [format "+-%.0f ps" $rx_lane_limit]

  set centres [lsort -real -index 1 $centres]
  set spread [expr {[lindex $centres end 1] - [lindex $centres 0 1]}]
  verdict rx_lane_spread.$label [expr {$spread <= $rx_spread_limit}] \
    [format "%.1f ps (lanes %s..%s)" $spread [lindex $centres 0 0] [lindex $centres end 0]] [format "%.0f ps" $rx_spread_limit]

  set insertion [lsort -real -index 1 $insertion]
  verdict rx_fwd_insertion.$label [expr {[lindex $insertion end 1] <= $rx_insertion_limit}] \
    [format "%.1f ps" [lindex $insertion end 1]] [format "%.0f ps, latest %s" $rx_insertion_limit [lindex $insertion end 0]]

  # TRANSMIT LANES
  # Paths start at the tx_div pin, where the clock is the data through each lane's mux
  # select, and end against the tx_fwd edge of the same tx_div edge at the pins.
  puts "\n$label $corner transmit lanes against $tx_fwd (ps)"
  puts [format "%-6s %8s %8s %8s %8s" lane "rise lo" "rise hi" "fall lo" "fall hi"]
  set tx_div_pin [get_pins ${prefix}u_tx_serializer/u_tx_root/clock_out_driver/Y]
  set worst_lane ""
  set worst 0.0
  foreach lane $lanes {
    lassign $lane lane_name suffix
    set port [get_ports ${port_prefix}tx_$suffix]
    set cells {}
    foreach edge {rise fall} {
      set offsets {}
      foreach side {min max} {
        foreach end [find_timing_paths -${edge}_from $tx_div_pin -to $port -path_delay $side \
          -group_path_count 8 -endpoint_path_count 8] {
          set clock_edge [$end target_clk_edge]
          set launch [get_name [get_property $end startpoint_clock]]
          if {$launch ne $tx_div || [get_name [$end target_clk]] ne $tx_fwd
              || [$clock_edge transition] ne [dict get {rise ^ fall v} $edge]} {
            error "$label lane $lane_name: $launch $edge is paired with [get_name [$end target_clk]] [$clock_edge transition]"
          }
          lappend offsets [expr {[ps [$end data_arrival_time]] - [ps [$clock_edge time]] - [ps [$end target_clk_delay]]}]
        }
      }
      if {[llength $offsets] == 0} {
        error "$label lane $lane_name has no path from tx_div $edge to its pin"
      }
      set offsets [lsort -real $offsets]
      lappend cells [lindex $offsets 0] [lindex $offsets end]
      foreach value [list [lindex $offsets 0] [lindex $offsets end]] {
        if {abs($value) >= abs($worst)} {
          set worst $value
          set worst_lane $lane_name
        }
      }
    }
    puts [format "%-6s %8.1f %8.1f %8.1f %8.1f" $lane_name {*}$cells]
  }
  set tx_limit [expr {$tx_window - $tx_uncertainty}]
  verdict tx_window.$label [expr {abs($worst) <= $tx_limit}] [format "%+.1f ps (lane %s)" $worst $worst_lane] \
    [format "+-%.0f ps (%.0f less %.0f uncertainty)" $tx_limit $tx_window $tx_uncertainty]
}

finish "LANE REPORT"
