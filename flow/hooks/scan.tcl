# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]

# Find the net on an instance pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Flops and gates clocked straight from a clock port stay off the chains.
# These are the clock controllers, which must keep their own clock in shift.
proc on_raw_clock {inst} {
  set net [pin_net $inst CLK]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

# Build the scan enable
# scan_en acts only while test_mode is high.
set vt [lindex [split $::env(PRIMARY_VT) V] 0]
set and_master [$db findMaster AND2x2_ASAP7_75t_$vt]
set enable_gate [odb::dbInst_create $block $and_master scan_enable_and]
set scan_enable [odb::dbNet_create $block scan_enable]
[$enable_gate findITerm A] connect [[$block findBTerm test_mode] getNet]
[$enable_gate findITerm B] connect [[$block findBTerm scan_en] getNet]
[$enable_gate findITerm Y] connect $scan_enable

# Swap plain flops for scan flops
# scan_replace fails on this platform, so each DFFHQN is rebuilt as an SDFH
# of the same drive and flavour. SI takes the flop's own D until the chains
# are stitched, which leaves the function unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  if {[on_raw_clock $inst]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set clock [pin_net $inst CLK]
  set data [pin_net $inst D]
  set output [pin_net $inst QN]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $kept on raw clocks kept"

# Open the clock gates in shift
# Synthesis ties SE low. Gates of the SRAM wrappers and clock controllers
# are other cells and keep their tie.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [on_raw_clock $inst]} {
    continue
  }
  set iterm [$inst findITerm SE]
  $iterm disconnect
  $iterm connect $scan_enable
  incr opened
}
puts "scan: $opened clock gates take the scan enable"
