# Clock tree completion and port budgets

set block [ord::get_db_block]
set sram_lead 35.0

# Read the constraints with the tree built
# The port delays then count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_SDC)
estimate_parasitics -placement

# Find the mean register arrival of the core clock
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]
set target [expr {$mean_arrival - $sram_lead}]
puts "cts: $count core registers, mean clock arrival [format %.1f $mean_arrival] ps, SRAM target [format %.1f $target] ps"

# Find the ungated core tree buffers
# A tap must be reached from the core clock controller through buffers
# only, so that no other enable gates the macro clock.
proc ungated_core_tap {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match u_core_clock.* [$driver getName]]} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [ungated_core_tap $inst]} {
    lappend taps $inst
  }
}
puts "cts: [llength $taps] ungated core tree buffers"

# Read the arrival at every tap
set tap_arrivals {}
foreach tap $taps {
  lappend tap_arrivals [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
}

# Pick the tap that brings a macro closest to the target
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

# Hang the SRAM clock gates on the register tree
# All gates move together in each round, since every timing update of the
# clock network takes tens of seconds. Each round corrects a gate's delay
# by what the last one measured, and a gate still off the target tries a
# tap it has not tried yet.
set gate_delays {}
set kept {}
set tried {}
foreach entry $::sram_clock_gates {
  lappend gate_delays 45.0
  lappend kept [list "" 1e9]
  lappend tried {}
}
for {set round 0} {$round < 6} {incr round} {
  set picks {}
  foreach entry $::sram_clock_gates gate_delay $gate_delays gate_tried $tried best $kept {
    set gate [$block findInst [lindex $entry 0]]
    if {[lindex $best 1] < 5.0} {
      set pick [list [lindex $best 0] 0.0 0.0]
      lappend picks $pick
      set clock_in [$gate findITerm CLK]
      $clock_in disconnect
      $clock_in connect [[[lindex $pick 0] findITerm Y] getNet]
      continue
    }
    set pick [pick_tap $taps $tap_arrivals $gate $gate_delay $target $gate_tried]
    if {$pick eq ""} {
      error "cts: no register tree buffer near [lindex $entry 0]"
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
  foreach entry $::sram_clock_gates pick $picks best $kept gate_delay $gate_delays gate_tried $tried {
    lassign $pick tap tap_arrival distance
    set arrival [get_property [get_pins [lindex $entry 2]/clk] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    set worst [expr {max($worst, $error)}]
    if {[lindex $best 1] < 5.0} {
      lappend new_delays $gate_delay
      lappend new_kept $best
      lappend new_tried $gate_tried
      continue
    }
    lappend new_delays [expr {$arrival - $tap_arrival - 0.5 * $distance}]
    lappend new_kept [expr {$error < [lindex $best 1] ? [list $tap $error] : $best}]
    lappend new_tried [concat $gate_tried [list $tap]]
  }
  set gate_delays $new_delays
  set kept $new_kept
  set tried $new_tried
  puts "cts: round $round, worst SRAM clock [format %.1f $worst] ps from the target"
}

# Keep the best tap that any round measured
foreach entry $::sram_clock_gates best $kept {
  set clock_in [[$block findInst [lindex $entry 0]] findITerm CLK]
  $clock_in disconnect
  $clock_in connect [[[lindex $best 0] findITerm Y] getNet]
}
estimate_parasitics -placement

# Report the macro clock arrivals
foreach entry $::sram_clock_gates {
  lassign $entry gate_name old_net macro_name
  set macro_pin [get_pins $macro_name/clk]
  set arrival [get_property $macro_pin arrival_max_rise]
  set net [[[[ord::get_db_block] findInst $gate_name] findITerm CLK] getNet]
  puts "cts: $macro_name on [$net getName], arrival [format %.1f $arrival] ps, [format %.1f [expr {$mean_arrival - $arrival}]] ps early, slew [format %.1f [get_property $macro_pin slew_max]] ps"
}

# Repair timing against the port budgets
repair_timing_helper

detailed_placement
check_placement -verbose
