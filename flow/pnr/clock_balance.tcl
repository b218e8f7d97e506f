# BRANCH BALANCE
# The tree builder balances its branches by buffer levels and by its own delay model. On
# the fifth pass, read with the fitted wire values, the means of the top's leaf nets spread
# over about 230 ps, and the clock gates' branches set most of that spread, early or late
# by where they stood (runs/route_fifth.rst). Here every leaf net of the register tree is
# measured, and a leaf whose registers come earlier than the level's latency target by more
# than the tolerance gets delay buffers ahead of its driver. Leaves later than the target are
# left as they are, and the delay section after the tree brings the mean to the target.
set balance_tolerance 25.0

# THE TOP'S TARGET
# On the seventh pass the routed trunk reached the partition pins at about 340 ps, not the
# 240 ps estimated, so the partitions' registers sat at 552 to 602 ps in flat timing at SS,
# and the top's own registers came out 40 ps later than their estimate (mean 598.4 ps
# against 559.4 ps). The top's registers were then clocked after the partitions', and in
# shift mode the forwarded-clock pins, timed from the top's mean arrival, missed output hold
# by 25.5 ps at FF (runs/route_seventh.rst). The top's target is 35 ps below the common
# figure that the tree's settings give both levels, so that its routed mean meets the
# partitions' instead.
dict set clock_latency_targets mtr_top [expr {[dict get $clock_latency_targets mtr_top] - 35}]
set balance_master [clock_master BUFx4]

source [file join [file dirname [info script]] clock_leaves.tcl]

# CLOCK PIN SLEW
# Sign-off holds every register's and clock gate's clock pin to 60 ps at TT. On the fifth
# pass 141 of them were over, up to 145 ps, and the sixth pass's routed tree, read at TT,
# had 203 over 55 ps: drivers of the clock gates' own trees (BUFx8 and BUFx12f) over a few
# registers or gates spread 50 um and more apart, whose wire sets the slew (runs/route_sixth.rst).
# Each net with a clock pin over the aim at the slow corner gets its loads split in two
# along its longer side, each half behind a new buffer at its centre, before the balance
# measures the leaves and again after it. The aim at SS, 60 ps, is about 48 ps at TT.
set slew_aim 60.0
set slew_split_count 0
proc clock_slew_split {label} {
  global block slew_aim slew_split_count balance_roots
  estimate_parasitics -placement
  set balance_roots [dict create]
  set over [dict create]
  set pins 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [balance_root $net] ne "core"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew > $slew_aim} {
      dict set over [$net getName] 1
      incr pins
      set worst [expr {max($worst, $slew)}]
    }
  }
  set split 0
  foreach name [dict keys $over] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set buffer [odb::dbInst_create $block [clock_master BUFx8] core_clk_slew_$slew_split_count]
      set output [odb::dbNet_create $block core_clk_slew_net_$slew_split_count]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr slew_split_count
    }
    incr split
  }
  puts [format "clock pin slew %s: %d pins over %.0f ps at SS on %d nets (worst %.1f ps), %d nets split" \
    $label $pins $slew_aim [dict size $over] $worst $split]
}

# BUILDER'S ROOT CHAIN
# The builder matches the register tree to its latest clock gate branch with a chain of delay
# buffers ahead of the tree's root buffer. On the twelfth pass one gate over the merge array's
# 128-bit snapshot register, spread across 281 um, set a chain of 18 buffers, and every leaf
# came out later than the target (means 512 to 682 ps, core_clk mean 611.8 ps). Buffers come
# off the chain while the mean is over the target. That gate's registers then clock late, so
# paths into them gain and the hold repair sees the rest.
set chain_removed 0
set tree_root [$block findInst clkbuf_regs_0_core_clk]
set chain_ceiling [expr {[dict get $clock_latency_targets $level] + $balance_tolerance / 2}]
set latency [mean_clock_arrival core_clk SS]
while {$tree_root ne "NULL" && $latency > $chain_ceiling} {
  set chain_net [[$tree_root findITerm A] getNet]
  set chain_buffer [[$chain_net getFirstOutput] getInst]
  if {![string match delaybuf_* [$chain_buffer getName]]} break
  set upstream [[$chain_buffer findITerm A] getNet]
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $chain_buffer
  odb::dbNet_destroy $chain_net
  incr chain_removed
  estimate_parasitics -placement
  set latency [mean_clock_arrival core_clk SS]
}
puts [format "builder's root chain: %d delay buffers removed, core_clk mean register latency %.1f ps" $chain_removed $latency]

clock_slew_split "after the tree"
estimate_parasitics -placement
set leaves [balance_leaves]
balance_report $leaves "after the tree"
set target [expr {[dict get $clock_latency_targets $level] - $balance_tolerance / 2}]
set step 20.0
set added [dict create]
set skipped 0
for {set round 1} {$round <= 5} {incr round} {
  set planned 0
  foreach leaf $leaves {
    lassign $leaf name registers mean
    set need [expr {$target - $mean}]
    if {$need <= $balance_tolerance} continue
    set count [expr {max(1, int(0.8 * $need / $step))}]
    if {[balance_allowed $name]} {
      balance_delay $name $count
    } else {
      set name [balance_split $name $count]
      incr skipped
    }
    dict incr added $name $count
    incr planned $count
  }
  if {$planned == 0} break
  estimate_parasitics -placement
  set before [dict create]
  foreach leaf $leaves {
    dict set before [lindex $leaf 0] [lindex $leaf 2]
  }
  set leaves [balance_leaves]
  # Each round reads the delay of one buffer from the leaves it moved.
  set gain 0.0
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf name registers mean
    if {[dict exists $added $name] && [dict exists $before $name]} {
      set gain [expr {$gain + $mean - [dict get $before $name]}]
    }
  }
  if {$gain > 0} {
    set step [expr {max(5.0, $gain / $planned)}]
  }
  balance_report $leaves [format "round %d, %d buffers, %.1f ps a buffer" $round $planned $step]
}
puts [format "branch balance: %d buffers on %d leaves, target %.1f ps, %d of them split from a driver that also drives buffers" \
  $balance_count [dict size $added] $target $skipped]
clock_slew_split "after the balance"
clock_slew_split "after the second split"
