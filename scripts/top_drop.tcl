set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set database [setting CHECK_DB $root/build/mtr_top/6_final.odb]
set spef [setting CHECK_SPEF $root/build/mtr_top/6_final.spef]
set sources_file [setting CHECK_SOURCES $root/signoff/mtr_top_power.toml]
set records [setting CHECK_RECORDS $root/runs/signoff.csv]
set work [setting CHECK_WORK $root/build/mtr_top/objects/top_drop]
set perturbation [setting CHECK_PERTURB ""]
set failures 0

# LIMITS
# The top keeps 2% of the 3% rail budget and each partition 1%. The partition's own
# static drop comes from its last sign-off run.
set supply 0.7                         ;# nominal voltage of the TT libraries
set top_limit 2.0
set rail_limit 3.0
set partition_drop 0.29

proc verdict {name passed figure limit} {
  global failures
  puts [format "%-4s %-28s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

proc note {name figure detail} {
  puts [format "---- %-28s %-24s %s" $name $figure $detail]
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc read_text {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  return $text
}

set started [clock seconds]
set work $work/[expr {$perturbation eq "" ? "clean" : $perturbation}]
file mkdir $work

# LIBRARIES
source [need_file $platform/liberty_suppressions.tcl]
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_$date.lib.gz]
  }
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty [need_file $platform/lib/NLDM/$sram.lib]
}
read_liberty [need_file $root/build/mtr_peer/mtr_peer_TT.lib]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib] -> nominal]
    || $nominal != $supply} {
  error "TT libraries not at $supply V"
}

# DESIGN
# The database carries the partition's abstract from the floorplan on, so its LEF is
# only compared with it.
read_db [need_file $database]
set block [ord::get_db_block]
verdict level [expr {[$block getName] eq "mtr_top"}] "block [$block getName]" "database of mtr_top"
set peer_lef [read_text $root/build/mtr_peer/mtr_peer.lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $peer_lef -> lef_width lef_height]} {
  error "no size of mtr_peer in its LEF"
}
set master [[ord::get_db] findMaster mtr_peer]
if {$master eq "NULL"} {
  error "no master mtr_peer in $database"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
verdict abstract [expr {abs($width - $lef_width) < 0.001 && abs($height - $lef_height) < 0.001}] \
  "$width x $height um" "LEF $lef_width x $lef_height um"
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mtr_peer"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
verdict partitions [expr {[llength $partitions] == 4}] "[llength $partitions] copies" "u_peer0..3 placed"

set ::clock_tree_built 1
read_sdc [need_file $root/constraints/mtr_top_func.sdc]
read_spef [need_file $spef]

# ANNOTATION
# Dummy clock loads, unread inputs and tie cells drive nothing and carry no parasitics. A
# SPEF of another netlist would leave most drivers bare.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation report not understood"
}
set net_count [llength [get_nets -hierarchical *]]
set bare_share [expr {100.0 * $unannotated / max($net_count, 1)}]
verdict parasitics [expr {$bare_share <= 5.0}] [format "%d of %d bare" $unannotated $net_count] \
  "at most 5% of drivers without parasitics"

# POWER
# Inputs toggle at 0.1 of their clock's rate with duty 0.5, the timer's default, set
# here so that the report states it. Clocks toggle every cycle.
set_power_activity -input -activity 0.1 -duty 0.5
note activity "0.1, duty 0.5" "inputs, propagated through the logic"
with_output_to_variable power_report {report_power -digits 6}
set total ""
foreach line [split $power_report "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 6 && [lindex $fields 0] in {Sequential Combinational Clock Macro Pad}} {
    note "power.[string tolower [lindex $fields 0]]" [format "%.3f mW" [expr {[lindex $fields 4] * 1e3}]] "internal, switching, leakage at TT"
  }
  if {[llength $fields] >= 5 && [lindex $fields 0] eq "Total" && [string is double -strict [lindex $fields 4]]} {
    set total [expr {[lindex $fields 4] * 1e3}]
  }
}
if {$total eq ""} {
  error "power report not understood"
}
verdict power [expr {$total > 0}] [format "%.3f mW" $total] "top's own cells and SRAMs, TT, default activity"

# PARTITION CURRENT
# The partition's timing view has no power, so each copy draws the total of the
# partition's last sign-off run, spread over its own supply pins.
set partition_mw ""
foreach line [split [read_text $records] "\n"] {
  if {[regexp {^mtr_peer,power_mw,([0-9.eE+-]+)\s*$} $line -> value]} {
    set partition_mw $value
  }
}
if {$partition_mw eq ""} {
  error "no power_mw of mtr_peer in $records"
}
foreach partition $partitions {
  set_pdnsim_inst_power -inst $partition -power [expr {$partition_mw * 1e-3}]
}
note partition.power [format "%.2f mW" $partition_mw] "each of [llength $partitions] copies at its supply pins, from its sign-off record"

