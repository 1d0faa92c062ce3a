# Port ECO session on the routed database, after the threshold voltage swaps
#
# Run r2's sign-off (variant vt) failed on three things that the earlier
# sessions do not mend, all at the ports:
# - electrical, port_buffers: scan_en met its loads with no buffer, since the
#   flow's port buffering skips an input under case analysis;
# - clocks, port_skew: 334 of the 1,979 clk port registers were clocked more
#   than 5% of the period (46.85 ps) after the mean register arrival, up to
#   66.2 ps at SS. They are the write-back and fill data registers
#   (u_wb_unit.hold_beat, u_miss_unit.fill_beat) and a few ungated leaves,
#   all below the trunk buffer clktrunk_1_0_1, whose routed net reaches its
#   children 330 to 359 ps after the edge, against about 300 elsewhere;
# - slack, scan shift hold of input ports: rsp_ready into
#   u_rsp_port.credits[0,2,3] (-10.9 ps at FF) and req_data[112] into
#   u_req_port.capture_data[112]. The credit registers sit on the same late
#   branch; their functional setup from rsp_ready (+26.7 ps at SS) is too
#   small for a delay cell, whose delay at SS is about twice that at FF.
#
# Two sessions, as in flow/eco.tcl, since the sign-off SDC library keeps one
# set of port delays a session:
# - LLC_ECO_MODE=scan_shift reads the scan shift constraints and writes the
#   hold needs of the paths from input ports under LLC_ECO_PORT_SHIFT_MARGIN
#   at either corner (LLC_ECO_NEEDS). It edits nothing.
# - LLC_ECO_MODE=func makes the edits in functional mode:
#   1. an input buffer for scan_en beside its port;
#   2. clock cells above the late port registers one flavour faster (same
#      layout), lowest level first, where setup into and hold from the
#      registers that they clock keep their guards;
#   3. for each scan shift need: the clock pin of its register moved to a
#      nearby ungated leaf that clocks it earlier by the need, or a delay
#      cell at its data pin, whichever keeps the functional setup guard;
#   then legalizes the new cells, routes the touched nets again, places
#   the filler cells and writes LLC_ECO_OUT.
#
# Environment: LLC_ECO_MODE, LLC_ECO_IN, LLC_ECO_OUT (file names in
# RESULTS_DIR), LLC_ECO_SPEF (the extraction of LLC_ECO_IN), LLC_ECO_NEEDS;
# in ps: LLC_ECO_PORT_SKEW_TARGET (the largest distance from the mean that
# step 2 leaves), LLC_ECO_PORT_SETUP_GUARD and LLC_ECO_PORT_HOLD_GUARD (the
# functional setup at SS and hold at FF that an edit must keep),
# LLC_ECO_PORT_SHIFT_MARGIN (the scan shift hold that step 3 works to);
# LLC_ECO_PORT_LEAF_REACH (um, how far a moved clock pin may go).

set mode $::env(LLC_ECO_MODE)
set started [clock seconds]
proc eco_log {text} {
  puts "eco: ports: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(LLC_FLOW_DIR)/eco_liberty.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
}
# Changed nets are estimated from their Steiner trees, as in flow/eco.tcl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

proc eco_report {label} {
  set text ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f," $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  eco_log "$label:$text [sta::max_slew_violation_count] slew misses"
}

# The database keeps the brackets of bus bits escaped
proc eco_db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_pin_inst {name} {
  return [eco_db_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# Slack in ps of the worst path of a find_timing_paths query, or 1e9
# The slack is read before any other query, which frees the path objects.
proc eco_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Latest rising clk arrival at a pin at one corner, in ps
proc eco_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -digits 3 -scene $corner $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r \S+:(\S+) f} $line -> clock late] && $late ne "---"} {
      return $late
    }
  }
  error "eco: ports: no rising clock arrival at [get_full_name $pin]"
}

set port_clock clk
set shift_margin $::env(LLC_ECO_PORT_SHIFT_MARGIN)

