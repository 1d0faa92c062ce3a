# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M4 to M7 at about 20.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. Their gates are hung on the core tree at the planned
# early arrival instead.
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

# Build the core clock distribution
# The tree is built by flow/clock_tree.py: the clock controller against the
# clk pin, leaf drivers at the centre of each sink cluster, with every clock
# gate cloned per cluster, and a trunk balanced by halving the leaves. The
# tree builder then builds only the small trees of the other roots.
set tree_odb $::env(OBJECTS_DIR)/clock_tree_input.odb
set tree_tcl $::env(OBJECTS_DIR)/clock_tree.tcl
set early_list $::env(OBJECTS_DIR)/clock_tree_early.txt
set early [open $early_list w]
foreach entry $::sram_clock_gates {
  puts $early [lindex $entry 0]
}
close $early
write_db $tree_odb
exec openroad -python -exit $::env(LLC_FLOW_DIR)/clock_tree.py --odb $tree_odb --out $tree_tcl \
  --early $early_list >@ stdout 2>@ stderr
source $tree_tcl

# List the other roots and the nets behind their clock gates
# A gated net that is not listed gets no tree: on run t1 the 24 registers
# behind the APB register clock gate saw up to 517 ps of clock slew. The
# clock controllers' own gates drive only their muxes.
set clock_nets {clk pclk apb_clk tck}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_*_clock.* [$inst getName]]} {
    continue
  }
  set clock_in [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock_in ne "NULL" && $gated ne "NULL" && [$clock_in getName] in {clk pclk apb_clk tck}} {
    lappend clock_nets [$gated getName]
  }
}
puts "cts_pre: the tree builder builds [join $clock_nets {, }]"
set ::env(CTS_ARGS) [list -clk_nets $clock_nets -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