# LAYER RESISTANCE
# The platform's RC file stops at M7. M8 and M9 carry the grid's top straps, so they take
# the extraction rules' per-micron resistance at minimum width, in the same units.
source [need_file $platform/setRC.tcl]
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# FEED POINTS
# The bumps given to sign-off, each point as a voltage source on the M9 strap under it.
set toml [split [read_text $sources_file] "\n"]
set source_counts {}
foreach net {VDD VSS} {
  set line [lsearch -inline -regexp $toml "^sources\\.$net\\s*="]
  set points [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line]
  set entries [regexp -all {\[\s*"} $line]
  if {$entries == 0 || $entries * 3 != [llength $points]} {
    error "sources.$net in $sources_file not understood: $entries points, [expr {[llength $points] / 3}] on M9"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set lines {}
  foreach {match x y} $points {
    lappend lines "$x,$y,1.6,$voltage"
  }
  dict set source_counts $net [llength $lines]
  set vsrc($net) $work/$net.vsrc
  set file [open $vsrc($net) w]
  puts $file [join $lines "\n"]
  close $file
}

# PERTURBATIONS
switch $perturbation {
  "" {}
  few_bumps {
    # Keep the first bump's five points on each net.
    foreach net {VDD VSS} {
      set lines [lrange [split [string trim [read_text $vsrc($net)]] "\n"] 0 4]
      set file [open $vsrc($net) w]
      puts $file [join $lines "\n"]
      close $file
      dict set source_counts $net [llength $lines]
    }
  }
  lost_partition {
    # One partition copy draws nothing, as if it were left off the grid.
    set_pdnsim_inst_power -inst [lindex $partitions 0] -power 0.0
  }
  default {
    error "unknown perturbation $perturbation"
  }
}
if {$perturbation ne ""} {
  puts "perturbed: $perturbation"
}

# STATIC DROP
# Each net is solved from its own feed points. The solver's total power must equal the
# report above plus the partitions, or some instance was left off the grid.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set expected_mw [expr {$total + [llength $partitions] * $partition_mw}]
set_debug_level PSM resistance 1
foreach net {VDD VSS} {
  set solve_start [clock seconds]
  tee -variable solve_log [list analyze_power_grid -net $net -vsrc $vsrc($net) \
    -voltage_file $work/$net.voltage -error_file $work/$net.errors]
  set_debug_level PSM resistance 0
  note solve.$net "[expr {[clock seconds] - $solve_start}] s" "[dict get $source_counts $net] feed points"

  if {![regexp {Total power\s*:\s*(\S+) W} $solve_log -> solved_power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $solve_log -> worst_drop]} {
    error "IR report of $net not understood"
  }
  set solved_mw [expr {$solved_power * 1e3}]
  verdict current.$net [expr {abs($solved_mw - $expected_mw) <= 0.01 * $expected_mw}] \
    [format "%.2f mW" $solved_mw] [format "%.2f mW expected, top and partitions" $expected_mw]

  # Worst terminal, and the worst pin of a partition copy.
  set worst_terminal ""
  set partition_worst ""
  set file [open [need_file $work/$net.voltage]]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      close $file
      error "voltage file of $net not understood: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst_terminal eq "" || $drop > $worst_terminal} {
      set worst_terminal $drop
      set worst_place "$instance at ($x, $y) $layer"
    }
    if {$instance in $partitions && ($partition_worst eq "" || $drop > $partition_worst)} {
      set partition_worst $drop
      set partition_place $instance
    }
  }
  close $file
  if {$worst_terminal eq "" || $partition_worst eq ""} {
    error "voltage file of $net holds no terminals or no partition"
  }
  note worst.$net [format "%.1f mV" [expr {$worst_terminal * 1e3}]] $worst_place

  set percent [expr {100.0 * $worst_drop / $supply}]
  verdict drop.$net [expr {$percent <= $top_limit}] [format "%.2f%% (%.1f mV)" $percent [expr {$worst_drop * 1e3}]] \
    "at most $top_limit% of $supply V"

  # A partition's cells see the top's drop at its pins and its own drop within.
  set rail [expr {100.0 * $partition_worst / $supply + $partition_drop}]
  verdict rail.$net [expr {$rail <= $rail_limit}] [format "%.2f%% at %s" $rail $partition_place] \
    "pins plus the partition's own $partition_drop%, at most $rail_limit%"
}

note runtime "[expr {[clock seconds] - $started}] s" "whole check"
if {$failures > 0} {
  puts "TOP DROP FAIL: mtr_top TT, $failures failed"
  exit 1
}
puts "TOP DROP PASS: mtr_top TT"