# ---------------------------------------------------------------------------
# Scan shift session: hold needs of the input port paths
# ---------------------------------------------------------------------------
if {$mode eq "scan_shift"} {
  set out [open $::env(RESULTS_DIR)/$::env(LLC_ECO_NEEDS) w]
  puts $out "# corner slack_ps startpoint endpoint: scan shift hold from input ports under $shift_margin ps, generated by flow/eco_ports.tcl"
  set count 0
  foreach corner $::env(CORNERS) {
    # A -from list of every input makes the search very slow: every path
    # under the margin is read, and those from a port kept
    foreach path [find_timing_paths -path_delay min -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max $shift_margin] {
      if {![get_property [get_property $path startpoint] is_port]} {
        continue
      }
      puts $out [format "%s %.2f %s %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr count
    }
  }
  close $out
  eco_log "$count scan shift hold needs of input port paths written to $::env(LLC_ECO_NEEDS)"
  exit
}

# ---------------------------------------------------------------------------
# Functional session
# ---------------------------------------------------------------------------
set setup_guard $::env(LLC_ECO_PORT_SETUP_GUARD)
set hold_guard $::env(LLC_ECO_PORT_HOLD_GUARD)
set skew_target $::env(LLC_ECO_PORT_SKEW_TARGET)
eco_report "before"

proc eco_estimate {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Cells and connections as they stand, to find what the edits touch
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc eco_connections {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental
set before [eco_snapshot]
set connections [eco_connections]

# 1. Input buffer of scan_en
# The flow's port buffering (global placement) skips an input held by case
# analysis, and the functional constraints hold scan_en at 0, so the port
# met the scan enable gate, the shift gate enables and the capture clock
# controller's scan_en_held flop with no buffer between. A buffer beside the
# port takes every load; detailed placement legalizes it.
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
set scan_en_loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_en_loads $iterm
  }
}
if {[llength $scan_en_loads] == 1 && [[[lindex $scan_en_loads 0] getInst] getName] eq "scan_en_input_buffer"} {
  eco_log "scan_en: buffered already"
} elseif {[llength $scan_en_loads] == 0} {
  error "eco: ports: scan_en has no loads"
} else {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_en_input_buffer]
  set buffered [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $scan_en_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $scan_en_net
  [$buffer findITerm Y] connect $buffered
  set port_box [$scan_en_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  eco_estimate [list $scan_en_net $buffered]
  eco_log "scan_en: buffered by scan_en_input_buffer, [llength $scan_en_loads] loads"
}

# 2. Clock arrival of the clk port registers
# A port register counts when its data pin is reached from an input, or its
# output reaches an output, through combinational arcs that case analysis
# leaves enabled, as in the project's clock report (scripts/clock_report.tcl);
# clock ports and the resets, whose releases enter through synchronizers,
# are left out.
set left_out {rst_n presetn trst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_out [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $left_out} {
    lappend inputs $port
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks $port_clock]] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port] || [get_property $pin slack_max] >= 1e29} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name 1
  }
}
set port_registers [dict keys $port_registers]
eco_log "[llength $port_registers] $port_clock port registers"

# Mean arrival over every register of the clock at SS, and the port
# registers' distance from it
proc eco_port_spread {} {
  set total 0.0
  dict for {name pin} $::clock_pins {
    set total [expr {$total + [eco_arrival $pin slow]}]
  }
  set mean [expr {$total / [dict size $::clock_pins]}]
  set late {}
  set worst 0.0
  foreach name $::port_registers {
    set distance [expr {[eco_arrival [dict get $::clock_pins $name] slow] - $mean}]
    if {abs($distance) > abs($worst)} {
      set worst $distance
    }
    if {$distance > $::skew_target} {
      lappend late $name
    }
  }
  return [list $mean $worst $late]
}

# The clock cell that drives a pin, and the pin's clock input on that cell
proc eco_clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}
proc eco_clock_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}
proc eco_is_clock_cell {inst} {
  return [regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]
}

# Cells clocked below a clock cell: registers and macros, and the clock
# gates on the way, whose enables are timed against that clock too
proc eco_clock_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[eco_is_clock_cell $next] && [[$load getMTerm] getName] eq [[[eco_clock_input $next] getMTerm] getName]} {
          lappend queue $next
          if {[string match ICG* [[$next getMaster] getName]]} {
            lappend sinks [$next getName]
          }
        } elseif {[[$load getMTerm] getName] in {CLK clk}} {
          lappend sinks [$next getName]
        }
      }
    }
  }
  return $sinks
}

# Timing names have no escapes
proc eco_sta_name {name} {
  return [string map {\\ {}} $name]
}

