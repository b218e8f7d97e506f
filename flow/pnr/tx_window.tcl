# TRANSMIT WINDOW
# Sign-off times each TX lane at the partition pins against tx_fwd at SS without credit for the
# clock path that they share, so the window is set by the spread between lanes: the lanes at
# the ends of the select net arrive up to 12 ps after those in the middle, while each lane
# alone has 7.4 ps or more between its setup and hold (twelfth pass: -0.4 ps of setup at
# tx_data[30] with +1.0 ps of hold at tx_data[16], runs/route_twelfth.rst). Cells of the same
# footprint in slower threshold voltages move a lane without touching its wires: tx_fwd's pin
# gate goes to LVT, which delays the forwarded clock by about 4 ps, and each lane then takes
# the choice below that leaves it the most of the lesser of its setup and hold.
set step $::env(PNR_WINDOW_STEP)
set start_db 5_eco.odb
source [file join [file dirname [info script]] load.tcl]
set spef $level_dir/objects/window.spef
set db [ord::get_db]

# The timer reads the constraints as sign-off does at SS.
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# EXTRACTION
# Extraction drops the router's patches, so this session writes no database.
if {$step eq "extract"} {
  read_sdc constraints/${level}_func.sdc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no SPEF written to $spef"
  }
  exit
}

proc vt_twin {inst vt} {
  global db
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" twin]} {
    error "[$inst getName] ($name) has no threshold voltage suffix"
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no $twin for [$inst getName]"
  }
  return $master
}

# FORWARDED CLOCK
# The generated clock's source path is read with the constraints, so its gate changes first.
set fwd_buffer [[[$block findBTerm tx_fwd] getNet] getFirstOutput]
set fwd_gate [[[[$fwd_buffer getInst] findITerm A] getNet] getFirstOutput]
if {![string match *u_fwd_gate/* [[$fwd_gate getInst] getName]]} {
  error "tx_fwd's port buffer is not driven by its pin gate"
}
set fwd_gate [$fwd_gate getInst]
$fwd_gate setDoNotTouch 0
$fwd_gate swapMaster [vt_twin $fwd_gate L]
$fwd_gate setDoNotTouch 1
puts "transmit window: [$fwd_gate getName] -> [[$fwd_gate getMaster] getName]"

read_sdc constraints/${level}_func.sdc
source $flow_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

proc lane_slacks {port} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
  list $setup $hold
}

# LANES
# Choices per lane, the pin gate and the port buffer by threshold voltage. The first of equal
# results is kept, so a lane changes only for a gain.
set choices {{SL SL} {L SL} {SL L} {L L} {R SL}}
set worst_setup 1e9
set worst_hold 1e9
set moved 0
foreach port [get_ports {tx_data* tx_valid}] {
  set name [get_full_name $port]
  set buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
  set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {![string match *u_lane_gate/* [$gate getName]]} {
    error "$name's port buffer is not driven by its lane's pin gate"
  }
  $gate setDoNotTouch 0
  $buffer setDoNotTouch 0
  set best ""
  foreach choice $choices {
    lassign $choice gate_vt buffer_vt
    $gate swapMaster [vt_twin $gate $gate_vt]
    $buffer swapMaster [vt_twin $buffer $buffer_vt]
    lassign [lane_slacks $port] setup hold
    set least [expr {min($setup, $hold)}]
    if {$best eq "" || $least > [lindex $best 1] + 0.05} {
      set best [list $choice $least $setup $hold]
    }
  }
  lassign $best choice least setup hold
  lassign $choice gate_vt buffer_vt
  $gate swapMaster [vt_twin $gate $gate_vt]
  $buffer swapMaster [vt_twin $buffer $buffer_vt]
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
  if {$choice ne {SL SL}} {
    incr moved
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "transmit window: %-12s gate %-2s buffer %-2s setup %6.2f ps hold %6.2f ps" $name $gate_vt $buffer_vt $setup $hold]
}
puts [format "transmit window: %d lanes moved, worst setup %.2f ps, worst hold %.2f ps at SS" $moved $worst_setup $worst_hold]

write_db $level_dir/5_window.odb
