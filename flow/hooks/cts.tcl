# Clock tree completion and port budgets

set block [ord::get_db_block]
set sram_lead 35.0

# Read the constraints with the tree built
# The port delays then count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_SDC)
estimate_parasitics -placement

# Find the driver of a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tell whether an instance hangs on the core tree through buffers only
proc on_core_tree {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match u_core_clock.* [$inst getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

# Mean clock arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Pick the tap that brings a gate's loads closest to a target
# The gate and its wire are taken to add a fixed delay, plus 0.5 ps/um of
# wire from the tap.
proc pick_tap {taps tap_arrivals gate gate_delay target tried} {
  lassign [$gate getLocation] gx gy
  set best ""
  set best_error 1e9
  foreach tap $taps arrival $tap_arrivals {
    if {$tap in $tried} {
      continue
    }
    lassign [$tap getLocation] x y
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]
    if {$distance > 80.0} {
      continue
    }
    set error [expr {abs($arrival + $gate_delay + 0.5 * $distance - $target) + 0.1 * $distance}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $tap $arrival $distance]
    }
  }
  return $best
}

# List the ungated core tree buffers with their arrivals
proc core_taps {} {
  set taps {}
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] && [on_core_tree $inst]} {
      lappend taps $inst
      lappend arrivals [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
  }
  return [list $taps $arrivals]
}

# Hang gates on the register tree
# Each item is a gate, the clock pins it feeds and their target arrival. All
# gates move together in each round, since every timing update of the clock
# network takes tens of seconds. Each round corrects a gate's delay by what
# the last one measured, a gate still off its target tries a tap it has not
# tried yet, and the best tap any round measured is kept.
proc hang_gates {items initial_delay rounds label} {
  lassign [core_taps] taps tap_arrivals
  set delays {}
  set kept {}
  set tried {}
  foreach item $items {
    lappend delays $initial_delay
    lappend kept [list "" 1e9]
    lappend tried {}
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set picks {}
    foreach item $items delay $delays best $kept gate_tried $tried {
      lassign $item gate pins target
      if {[lindex $best 1] < 5.0} {
        set pick [list [lindex $best 0] 0.0 0.0]
      } else {
        set pick [pick_tap $taps $tap_arrivals $gate $delay $target $gate_tried]
        if {$pick eq ""} {
          error "cts: no register tree buffer near [$gate getName]"
        }
      }
      set clock_in [$gate findITerm CLK]
      if {[$clock_in getNet] ne "NULL"} {
        $clock_in disconnect
      }
      $clock_in connect [[[lindex $pick 0] findITerm Y] getNet]
      lappend picks $pick
    }
    estimate_parasitics -placement
    set new_delays {}
    set new_kept {}
    set new_tried {}
    set worst 0.0
    foreach item $items pick $picks best $kept delay $delays gate_tried $tried {
      lassign $item gate pins target
      lassign $pick tap tap_arrival distance
      set arrival [mean_arrival $pins]
      set error [expr {abs($arrival - $target)}]
      set worst [expr {max($worst, $error)}]
      if {[lindex $best 1] < 5.0} {
        lappend new_delays $delay
        lappend new_kept $best
        lappend new_tried $gate_tried
        continue
      }
      lappend new_delays [expr {$arrival - $tap_arrival - 0.5 * $distance}]
      lappend new_kept [expr {$error < [lindex $best 1] ? [list $tap $error] : $best}]
      lappend new_tried [concat $gate_tried [list $tap]]
    }
    set delays $new_delays
    set kept $new_kept
    set tried $new_tried
    puts "cts: $label round $round, worst [format %.1f $worst] ps from the target"
    if {$round == 0} {
      remove_idle_buffers
      lassign [core_taps] taps tap_arrivals
    }
  }
  foreach item $items best $kept {
    set clock_in [[lindex $item 0] findITerm CLK]
    $clock_in disconnect
    $clock_in connect [[[lindex $best 0] findITerm Y] getNet]
  }
  estimate_parasitics -placement
}

# Remove tree buffers left without loads
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  puts "cts: $removed idle tree buffers removed"
}