# Setup into and hold from a set of clocked cells, in ps
proc eco_register_slacks {names} {
  set cells [get_cells [lmap name $names { eco_sta_name $name }]]
  set data [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != clk"]
  set setup [eco_slack -to $data -path_delay max -corner slow]
  set hold [eco_slack -from $cells -path_delay min -corner fast]
  return [list $setup $hold]
}

# Scan shift hold needs of the input port paths, with their registers'
# clock arrivals as the session found them
set needs {}
set in [open $::env(RESULTS_DIR)/$::env(LLC_ECO_NEEDS) r]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line corner slack from to
  if {![dict exists $needs $to]} {
    dict set needs $to [dict create from $from slow 1e9 fast 1e9]
  }
  dict set needs $to $corner $slack
}
close $in
set first_arrival {}
dict for {to need} $needs {
  set inst [eco_pin_inst $to]
  if {$inst eq "NULL" || ![dict exists $clock_pins [eco_sta_name [$inst getName]]]} {
    error "eco: ports: the scan shift need at $to is not on a $port_clock register"
  }
  set pin [dict get $clock_pins [eco_sta_name [$inst getName]]]
  dict set first_arrival $to slow [eco_arrival $pin slow]
  dict set first_arrival $to fast [eco_arrival $pin fast]
}
eco_log "[dict size $needs] scan shift hold needs read"

# Data path cells of the setup paths under the guard into a set of clocked
# cells, each one flavour faster (same layout), for up to three rounds; the
# swaps are returned, so that they can be taken back
proc eco_data_swaps {names} {
  set cells [get_cells [lmap name $names { eco_sta_name $name }]]
  set data [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != clk"]
  set swaps {}
  for {set round 0} {$round < 3} {incr round} {
    set points {}
    foreach path [find_timing_paths -to $data -path_delay max -corner slow -slack_max $::setup_guard \
                    -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        lappend points [get_full_name [get_property $point pin]]
      }
    }
    set insts {}
    foreach name $points {
      if {[string first / $name] < 0} {
        continue
      }
      set inst [eco_pin_inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(HB|ICG|S?DFF|SDF|DHL|DLL)} $master] || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set insts [$inst getName] $inst
      }
    }
    if {![dict size $insts]} {
      break
    }
    dict for {name inst} $insts {
      set master [[$inst getMaster] getName]
      regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
      lappend swaps [list $inst $master]
    }
  }
  return $swaps
}

