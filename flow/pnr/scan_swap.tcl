set start_db 2_pdn.odb
source [file join [file dirname [info script]] load.tcl]

# SCAN FLOP SWAP
# The scan twin takes the plain flop's name and nets. Until the chains are stitched, each
# scan input is fed from its own flop's output, which keeps shift mode well defined.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in $level"
}
set swapped [dict create]
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  lassign $twin flop_master inverter_master
  set name [$inst getName]
  set plain_master [[$inst getMaster] getName]
  set output_pin [expr {$inverter_master eq "" ? "QN" : "Q"}]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $flop_master] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_unread]
  }
  if {$inverter_master eq ""} {
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
  } else {
    set inverted [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted
    [$flop findITerm SI] connect $inverted
    set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_q_inverter]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect $output
  }
  dict incr swapped "$plain_master -> $flop_master"
}

# CLOCK GATE TEST ENABLES
# Registers behind a clock gate must shift too, so each gate's test enable moves from its
# tie cell to scan_en. A tie left without loads goes with it.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old eq "NULL" || [llength [$old getITerms]] != 1} continue
  set driver [[lindex [$old getITerms] 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}
global_connect

# SWAP REPORT
puts [format "scan swap: %6d  clock gates with SE on scan_en" $gates]
dict for {pair count} $swapped {
  puts [format "scan swap: %6d  %s" $count $pair]
}
set plain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    dict lappend plain $master [$inst getName]
  }
}
dict for {master names} $plain {
  puts [format "not swapped: %6d  %s (no scan twin), for example %s" [llength $names] $master [lindex $names 0]]
}

write_db $level_dir/3_scan.odb
