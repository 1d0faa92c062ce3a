# Hold cell trim before detailed routing

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "route_pre: before the trim, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Step the hold delay cells down on setup misses
# The delay cells are about 2.5 times slower at SS than at FF, and the hold
# repair after global routing left some far past what hold needs: on c4 an
# HB4xp67 on req_data[87] gave 140 ps at SS and 56 ps at FF, which left
# setup at -27.1 ps and hold at +63.0 ps at FF. Each delay cell on a setup
# miss steps down the ladder while the hold through it keeps the margin at
# both corners. The smaller cell keeps its place, and the global routes cover
# its pins.
set trim_ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set trim_margin $::env(LLC_GRT_HOLD_MARGIN)
set trimmed 0
set steps 0
foreach inst [[ord::get_db_block] getInsts] {
  set step [lsearch $trim_ladder [[$inst getMaster] getName]]
  if {$step < 0} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_max] >= 0} {
    continue
  }
  set start $step
  while {$step > 0} {
    set before [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [lindex $trim_ladder [expr {$step - 1}]]]
    if {[get_property $pin slack_min] < $trim_margin} {
      $inst swapMaster [[ord::get_db] findMaster $before]
      break
    }
    incr step -1
    incr steps
    if {[get_property $pin slack_max] >= 0} {
      break
    }
  }
  if {$step < $start} {
    incr trimmed
  }
}
puts "route_pre: $trimmed delay cells stepped down, $steps steps"
puts "route_pre: after the trim, setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
