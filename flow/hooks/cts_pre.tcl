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

# Gate the scan ports with the scan enable
# Outside shift, scan_in then reaches no SI pin and scan_out is held low, so
# the test ports form no path into or out of the functional clocks.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [$block findNet scan_enable]

proc single_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc gate_with_enable {block master enable name iterm_to_feed} {
  set source [$iterm_to_feed getNet]
  set gate [odb::dbInst_create $block $master $name]
  lassign [[$iterm_to_feed getInst] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "${name}_y"]
  $iterm_to_feed disconnect
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated
  $iterm_to_feed connect $gated
}

for {set chain 0} {$chain < 16} {incr chain} {
  # Follow the input buffers to the chain's first SI pin
  set load [single_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$load ne "NULL" && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] ne "SI"} {
    set load [single_load [[[$load getInst] findITerm Y] getNet]]
  }
  if {$load eq "NULL"} {
    error "cts_pre: scan_in\[$chain\] reaches no SI pin"
  }
  gate_with_enable $block $and_master $scan_enable "scan_in_gate_$chain" $load

  # Gate scan_out at the port
  # A buffer ahead of the port can also feed functional loads of the last
  # flop, so the gate goes between the port and its net. The net loses the
  # port's name, which the netlist would otherwise read as the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  lassign [$port getFirstPinLocation] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  $port disconnect
  $out_net rename "scan_out_${chain}_ungated"
  [$gate findITerm A] connect $out_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  $port connect $gated
}
puts "cts_pre: scan ports gated by the scan enable"

# Buffer the scan enable
# Every mode holds scan_enable constant, so the resizer leaves it as one net
# of about 13,000 pins. It gets a tree of buffers here, each driving one
# cluster of nearby pins.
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

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set buffers 0
set group_size 24
while {[llength $loads] > $group_size} {
  set next {}
  set index 0
  foreach group [split_sinks $loads $group_size] {
    set name "scan_enable_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend next [$buffer findITerm A]
    incr index
    incr buffers
  }
  set loads $next
  set group_size 16
  incr level
}
puts "cts_pre: scan enable buffered by $buffers buffers in $level levels"
