# Clock tree completion and port budgets

source $::env(LLC_FLOW_DIR)/hooks/clock_domain.tcl

set block [ord::get_db_block]
set sram_lead 35.0
set search_radius 60.0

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

# List the register tree's buffers with their arrivals
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[clock_domain [$output getNet]] ne "u_core_clock"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lassign [$inst getLocation] x y
  lappend taps [list $inst $arrival $x $y]
}
puts "cts: [llength $taps] core tree buffers"

# Pick the tap that brings a macro closest to the target
proc pick_tap {taps gate gate_delay target radius} {
  lassign [$gate getLocation] gx gy
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap inst arrival x y
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]
    if {$distance > $radius} {
      continue
    }
    set score [expr {abs($arrival + $gate_delay - $target) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $tap
    }
  }
  return $best
}

# Hang each SRAM clock gate on the register tree
foreach entry $::sram_clock_gates {
  lassign $entry gate_name old_net macro_name
  set gate [$block findInst $gate_name]
  set clock_in [$gate findITerm CLK]
  set gate_delay 30.0
  set radius $search_radius
  for {set round 0} {$round < 3} {incr round} {
    set tap [pick_tap $taps $gate $gate_delay $target $radius]
    if {$tap eq ""} {
      set radius [expr {$radius * 2}]
      continue
    }
    lassign $tap inst tap_arrival
    if {[$clock_in getNet] ne "NULL"} {
      $clock_in disconnect
    }
    $clock_in connect [[$inst findITerm Y] getNet]
    estimate_parasitics -placement
    set arrival [get_property [get_pins $macro_name/clk] arrival_max_rise]
    set gate_delay [expr {$arrival - $tap_arrival}]
    if {abs($arrival - $target) < 5.0} {
      break
    }
  }
  if {[$clock_in getNet] eq "NULL"} {
    error "cts: no register tree buffer near $gate_name"
  }
  puts "cts: $macro_name on [[$clock_in getNet] getName], arrival [format %.1f $arrival] ps, [format %.1f [expr {$mean_arrival - $arrival}]] ps early"
}

# Repair timing against the port budgets
repair_timing_helper

detailed_placement
check_placement -verbose