# Setup and hold TNS, in ps, and their sum with setup counted twice
# Setup misses need sizing that repair cannot always find, while hold misses
# take only buffers.
proc slack_total {} {
  estimate_parasitics -placement
  set setup [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  return [list [expr {2.0 * $setup + $hold}] $setup $hold]
}

# Move buffers of the register tree's root chain onto the gate tree
# The tree builder delays the ungated registers behind a chain of buffers
# at the root, while the registers behind clock gates come out about 90 ps
# earlier on average, which costs hold buffers and setup alike. Each step
# moves the chain's last buffer in front of the gate tree's root, shifting
# the two groups towards each other, and the count with the least weighted
# TNS is kept.
set root_net [$block findNet core_clk]
set gate_root [$block findInst clkbuf_0_core_clk]
set register_root [$block findInst clkbuf_regs_1_clk]
set chain {}
if {$root_net ne "NULL" && $gate_root ne "NULL" && $register_root ne "NULL"} {
  set inst $register_root
  while {[[[$inst findITerm A] getNet] getName] ne "core_clk"} {
    set inst [net_driver [[$inst findITerm A] getNet]]
    if {$inst eq "" || ![string match delaybuf* [$inst getName]]} {
      set chain {}
      break
    }
    set chain [linsert $chain 0 $inst]
  }
}
set moved {}
set best [slack_total]
puts "cts: register root chain of [llength $chain] buffers, setup TNS [format %.0f [lindex $best 1]] ps, hold TNS [format %.0f [lindex $best 2]] ps"
foreach buffer [lreverse $chain] {
  set buffer_in [[$buffer findITerm A] getNet]
  set buffer_out [[$buffer findITerm Y] getNet]
  set head [expr {[llength $moved] ? [lindex $moved 0] : $gate_root}]
  [$register_root findITerm A] disconnect
  [$register_root findITerm A] connect $buffer_in
  [$head findITerm A] disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $root_net
  [$head findITerm A] connect $buffer_out
  set result [slack_total]
  puts "cts: [expr {[llength $moved] + 1}] buffers moved, setup TNS [format %.0f [lindex $result 1]] ps, hold TNS [format %.0f [lindex $result 2]] ps"
  if {[lindex $result 0] <= [lindex $best 0]} {
    # Undo the last move
    [$head findITerm A] disconnect
    [$head findITerm A] connect $root_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $buffer_in
    [$register_root findITerm A] disconnect
    [$register_root findITerm A] connect $buffer_out
    break
  }
  set best $result
  set moved [linsert $moved 0 $buffer]
}
estimate_parasitics -placement
puts "cts: [llength $moved] register root buffers moved onto the gate tree"

# Find the mean register arrival of the core clock
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set mean_arrival [mean_arrival $registers]
set target [expr {$mean_arrival - $sram_lead}]
puts "cts: [llength $registers] core registers, mean clock arrival [format %.1f $mean_arrival] ps, SRAM target [format %.1f $target] ps"

# Hang the SRAM clock gates
set items {}
foreach entry $::sram_clock_gates {
  lassign $entry gate_name old_net macro_name
  lappend items [list [$block findInst $gate_name] [list [get_pins $macro_name/clk]] $target]
}
hang_gates $items 45.0 6 "SRAM gates"

# Report the clock arrivals
foreach entry $::sram_clock_gates {
  lassign $entry gate_name old_net macro_name
  set macro_pin [get_pins $macro_name/clk]
  set arrival [get_property $macro_pin arrival_max_rise]
  set net [[[$block findInst $gate_name] findITerm CLK] getNet]
  puts "cts: $macro_name on [$net getName], arrival [format %.1f $arrival] ps, [format %.1f [expr {$mean_arrival - $arrival}]] ps early, slew [format %.1f [get_property $macro_pin slew_max]] ps"
}
set low 1e9
set high 0.0
foreach pin $registers {
  set arrival [get_property $pin arrival_max_rise]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
puts "cts: core register arrivals [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f [mean_arrival $registers]] ps"

# Keep the built tree and list the setup violators before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_checks -path_delay max -group_path_count 2000 -format end > $::env(REPORTS_DIR)/cts_violators.txt

# Repair the test nets
# The case analysis on test_mode and scan_en makes their nets constant, and
# the resizer leaves constant nets alone, so the root mux selects, the clock
# controllers' resets and the scan enable tree reached 947 ps of slew on s3.
# The case analysis is lifted for this one repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Repair timing against the port budgets
# Paths that ideal clocks hid miss by up to 220 ps here, which sizing cannot
# recover, so setup repair works on the worst quarter of the endpoints and
# stops after 100 moves.
set ::env(TNS_END_PERCENT) 25
repair_timing_helper -setup -max_iterations 100

# Repair hold with the hold buffers allowed
# About 5,000 scan-in pins miss hold by up to 120 ps at the fast corner, and
# repair with the plain buffers alone was still running after half an hour
# on s5.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
