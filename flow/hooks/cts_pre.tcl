# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M4 to M7 at about 20.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their gates are hung on the register tree after it is
# built, at the planned early arrival.
# Each gate is swapped for a strong LVT one first, since the RTL's ICGx2
# gave 150 ps of slew at the macro clock pin at the slow corner.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_clock [[$inst findITerm clk] getNet]
  foreach iterm [$macro_clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate swapMaster $gate_master
  set clock_in [$gate findITerm CLK]
  lappend ::sram_clock_gates [list [$gate getName] [[$clock_in getNet] getName] [$inst getName]]
  $clock_in disconnect
}
puts "cts_pre: [llength $::sram_clock_gates] SRAM clock gates taken off the tree"

# Split the register clock gates
# A gate that feeds hundreds of flops needs a subtree of its own, which the
# tree builder balances by clocking the gate far ahead of the registers, and
# its enable then loses that time. Each gate is cloned so that every copy
# drives one leaf cluster of nearby flops directly.
set leaf_size 24
set clone_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $sink]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $ordered $half end] $size]]
}

set split_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set clock_net [[$gate findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]] > 0} {
    continue
  }
  $gate swapMaster $clone_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $leaf_size]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_split_$index"
    set clone [odb::dbInst_create $block $clone_master $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $test_enable
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # Move the original gate to its own group
  set sum_x 0
  set sum_y 0
  foreach sink [lindex $groups 0] {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
puts "cts_pre: $split_gates clock gates split into $clones more copies"