proc eco_undo_swaps {swaps} {
  foreach swap [lreverse $swaps] {
    lassign $swap inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc eco_worst_hold {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
}

lassign [eco_port_spread] mean worst late
eco_log [format "port registers: mean %.1f ps at SS, worst %+.1f ps, %d over %.1f ps" $mean $worst [llength $late] $skew_target]
set swapped 0
set refused 0
for {set level 0} {$level < 3 && [llength $late]} {incr level} {
  # The clock cells at this level above the late registers
  set cells {}
  foreach name $late {
    set cell [eco_clock_driver [[eco_db_inst $name] findITerm CLK]]
    for {set up 0} {$up < $level && $cell ne "NULL"} {incr up} {
      set cell [eco_clock_driver [eco_clock_input $cell]]
    }
    if {$cell ne "NULL" && [eco_is_clock_cell $cell]} {
      dict set cells [$cell getName] $cell
    }
  }
  dict for {name cell} $cells {
    set master [[$cell getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
    set sinks [eco_clock_sinks $cell]
    lassign [eco_register_slacks $sinks] setup_before hold_before
    $cell swapMaster $faster
    lassign [eco_register_slacks $sinks] setup_after hold_after
    set text [format "%s (%d registers) to %s: setup into them %.1f to %.1f ps at SS, hold from them %.1f to %.1f ps at FF" \
      $name [llength $sinks] [$faster getName] $setup_before $setup_after $hold_before $hold_after]
    # Setup under the guard: the data path cells of those paths one flavour
    # faster too, kept if setup then keeps the guard and the worst hold at
    # FF does not fall under the hold guard
    if {$setup_after < $setup_guard && $setup_after < $setup_before} {
      set worst_hold_before [eco_worst_hold]
      set swaps [eco_data_swaps $sinks]
      lassign [eco_register_slacks $sinks] setup_swapped hold_after
      set worst_hold [eco_worst_hold]
      append text [format "; %d data path cells one flavour faster: setup %.1f ps, worst hold at FF %.1f ps" \
        [llength $swaps] $setup_swapped $worst_hold]
      if {$setup_swapped >= $setup_guard && ($worst_hold >= $hold_guard || $worst_hold >= $worst_hold_before)} {
        set setup_after $setup_swapped
      } else {
        eco_undo_swaps $swaps
      }
    }
    if {($setup_after < $setup_guard && $setup_after < $setup_before) ||
        ($hold_after < $hold_guard && $hold_after < $hold_before)} {
      $cell swapMaster [$db findMaster $master]
      incr refused
      eco_log "clock cell $text; swapped back"
    } else {
      incr swapped
      eco_log "clock cell $text"
    }
  }
  lassign [eco_port_spread] mean worst late
  eco_log [format "port registers after level %d: mean %.1f ps at SS, worst %+.1f ps, %d over %.1f ps" \
    $level $mean $worst [llength $late] $skew_target]
}
eco_log "$swapped clock cells one flavour faster, $refused swapped back"
eco_report "after the port register clocks"

# 3. Scan shift hold of the input port paths
# The needs file gives each path's hold slack in scan shift. Below the root
# clock selection the scan shift and functional clocks share the tree, so a
# register clocked d ps earlier at a corner gains d ps of that slack, and a
# delay cell gains in scan shift what it gains on the same path here.
proc eco_need_slack {to {extra {slow 0 fast 0}}} {
  set need [dict get $::needs $to]
  set pin [dict get $::clock_pins [eco_sta_name [[eco_pin_inst $to] getName]]]
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [expr {[dict get $need $corner] + [dict get $::first_arrival $to $corner] \
      - [eco_arrival $pin $corner] + [dict get $extra $corner]}]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Functional hold at both corners of the path of a need
proc eco_need_hold {to} {
  set from [get_ports [dict get $::needs $to from]]
  return [dict create slow [eco_slack -from $from -to [get_pins $to] -path_delay min -corner slow] \
    fast [eco_slack -from $from -to [get_pins $to] -path_delay min -corner fast]]
}

# Ungated leaf buffers near a point, latest output arrival at FF first
proc eco_leaves_near {x y reach} {
  set leaves {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkleaf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $reach * $dbu} {
      continue
    }
    lappend leaves [list [eco_arrival [get_pins [$inst getName]/Y] fast] $inst]
  }
  return [lsort -real -decreasing -index 0 $leaves]
}

# Take an inserted cell out again
proc eco_unbuffer {cell} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  eco_estimate [list $in_net]
}

set reach $::env(LLC_ECO_PORT_LEAF_REACH)
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set delayed 0
set moved 0
set unmet 0
set index 0
set by_leaf {}
dict for {to need} $needs {
  set slack [eco_need_slack $to]
  if {$slack >= $shift_margin} {
    continue
  }
  set inst [eco_pin_inst $to]
  set name [$inst getName]
  set sta_name [get_full_name [get_cells -of_objects [get_pins $to]]]
  set done 0

  # a. A delay cell at the data pin, the shortest that meets the need
  set data_pin [get_pins $to]
  set hold_before [eco_need_hold $to]
  lassign [$inst getLocation] px py
  set cell ""
  foreach master $delay_cells {
    if {$cell eq ""} {
      insert_buffer -buffer_cell $master -load_pins [list $data_pin] \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
        -buffer_name eco_port_hold_$index -net_name eco_port_hold_${index}_net
      # insert_buffer may number the names it is given: take the new driver
      set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]]
      set cell [eco_pin_inst $driver]
      if {$cell eq "NULL" || [[$cell getMaster] getName] ne $master} {
        error "eco: ports: no delay cell inserted at $to"
      }
      eco_estimate [list [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]]
    } else {
      $cell swapMaster [$db findMaster $master]
    }
    set hold_after [eco_need_hold $to]
    set gain [dict create slow [expr {[dict get $hold_after slow] - [dict get $hold_before slow]}] \
      fast [expr {[dict get $hold_after fast] - [dict get $hold_before fast]}]]
    set shift_after [eco_need_slack $to $gain]
    set setup_after [eco_slack -to $data_pin -path_delay max -corner slow]
    set text [format "scan shift need %s: %.1f ps; delay cell %s: %.1f ps, functional setup %.1f ps at SS" \
      $to $slack $master $shift_after $setup_after]
    if {$setup_after < $setup_guard} {
      eco_unbuffer $cell
      set cell ""
      eco_log "$text; taken out"
      break
    }
    if {$shift_after >= $shift_margin} {
      eco_log $text
      set done 1
      incr delayed
      incr index
      break
    }
  }
  if {$done} {
    continue
  }
  if {$cell ne ""} {
    eco_unbuffer $cell
  }

  # b. Left to a clock move, with the other needs on the same leaf
  set old_leaf [eco_clock_driver [$inst findITerm CLK]]
  if {$old_leaf eq "NULL" || ![string match clkleaf_* [$old_leaf getName]]} {
    incr unmet
    eco_log "scan shift need $to: [format %.1f $slack] ps, no delay cell fits and its register is not on an ungated leaf; left"
    continue
  }
  dict lappend by_leaf [$old_leaf getName] $to
}

# Hold at FF from a set of registers into data pins, scan inputs aside
proc eco_hold_from_data {names} {
  set cells [get_cells [lmap name $names { eco_sta_name $name }]]
  set ends {}
  foreach path [find_timing_paths -from $cells -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end name slack
    if {![string match */SI $name]} {
      return $slack
    }
  }
  return 1e9
}

# Scan chain hold from registers that now clock earlier
# The next flop of a chain takes its scan input from them on its own leaf;
# each such input under the hold guard at FF gets the shortest delay cell
# that meets it, as the flow's hold repair does. Scan inputs have no setup
# need to speak of in functional mode, and 9 ns in scan shift.
proc eco_scan_hold {names} {
  set cells [get_cells [lmap name $names { eco_sta_name $name }]]
  set ends {}
  foreach path [find_timing_paths -from $cells -path_delay min -corner fast -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $::hold_guard] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match */SI $name]} {
      lappend ends $name
    }
  }
  foreach name $ends {
    set pin [get_pins $name]
    set inst [eco_pin_inst $name]
    lassign [$inst getLocation] px py
    set cell ""
    foreach master $::delay_cells {
      if {$cell eq ""} {
        insert_buffer -buffer_cell $master -load_pins [list $pin] \
          -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
          -buffer_name eco_port_scan_hold_$::index -net_name eco_port_scan_hold_${::index}_net
        incr ::index
        set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set cell [eco_pin_inst $driver]
        if {$cell eq "NULL" || [[$cell getMaster] getName] ne $master} {
          error "eco: ports: no delay cell inserted at $name"
        }
        eco_estimate [list [[$cell findITerm A] getNet] [[$cell findITerm Y] getNet]]
      } else {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
      set hold [eco_slack -to $pin -path_delay min -corner fast]
      if {$hold >= $::hold_guard} {
        break
      }
    }
    eco_log [format "scan input %s: %s, hold %.1f ps at FF, setup %.1f ps at SS" $name $master $hold \
      [eco_slack -to $pin -path_delay max -corner slow]]
  }
}

