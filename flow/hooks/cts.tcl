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

# Mean clock arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the core tree
# Every trunk level, and then the leaves, is resized one or two steps at a time
# towards the median arrival of its level, while the inputs that a buffer
# drives or a leaf's sinks are more than balance_band off it. This evens out the loads
# of the branches and the slower clock gates against the buffers.
set ::balance_band 4.0

# Leaf sink slew cap at SS, in ps, with placement parasitics
# A leaf over the cap is made larger whatever its arrival, and one near it
# is never made smaller. The routed t1 reached 62.7 ps at TT (60 ps
# allowed), and its routed slews at TT ran about 0.86 of those at SS.
set ::leaf_slew_cap 50.0
set ::sizes(trunk) {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::sizes(buffer) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::sizes(gate) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# List the trunk by level, and the leaves with their sink pins
set ::trunk_levels {}
set ::leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clktrunk_* $name] || $name eq "clktrunk_root"} {
    continue
  }
  set level [llength [split $name _]]
  set children {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clksram_* [$leaf getName]]} {
      lappend children [get_pins [$leaf getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict lappend ::trunk_levels $level [list $inst $children]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set leaf [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clktrunk_* [$leaf getName]] || [string match clksram_* [$leaf getName]]} {
      continue
    }
    set kind [expr {[string match ICG* [[$leaf getMaster] getName]] ? "gate" : "buffer"}]
    set pins {}
    foreach sink [[[$leaf findITerm [expr {$kind eq "gate" ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
    lappend ::leaves [list $leaf $pins $kind]
  }
}

# Resize one group a step towards its median
proc balance_group {entries label} {
  estimate_parasitics -placement
  set means {}
  foreach entry $entries {
    lappend means [mean_arrival [lindex $entry 1]]
  }
  set median [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
  set moved 0
  set worst 0.0
  foreach entry $entries mean $means {
    lassign $entry inst pins kind
    if {$kind eq ""} {
      set kind trunk
    }
    set error [expr {$mean - $median}]
    set worst [expr {max($worst, abs($error))}]

    # Keep a leaf's sink slew under the cap before its arrival
    set slew 0.0
    if {$kind ne "trunk"} {
      foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew > $::leaf_slew_cap} {
      set error [expr {max($error, 2 * $::balance_band)}]
    } elseif {abs($error) <= $::balance_band} {
      continue
    } elseif {$error < 0 && $slew > 0.8 * $::leaf_slew_cap} {
      continue
    }
    set ladder $::sizes($kind)
    set step [lsearch $ladder [[$inst getMaster] getName]]
    set steps [expr {abs($error) > 3 * $::balance_band ? 2 : 1}]
    set next [expr {$error > 0 ? $step + $steps : $step - $steps}]
    set next [expr {min(max($next, 0), [llength $ladder] - 1)}]
    if {$step >= 0 && $next != $step} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
      incr moved
    }
  }
  puts "cts: balance $label, [llength $entries] cells, median [format %.1f $median] ps, worst [format %.1f $worst] ps off, $moved resized"
  return $moved
}

proc balance_tree {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    foreach level [lsort -integer [dict keys $::trunk_levels]] {
      incr moved [balance_group [dict get $::trunk_levels $level] "round $round trunk level [expr {$level - 1}]"]
    }
    incr moved [balance_group $::leaves "round $round leaves"]
    if {$moved == 0} {
      break
    }
  }
}
balance_tree 4

# Clock the compare stage's tag early
# The tag compare, the hit decision and the tag write entry run from slot
# 2's tag (u_access_pipe.miss_alloc_tag) into the tag lookup's pending
# entry, and held 64 of the 72 setup misses at sign-off on c3 (-25.3 ps at
# SS). These registers take only slot 1's tag, with 199 ps of setup to
# spare on c3, so each of their leaf buffers gets a twin on the input net
# of the trunk buffer above it, which clocks them one trunk buffer earlier. The hold repair
# below covers their inputs. Gated leaves are left alone.
set early_pins [get_pins -of_objects [get_cells u_access_pipe.miss_alloc_tag*] -filter "name == CLK"]
set early_before [mean_arrival $early_pins]
set early_leaves {}
foreach inst [$block getInsts] {
  if {![string match u_access_pipe.miss_alloc_tag* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$leaf eq "" || ![string match clkleaf_* [$leaf getName]]} {
    puts "cts: [$inst getName] is not on an ungated leaf, left on its clock"
    continue
  }
  dict lappend early_leaves [$leaf getName] $clock_pin
}
set early_count 0
dict for {leaf_name pins} $early_leaves {
  set leaf [$block findInst $leaf_name]
  set trunk [net_driver [[$leaf findITerm A] getNet]]
  set parent_net [[$trunk findITerm A] getNet]
  set name clkearly_$early_count
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$twin findITerm Y] connect $net
  [$twin findITerm A] connect $parent_net
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $pin disconnect
    $pin connect $net
  }
  $twin setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $twin setPlacementStatus PLACED
  incr early_count
}
estimate_parasitics -placement
puts "cts: $early_count early leaves for [llength $early_pins] compare tag registers, mean clock arrival [format %.1f $early_before] ps before, [format %.1f [mean_arrival $early_pins]] ps after"

# Split the far sinks off the tree builder's leaves
# A leaf of the tree builder can reach a sink far from its cluster: on c3
# the core clock controller's grant synchronizer, beside the clk pin, hung
# on a tck leaf 110 um away and saw 82.6 ps of clock slew at TT. The sinks
# over the leaf slew cap get a buffer at their centre.
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set far {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $::leaf_slew_cap} {
      lappend far $pin
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set x [expr {$x + $pin_x / 1000.0}]
      set y [expr {$y + $pin_y / 1000.0}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set name clksplit_$split_count
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $far \
    -location [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]] -buffer_name $name -net_name ${name}_clk
  set split_net [get_nets -of_objects [lindex $far 0]]
  [$block findNet [get_full_name $split_net]] setSigType CLOCK
  puts "cts: [llength $far] sinks of [$net getName] over [format %.0f $::leaf_slew_cap] ps moved to [get_full_name $split_net]"
  incr split_count
}
estimate_parasitics -placement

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

# Size the SRAM clock taps to the planned lead
# Each tap steps a size towards the target while its macro's clock is more
# than 3 ps off it; a larger tap gives more lead.
set sram_ladder $::sizes(buffer)
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set worst 0.0
  foreach entry $::sram_clock_gates {
    lassign $entry gate_name old_net macro_name
    set tap [net_driver [[[$block findInst $gate_name] findITerm CLK] getNet]]
    set error [expr {[get_property [get_pins $macro_name/clk] arrival_max_rise] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= 3.0} {
      continue
    }
    set step [lsearch $sram_ladder [[$tap getMaster] getName]]
    set next [expr {$error > 0 ? $step + 1 : $step - 1}]
    if {$step >= 0 && $next >= 0 && $next < [llength $sram_ladder]} {
      $tap swapMaster [[ord::get_db] findMaster [lindex $sram_ladder $next]]
      incr moved
    }
  }
  puts "cts: SRAM taps round $round, worst [format %.1f $worst] ps from the target, $moved resized"
  if {$moved == 0} {
    break
  }
}

# Report the clock arrivals
# Resizing leaves the placement parasitics stale, which repair refuses.
estimate_parasitics -placement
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
