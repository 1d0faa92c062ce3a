# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set ::chain_count 16

source $::env(LLC_FLOW_DIR)/hooks/clock_domain.tcl

# Return the net on a flop's output, creating one if it is unused
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Remove a constant driver left with nothing to drive
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_if_unread $input
    }
  }
}

# Collect the scan flops by domain
set flops(u_core_clock) {}
set flops(u_apb_clock) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![info exists domain_of_net($clock)]} {
    set domain_of_net($clock) [clock_domain $clock]
  }
  set domain $domain_of_net($clock)
  if {$domain eq ""} {
    error "stitch: [$inst getName] has no clock controller on its clock"
  }
  lappend flops($domain) $inst
}

# Order each domain along serpentine bands
# Bands run across the core 10 um high, alternating in direction, so that
# neighbours in a chain are neighbours on the die.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 10000}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set order [concat [serpentine $flops(u_core_clock)] [serpentine $flops(u_apb_clock)]]
set total [llength $order]
set domain_of {}
foreach inst $flops(u_core_clock) {
  dict set domain_of [$inst getName] u_core_clock
}
foreach inst $flops(u_apb_clock) {
  dict set domain_of [$inst getName] u_apb_clock
}
puts "stitch: [llength $flops(u_core_clock)] core and [llength $flops(u_apb_clock)] APB scan flops"

# Split into chains whose lengths differ by one at most
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [$block findNet scan_enable]
set lockups 0
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $::chain_count} {incr chain} {
  set length [expr {$total / $::chain_count + ($chain < $total % $::chain_count)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep synchronizer first stages off the chain end
  set last [lindex $members end]
  if {[string match *meta* [$last getName]]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  # Feed the first flop from scan_in
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }

  # Gate scan_in at the first flop
  # Outside shift the gate holds the first SI pin low, so that the test
  # port's budget forms no path into the functional clocks.
  set first [lindex $members 0]
  set gate [odb::dbInst_create $block $and_master "scan_in_gate_$chain"]
  lassign [$first getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm B] connect $scan_enable

  # Buffer scan_in at its pin
  # The flow buffers its ports before stitching, so the chain ports get a
  # buffer of the same kind here.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  lassign [$in_port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $buffered
  [$gate findITerm A] connect $buffered
  set feed [odb::dbNet_create $block "scan_in_gate_${chain}_y"]
  [$gate findITerm Y] connect $feed

  set previous ""
  foreach flop $members {
    set domain [dict get $domain_of [$flop getName]]

    # Hold the bit for half a cycle where the chain changes domain
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $feed
      puts $report "chain $chain lockup [$latch getName] after [$previous getName]"
      incr lockups
    }

    set si [$flop findITerm SI]
    $si disconnect
    $si connect $feed
    set feed [output_net $block $flop]
    set previous $flop
  }

  # Drive scan_out from the last flop through a gate at the port
  # The last flop's output can also have functional loads, so the gate goes
  # between the port and that net, and only the port is held low outside
  # shift. The net is renamed to mark the chain end in the netlists.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  drop_if_unread $tie_net
  $feed rename "scan_out_${chain}_ungated"
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  lassign [$out_port getFirstPinLocation] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $feed
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gated

  # Buffer scan_out at its pin
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $buffered
  $out_port connect $buffered
  puts $report "chain $chain length $length first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report
puts "stitch: $total flops in $::chain_count chains, $lockups lockup latches"
puts "stitch: scan_in and scan_out of every chain gated by the scan enable"

source $::env(LLC_FLOW_DIR)/hooks/scan_enable.tcl
