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
