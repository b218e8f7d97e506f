# TRANSMIT WINDOW AND SRAM CLOCKS AT THE TOP
# The partition sets its own lanes against its tx_fwd (tx_window.tcl). At the top each link's
# forwarded clock already passes a pair of inverters (clock_rebalance.tcl), and the lanes still
# differ by their wires from the partition pins to the port buffers. Each lane's port buffer
# takes SLVT, LVT or RVT, the same footprint, whichever leaves the lane the most of the lesser
# of its setup and hold at SS, on an extraction of the setup swaps' routed database.
set step $::env(PNR_WINDOW_STEP)
set start_db 5_setup.odb
source [file join [file dirname [info script]] load.tcl]
set spef $level_dir/objects/window.spef
set db [ord::get_db]

# The timer reads the constraints as sign-off does at SS.
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# EXTRACTION
# Extraction drops the router's patches, so this session writes no database.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef"
  }
  exit
}

source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

# SRAM CLOCKS
# Each SRAM's clock buffer draws from the tap that the tree's placement estimate put nearest the
# macro target, 45 ps ahead of the registers' mean (Specification, SRAM clock offset). Routed,
# some come out far earlier: on this pass u_bank0/u_sram0 was estimated at 455.8 ps from the
# root chain, and read 358.3 ps after the ECO against a mean of 553.4 ps, which cost its write
# data 71.5 ps of setup. A buffer in a slower threshold voltage, the same footprint, moves the
# clock later without a new wire. Only a macro with less than 10 ps of setup through it takes
# one, since the later clock costs hold at its inputs, and it keeps it only for a gain. A macro
# whose outputs miss hold at SS takes one too, kept where that hold gains and neither the setup
# through it nor the hold at its inputs falls below the lesser of its former value and the aim:
# on the fourteenth pass u_bank3/u_sram0, clocked at 368.4 ps from the root chain, launched
# update_data[15] 13.1 ps too early for its capture at 659.0 ps (runs/route_fourteenth.rst).
set macro_lead 45.0
set macro_target [expr {[mean_clock_arrival core_clk SS] - $macro_lead}]
proc macro_worst {macro {delay max} {sides {-to -from}}} {
  set worst 1e9
  foreach side $sides {
    set path [lindex [find_timing_paths -path_delay $delay {*}$side [get_cells [$macro getName]]] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set macro_hold_aim 5.0
foreach macro [$block getInsts] {
  if {![string match fakeram* [[$macro getMaster] getName]]} continue
  set clock_pin [get_pins [$macro getName]/clk]
  set buffer [[[[$block findITerm [$macro getName]/clk] getNet] getFirstOutput] getInst]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival > $macro_target - 25.0 || ![string match BUF* [[$buffer getMaster] getName]]} continue
  regsub {_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] {} base
  set kept [$buffer getMaster]
  set before [macro_worst $macro]
  set hold_out [macro_worst $macro min -from]
  set hold_in [macro_worst $macro min -to]
  if {$before >= 10.0 && $hold_out >= $macro_hold_aim} continue
  $buffer setDoNotTouch 0
  $buffer swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  set after [macro_worst $macro]
  set after_hold_out [macro_worst $macro min -from]
  set after_hold_in [macro_worst $macro min -to]
  if {$before < 10.0} {
    set keep [expr {$after > $before}]
  } else {
    set keep [expr {$after_hold_out > $hold_out && $after >= min($before, 10.0)
                    && $after_hold_in >= min($hold_in, $macro_hold_aim)}]
  }
  if {!$keep} {
    $buffer swapMaster $kept
  }
  puts [format "macro clock: %-34s %.1f ps (target %.1f), %s, worst setup through it %.1f -> %.1f ps, hold from it %.1f -> %.1f ps, hold into it %.1f -> %.1f ps" \
    [$macro getName] $arrival $macro_target [[$buffer getMaster] getName] $before [macro_worst $macro] \
    $hold_out [macro_worst $macro min -from] $hold_in [macro_worst $macro min -to]]
}

# LANES
# The first of equal results is kept, so a lane changes only for a gain.
set worst_setup 1e9
set worst_hold 1e9
set moved 0
foreach port [get_ports {peer*_tx_data* peer*_tx_valid}] {
  set name [get_full_name $port]
  set buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
  regsub {_ASAP7_75t_(SL|L|R)$} [[$buffer getMaster] getName] {} base
  $buffer setDoNotTouch 0
  set best ""
  foreach vt {SL L R} {
    set master [$db findMaster ${base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no ${base}_ASAP7_75t_$vt for [$buffer getName]"
    }
    $buffer swapMaster $master
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
    set least [expr {min($setup, $hold)}]
    if {$best eq "" || $least > [lindex $best 1] + 0.05} {
      set best [list $vt $least $setup $hold]
    }
  }
  lassign $best vt least setup hold
  $buffer swapMaster [$db findMaster ${base}_ASAP7_75t_$vt]
  $buffer setDoNotTouch 1
  if {$vt ne "SL"} {
    incr moved
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "transmit window: %-18s %-2s setup %6.2f ps hold %6.2f ps" $name $vt $setup $hold]
}
puts [format "transmit window: %d lanes moved, worst setup %.2f ps, worst hold %.2f ps at SS" $moved $worst_setup $worst_hold]

write_db $level_dir/5_window.odb