# b. Clock moves
# The registers of the needs left on one leaf move together to a nearby
# ungated leaf that clocks them earlier, so that the paths between them (a
# counter's bits) keep their skew. A leaf is kept when every need of the
# group meets the margin, setup into each register keeps its guard, hold
# from the group keeps its guard, and no register of the group lies further
# than the skew target from the mean. Leaves are tried latest first; each
# is measured, since the wire to a leaf counts as much as its arrival.
dict for {leaf_name group} $by_leaf {
  set old_leaf [$block findInst $leaf_name]
  set old_net [[$old_leaf findITerm Y] getNet]
  set iterms {}
  set names {}
  set worst_need 1e9
  set xs 0
  set ys 0
  foreach to $group {
    set inst [eco_pin_inst $to]
    lappend iterms [$inst findITerm CLK]
    lappend names [get_full_name [get_cells -of_objects [get_pins $to]]]
    set worst_need [expr {min($worst_need, [eco_need_slack $to])}]
    lassign [$inst getLocation] px py
    set xs [expr {$xs + $px}]
    set ys [expr {$ys + $py}]
  }
  set cx [expr {$xs / [llength $group]}]
  set cy [expr {$ys / [llength $group]}]
  set first_pin [dict get $clock_pins [lindex $names 0]]
  set now_fast [eco_arrival $first_pin fast]
  set done 0
  foreach entry [eco_leaves_near $cx $cy $reach] {
    lassign $entry leaf_fast leaf
    if {$leaf eq $old_leaf || $leaf_fast >= $now_fast - ($shift_margin - $worst_need)} {
      continue
    }
    set new_net [[$leaf findITerm Y] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    eco_estimate [list $old_net $new_net]
    set shift_after 1e9
    set setup_after 1e9
    set distance 0
    foreach to $group name $names {
      set shift_after [expr {min($shift_after, [eco_need_slack $to])}]
      set setup_after [expr {min($setup_after, [lindex [eco_register_slacks [list $name]] 0])}]
      set d [expr {[eco_arrival [dict get $clock_pins $name] slow] - $mean}]
      if {abs($d) > abs($distance)} {
        set distance $d
      }
    }
    set hold_after [eco_hold_from_data $names]
    set text [format "%d scan shift needs on %s (worst %.1f ps): clock from %s: %.1f ps, setup into them %.1f ps at SS, hold from them %.1f ps at FF, %+.1f ps from the mean" \
      [llength $group] [$leaf getName] $worst_need $leaf_name $shift_after $setup_after $hold_after $distance]
    if {$shift_after >= $shift_margin && $setup_after >= $setup_guard && $hold_after >= $hold_guard &&
        abs($distance) <= $skew_target} {
      eco_log $text
      set done 1
      incr moved [llength $group]
      eco_scan_hold $names
      break
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $old_net
    }
    eco_estimate [list $old_net $new_net]
    eco_log "$text; moved back"
  }
  if {!$done} {
    incr unmet [llength $group]
    eco_log "[llength $group] scan shift needs on $leaf_name (worst [format %.1f $worst_need] ps): no leaf meets them; left"
  }
}
eco_log "scan shift needs: $delayed delay cells, $moved clock pins moved, $unmet left"
eco_report "after the scan shift needs"

# Legalize the new cells only
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins are new or moved, or whose connections changed
set touched {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [eco_footprint [lindex [dict get $before $name] 0]] eq [eco_footprint [[$inst getMaster] getName]] &&
      [lrange [dict get $before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set now_connections [eco_connections]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [dict get $now_connections $name]} {
    dict set touched $name $net
  }
}
set edited [dict size $touched]
# The router computes pin access only for the pins of unrouted nets, and an
# ECO route on a routed block stopped on a kept net's pin beside an edit
# (DRT-1231): the nets of every cell within LLC_ECO_PORT_RIPUP um of a new or
# moved cell are routed again too.
set ripup [expr {round($::env(LLC_ECO_PORT_RIPUP) * [$block getDbUnitsPerMicron])}]
foreach cell $new_cells {
  set box [$cell getBBox]
  foreach near [$block getInsts] {
    set other [$near getBBox]
    if {[$other xMax] < [$box xMin] - $ripup || [$other xMin] > [$box xMax] + $ripup ||
        [$other yMax] < [$box yMin] - $ripup || [$other yMin] > [$box yMax] + $ripup} {
      continue
    }
    foreach iterm [$near getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
eco_log "[llength $new_cells] new or moved cells, $edited nets edited, [dict size $touched] nets to route again"
if {!$::env(LLC_ECO_ROUTE)} {
  eco_log "LLC_ECO_ROUTE is 0: edits only, nothing written"
  exit
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_3_eco_ports.rpt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_ports_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_ports.log \
  -drc_report_iter_step 5 -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "eco: ports: the design has unrouted nets"
}
eco_log "routed"
filler_placement $::env(FILL_CELLS)
check_placement

# The database is written before the extraction, which drops the router's
# patches from the wires (flow/eco.tcl)
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"
define_process_corner -ext_model_index 0 X
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_ports.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_ports.spef
}
eco_report "after routing"
lassign [eco_port_spread] mean worst late
eco_log [format "port registers after routing: mean %.1f ps at SS, worst %+.1f ps, %d over %.1f ps" $mean $worst [llength $late] $skew_target]
dict for {to need} $needs {
  eco_log [format "scan shift need %s after routing: %.1f ps" $to [eco_need_slack $to]]
}
