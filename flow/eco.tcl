# ECO stage on the routed database
#
# Two sessions, since the sign-off SDC library (sdc.tcl) keeps one set of
# input delays with reference pins a session, so that the scan shift
# constraints cannot follow the functional ones in one session:
#
# - LLC_ECO_MODE=scan_shift extracts the routed layout, reads the scan shift
#   constraints on it and writes the hold needs of that mode: every endpoint
#   under the hold margin at either corner, with its start point and slack.
#   It edits nothing.
# - LLC_ECO_MODE=func reads the same extraction in functional mode, makes
#   every edit, legalizes the new and resized cells only, updates the global
#   routes of the nets whose pins changed, routes the whole design again,
#   places the filler cells and writes the routed ECO database, whose setup
#   misses flow/eco_setup.tcl then mends by threshold voltage swaps.
#
# The edits of the functional session, in order:
#   1. threshold voltage swaps on setup misses (same footprint, no routing);
#   2. design rule repair (slew, capacitance), and buffers for the far
#      loads of resistive nets;
#   3. setup repair with sizing and buffering;
#   4. clock leaf splits where the routed leaf slew is over the bound;
#   5. delay cells for the scan shift hold needs, placed where the
#      functional setup slack pays for them;
#   6. functional hold repair, then setup repair again.
#
# Environment: LLC_ECO_MODE, LLC_ECO_IN and LLC_ECO_OUT (file names in
# RESULTS_DIR), LLC_ECO_NEEDS (the scan shift needs file), LLC_ECO_SPEF (the
# extraction of LLC_ECO_IN), LLC_ECO_ROUTE (1: route, fill and extract again),
# margins in ps: LLC_ECO_HOLD_MARGIN, LLC_ECO_SETUP_MARGIN,
# LLC_ECO_SHIFT_MARGIN, LLC_ECO_SHIFT_SETUP_MARGIN; LLC_ECO_SLEW_MARGIN (percent of the library limits);
# LLC_ECO_FAR_LOAD_BUFFER (the far-load buffer cell);
# LLC_ECO_CLOCK_SLEW (ps at the slow corner).

set mode $::env(LLC_ECO_MODE)
set started [clock seconds]
proc eco_log {text} {
  puts "eco: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Clock gates in scan shift
# The kit's ICG arcs from CLK to GCLK carry the condition (ENA) + (!ENA * SE),
# and OpenSTA passes no edge through a gate whose SE the scan shift
# constraints hold at 1, so every gated register went untimed in that mode
# here (c4's routed database: no path from scan_in[0] into the first flop of
# its chain, which sign-off reads at -20.4 ps at FF). Sign-off drops the
# condition, and so does this stage, in copies of the sequential libraries.
set eco_liberty $::env(OBJECTS_DIR)/eco_liberty
file mkdir $eco_liberty
set copies {}
foreach key [list LIB_FILES {*}[lmap corner $::env(CORNERS) { string toupper ${corner}_LIB_FILES }]] {
  if {![info exists ::env($key)]} {
    continue
  }
  set files {}
  foreach path $::env($key) {
    if {[string match *_SEQ_* [file tail $path]]} {
      set copy $eco_liberty/[file tail [regsub {\.gz$} $path {}]]
      if {![dict exists $copies $copy]} {
        if {[file extension $path] eq ".gz"} {
          set text [exec gzip -dc $path]
        } else {
          set handle [open $path]
          set text [read $handle]
          close $handle
        }
        set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        dict set copies $copy $count
        eco_log "[file tail $path]: $count clock gate conditions dropped"
      }
      set path $copy
    }
    lappend files $path
  }
  set ::env($key) $files
}
if {![llength [dict keys $copies]] || [tcl::mathop::+ {*}[dict values $copies]] == 0} {
  error "eco: no clock gate condition found in the sequential libraries"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Hold repair may use the delay cells, as after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Extraction
# The extraction rules carry no via resistance: the cuts get the platform's
# values (setRC.tcl, in kilo-ohms there).
proc eco_extract {spef} {
  if {![info exists ::eco_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner X
  }
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack and design rule misses at each corner, in ps
proc eco_report {label} {
  set text ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f," $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  append text [format " setup TNS %.0f, hold TNS %.0f ps, %d slew, %d capacitance misses" \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_log "$label:$text"
}

# An edit that leaves setup far worse than any repair could mend stops the
# stage, with the path that shows it
proc eco_guard {label} {
  if {[llength [find_timing_paths -path_delay max -slack_max -100.0]] > 0} {
    report_check_types -max_delay -violators -digits 1
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 -slack_max -100 -group_path_count 3
    error "eco: $::mode: setup below -100 ps after $label"
  }
}

# Nets that change here are estimated from their Steiner trees. The estimate
# needs a layer for its cut resistance (the platform's wire values have
# none): signal nets on M3, clock nets on M5, where the tree was built.
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

proc eco_estimate {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Test clock root
# The tree builder left a chain of delay buffers (delaybuf_*) on tck's root
# net, between the branch to the TAP's ungated registers and the branch to
# the shift gates of the core and APB domains and the TAP's data register
# gate (c4: 10 BUFx24, 230 ps at SS). The gated branch is the longer one
# already, so the chain only delays every chain register in shift, and the
# 5% derates on that path cost the input ports' shift hold about a tenth of
# it (c6: 100 misses at FF, worst -20.6 ps; 1 miss at -1.1 ps with the chain
# taken out of c6's database in a timing probe). Take the chain out and let
# its input net drive its load.
proc eco_remove_tck_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet tck]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set delay ""
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        set delay $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {$delay ne ""} {
      lappend chain $delay
      set net [[$delay findITerm Y] getNet]
      continue
    }
    # Follow a single root buffer down to the chain
    if {[llength $chain] || [llength $buffers] != 1} {
      break
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  if {![llength $chain]} {
    eco_log "tck root: no delay buffer chain"
    return
  }
  set in_net [[[lindex $chain 0] findITerm A] getNet]
  set out_net [[[lindex $chain end] findITerm Y] getNet]
  if {[llength [$out_net getBTerms]] > 0 || [llength [$out_net getITerms]] != 2} {
    error "eco: the tck delay chain ends on [llength [$out_net getITerms]] pins"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne [lindex $chain end]} {
      set load $iterm
    }
  }
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  $load disconnect
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $load connect $in_net
  eco_estimate [list $in_net]
  sta::delays_invalid
  eco_log "tck root: [llength $chain] delay buffers taken out, [$in_net getName] drives $load_name"
}

# Slack of the worst path between two objects at one corner, in ps
proc eco_path_slack {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The database instance of a timing name: the database keeps the brackets
# of bus bits escaped
proc eco_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The database instance of a timing pin
proc eco_pin_inst {pin} {
  set name [get_full_name $pin]
  return [eco_db_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

# The object a path end names: a pin, or a port
proc eco_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  return [get_ports $name]
}

# Delay cells, shortest first
set delay_ladder {}
foreach size {1 2 3 4} {
  foreach flavour {SL L R} {
    lappend delay_ladder HB${size}xp67_ASAP7_75t_$flavour
  }
}

# ---------------------------------------------------------------------------
# Scan shift session: the hold needs
# ---------------------------------------------------------------------------
if {$mode eq "scan_shift"} {
  set spef $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
  eco_extract $spef
  eco_read_spef $spef
  eco_report "scan shift on the routed extraction"
  eco_remove_tck_chain
  eco_report "scan shift after the tck root"
  set margin $::env(LLC_ECO_SHIFT_MARGIN)
  set out [open $::env(RESULTS_DIR)/$::env(LLC_ECO_NEEDS) w]
  puts $out "# corner slack_ps startpoint endpoint: scan shift hold under $margin ps, generated by flow/eco.tcl"
  set count 0
  set scan_ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      puts $out [format "%s %.2f %s %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr count
      set end [get_property $path endpoint]
      if {[string match scan_in* [get_full_name [get_property $path startpoint]]] &&
          [get_property $end is_port] == 0 && [get_property $end lib_pin_name] eq "SI"} {
        dict set scan_ends [get_full_name $end] $end
      }
    }
  }

  # Delay cells at the chains' first flops
  # Functional mode does not time a scan input into its chain's first flop,
  # so the functional session cannot size a delay cell there. Each such need
  # gets the smallest delay cell at the flop's scan input that meets the
  # margin at both corners in this session, and the functional session
  # inserts the cell that the needs file names.
  set cells 0
  foreach {name end} $scan_ends {
    set inst [eco_pin_inst $end]
    lassign [$inst getLocation] px py
    insert_buffer -buffer_cell [lindex $delay_ladder 0] -load_pins [list $end] \
      -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name eco_scan_in_trial_$cells -net_name eco_scan_in_trial_${cells}_net
    set driver [eco_pin_inst [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]]
    if {![string match HB* [[$driver getMaster] getName]]} {
      error "eco: no delay cell at $name"
    }
    eco_estimate [list [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet]]
    set kept ""
    foreach cell $delay_ladder {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      set kept $cell
      set slacks {}
      foreach corner {slow fast} {
        lappend slacks [get_property [lindex [find_timing_paths -to $end -path_delay min -corner $corner] 0] slack]
      }
      if {[lindex $slacks 0] >= $margin && [lindex $slacks 1] >= $margin} {
        break
      }
    }
    puts $out [format "cell %s %s %.2f %.2f" $name $kept {*}$slacks]
    eco_log [format "scan input delay cell %s at %s: slack %.1f ps slow, %.1f ps fast" $kept $name {*}$slacks]
    incr cells
  }
  close $out
  eco_log "$count scan shift hold needs and $cells scan input delay cells written to $::env(LLC_ECO_NEEDS)"
  exit
}

# ---------------------------------------------------------------------------
# Functional session
# ---------------------------------------------------------------------------
eco_read_spef $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
eco_report "before"

# Scan shift hold needs, and the functional slack of each such path as the
# routed database stands, before any edit: the edits change both modes'
# slack on a path alike, so what a path needs later is its shift need less
# what its functional slack has gained since.
set shift_margin $::env(LLC_ECO_SHIFT_MARGIN)
set needs {}
set scan_in_cells {}
set in [open $::env(RESULTS_DIR)/$::env(LLC_ECO_NEEDS) r]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] eq "cell"} {
    dict set scan_in_cells [lindex $line 1] [lindex $line 2]
    continue
  }
  lassign $line corner slack from to
  set key [list $from $to]
  if {![dict exists $needs $key]} {
    dict set needs $key {slow 1e9 fast 1e9}
  }
  dict set needs $key $corner $slack
}
close $in
eco_log "[dict size $needs] scan shift hold needs read"

foreach key [dict keys $needs] {
  lassign $key from_name to_name
  set from [eco_object $from_name]
  set to [eco_object $to_name]
  dict set needs $key base_slow [eco_path_slack $from $to min slow]
  dict set needs $key base_fast [eco_path_slack $from $to min fast]
}
eco_log "functional slack of the scan shift needs read"

proc eco_net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cells as they stand: master and location
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The same cell in another threshold voltage flavour has the same layout
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
# Net connections as they stand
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

global_route -start_incremental
set before [eco_snapshot]
set connections [eco_connections]
set setup_margin $::env(LLC_ECO_SETUP_MARGIN)
set hold_margin $::env(LLC_ECO_HOLD_MARGIN)

# 0. Test clock root, as in the scan shift session
eco_remove_tck_chain
eco_report "after the tck root"

# 0b. Tag macro clock delay
# The four tag macros' address inputs are fed from the request queue's
# entries and the fault map's eviction set through the hazard compares and
# the head selection, about twenty cells, while their read outputs reach the tag registers with slack to
# spare. On run r2's clock tree database (placement parasitics, SS) the
# address inputs read -58.0 to -72.9 ps, the reads +66.4 to +117.2 ps, the
# macro pins' hold at FF +33.7 ps at the least, and the macros' clock gate
# enables -4.6 to -25.0 ps. The taps already use the smallest buffer of
# their ladder. A delay cell between each tag macro's tap and its clock gate
# moves the difference. In timing probes on r2's global routing database
# (placement parasitics; address inputs -23.0 to -59.9 ps, reads +66.4 to
# +117.2 ps, hold +33.7 ps, gate enables -14.1 to -41.1 ps there), the cells
# gave, at the worst macro:
#   HB1xp67 (35 ps at SS): address -33.6, read +32.0, hold +15.7 ps;
#   HB2xp67 (48 ps):       address -21.9, read +18.2, hold +8.6 ps;
#   HB3xp67 (62 ps):       address -9.7,  read +4.2,  hold +0.8 ps,
# with every gate enable above zero and 48.1 ps of slew at SS for HB3xp67.
# HB3xp67 is used: the address paths are SLVT already, while the reads run
# through RVT compare cells that the threshold voltage swaps below speed up,
# and the hold repair below mends any macro pin under the hold margin.
set tag_clock_cell $::env(LLC_ECO_TAG_CLOCK_CELL)
if {$tag_clock_cell ne "none"} {
  set tag_nets {}
  foreach m {0 1 2 3} {
    set gate_clock [get_pins u_tag_lookup.u_tag_sram_$m.u_clock_gate.u_icg/CLK]
    set gate [eco_pin_inst $gate_clock]
    if {$gate eq "NULL"} {
      error "eco: $mode: no clock gate for tag macro $m"
    }
    lassign [$gate getLocation] px py
    insert_buffer -buffer_cell $tag_clock_cell -load_pins [list $gate_clock] \
      -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name eco_tag_clock_$m -net_name eco_tag_clock_${m}_net
    set net [[eco_pin_inst $gate_clock] findITerm CLK]
    set net [$net getNet]
    set driver [eco_pin_inst [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
    if {[[$driver getMaster] getName] ne $tag_clock_cell} {
      error "eco: $mode: tag macro $m's clock gate is not driven by a $tag_clock_cell"
    }
    $net setSigType CLOCK
    lappend tag_nets $net
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
        lappend tag_nets [$iterm getNet]
      }
    }
  }
  eco_estimate $tag_nets
  foreach m {0 1 2 3} {
    eco_log [format "tag macro %d clock at SS: %.1f ps" $m \
      [expr {[get_property [get_pins u_tag_lookup.u_tag_sram_$m.u_macro/clk] arrival_max_rise]}]]
  }
  eco_report "after the tag macro clock delay"
}

# 1. Threshold voltage swaps on setup misses
# The flavours share their layout (the kit's LEFs differ only in the implant
# layers), so these swaps keep every wire. SLVT was 5.8% of the cells on c4,
# against the specification's 35%. Each round swaps the data path cells of
# every path under the setup margin at the slow corner to SLVT, delay cells
# and clock cells aside, and stops at 30% SLVT.
proc eco_vt_swap {margin rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total [llength [$block getInsts]]
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first / $name] < 0} {
          continue
        }
        set inst [eco_db_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} {
          error "eco: no instance for $name"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] || [string match HB* $master] ||
            [string match ICG* $master] || [string match clk* [$inst getName]]} {
          continue
        }
        set target [$db findMaster ${base}_ASAP7_75t_SL]
        if {$target eq "NULL"} {
          continue
        }
        $inst swapMaster $target
        incr swapped
        incr slvt
      }
      if {$slvt > 0.30 * $total} {
        break
      }
    }
    eco_log [format "threshold voltage round %d: %d paths under the margin, %d cells swapped to SLVT, SLVT %.1f%%" \
      $round [llength $paths] $swapped [expr {100.0 * $slvt / $total}]]
    if {$swapped == 0 || $slvt > 0.30 * $total} {
      break
    }
  }
}
eco_vt_swap $setup_margin 4
eco_report "after the threshold voltage swaps"

# 2. Design rules on the routed parasitics
# On c4 16 nets, each from a hold delay cell at an input port to the port's
# buffer, were over the slew limit at SS (worst 410 ps against 320).
# The delay cells of the earlier hold repairs keep their delay: on c5 this
# repair resized the delay cells on those 16 nets into BUFx2 (hold19717 on
# fill_data[71]), and the fill inputs then missed scan shift hold by up to
# 24.8 ps at FF. Held, with the repair left to buffer their nets, 26 slew
# misses stayed (the first try of c6), since its buffers went near the loads
# and the weak delay cell still drove the long wire. So a delay cell whose
# loads see more than LLC_ECO_DELAY_SLEW first gets a buffer beside it that
# drives all its loads, and the delay cells are then held through the repair.
proc eco_delay_cells {} {
  return [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
}
set delay_buffers 0
foreach cell [eco_delay_cells] {
  set name [get_full_name $cell]
  set inst [eco_db_inst $name]
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend loads $pin
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $::env(LLC_ECO_DELAY_SLEW) || [llength $loads] == 0} {
    continue
  }
  lassign [$inst getLocation] px py
  set buffer_name "eco_delay_buffer_$delay_buffers"
  insert_buffer -buffer_cell $::env(LLC_ECO_DELAY_BUFFER) -load_pins $loads \
    -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name $buffer_name -net_name "${buffer_name}_net"
  set new_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set new_driver [$iterm getInst]
    }
  }
  if {$new_driver eq "" || ![string match BUF* [[$new_driver getMaster] getName]]} {
    error "eco: no buffer was inserted after $name"
  }
  eco_estimate [list $out_net [[$new_driver findITerm Y] getNet]]
  set now 0.0
  foreach pin $loads {
    set now [expr {max($now, [get_property $pin slew_max])}]
  }
  eco_log [format "delay cell %s: %.1f ps of slew on %d loads, buffered by %s: %.1f ps" $name $worst [llength $loads] [$new_driver getName] $now]
  incr delay_buffers
}
eco_log "$delay_buffers delay cells buffered"
set held [eco_delay_cells]
set_dont_touch $held
eco_log "[llength $held] delay cells held through design rule repair"
repair_design -slew_margin $::env(LLC_ECO_SLEW_MARGIN) -cap_margin $::env(LLC_ECO_SLEW_MARGIN) -verbose
unset_dont_touch $held
eco_report "after design rule repair"

# 2b. Far loads
# The design rule repair judges a net at its driver; loads at the far end of
# a resistive wire stay over the limit (flow/eco_far_loads.tcl). Their nets
# are read here on the routed extraction, and the buffers are timed by the
# setup repair that follows.
source $::env(LLC_FLOW_DIR)/eco_far_loads.tcl
set far_buffers [eco_far_load_buffers $::env(LLC_ECO_SLEW_MARGIN) $::env(LLC_ECO_FAR_LOAD_BUFFER) \
  $::env(REPORTS_DIR)/5_2_eco_far_loads.txt]
eco_log "[llength $far_buffers] far-load buffers inserted"
eco_report "after the far-load buffers"

# 3. Setup with sizing and buffering
# The delay cells are free here: held, setup stayed at -9.0 ps at SS on the
# first try of c6, against 0.8 ps on c5 with them free.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
eco_report "after setup repair"

# 4. Clock leaf slew
# A leaf over the bound at the slow corner is split: a copy of its buffer, on
# the same input, drives the half of its sinks farther from the buffer. The
# specification allows 60 ps at the typical corner, which read 0.86 of the
# slow corner's clock slew on the routed t1.
set split 0
set upsized 0
set strong_gate ICGx5_ASAP7_75t_L
set leaf_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set driver [eco_net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]] && ![string match ICG* [$driver_master getName]]} {
    continue
  }
  set worst 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set leaf_worst [expr {max($leaf_worst, $worst)}]
  if {$worst < $::env(LLC_ECO_CLOCK_SLEW)} {
    continue
  }
  # A small clock gate is first swapped for the strong one of the SRAM gates
  if {[string match ICG* [$driver_master getName]] && [$driver_master getName] ne $strong_gate} {
    set was [$driver_master getName]
    [$driver getInst] swapMaster [[ord::get_db] findMaster $strong_gate]
    set driver_master [[$driver getInst] getMaster]
    set now 0.0
    foreach iterm $sinks {
      set now [expr {max($now, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
    }
    eco_log [format "clock leaf %s: %.1f ps of slew, gate %s to %s: %.1f ps" [$net getName] $worst $was $strong_gate $now]
    incr upsized
    set worst $now
    if {$worst < $::env(LLC_ECO_CLOCK_SLEW)} {
      continue
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] bx by
  set far [lsort -real -decreasing -index 1 [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $iterm [expr {abs($x - $bx) + abs($y - $by)}]
  }]]
  set moved [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
  set sx 0
  set sy 0
  foreach item $moved {
    lassign [[[lindex $item 0] getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set name "eco_clock_split_$split"
  set copy [odb::dbInst_create $block $driver_master $name]
  $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $copy setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  # A clock gate's copy takes the same clock, enable and test enable
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      lappend inputs [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach item $moved {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  global_connect
  eco_estimate [list $net $new_net {*}$inputs]
  eco_log [format "clock leaf %s: %.1f ps of slew, %d of %d sinks moved to %s" \
    [$net getName] $worst [llength $moved] [llength $sinks] $name]
  incr split
}
eco_log [format "worst register clock slew on a leaf before the splits: %.1f ps" $leaf_worst]
eco_log "$upsized clock gates upsized, $split clock leaves split"
eco_report "after the clock leaf splits"
eco_guard "the clock leaf splits"

# 5. Scan shift hold
# In scan shift every port is timed against tck's mean arrival, and tck
# reaches the core registers through the test clock mux, about 780 ps at SS
# on c4 against 390 for clk in functional mode. The 5% derates on that
# longer tree leave the mesh inputs' capture paths short of hold in shift
# (c4: -38.3 ps at SS, -28.8 ps at FF), while the same paths have 20 to 70
# ps of functional setup slack. Each need gets a delay cell on its path, at
# the input pin whose worst functional setup slack is largest, with the
# smallest delay that covers the need at both corners. The delay it adds is
# read on the same path in functional mode (same cells, same corner) and the
# cell is kept only if the functional setup slack through its pin keeps the
# setup margin; otherwise the largest delay that keeps it stays.
# The setup margin of these cells is larger than that of the repairs: on c5
# the paths through them read up to 40 ps slower on the routes than on their
# Steiner estimates, and req_valid into u_req_port.req_ready, at +5.0 ps here,
# read -2.9 ps in func and -10.8 ps in scan_capture at sign-off.
set shift_setup_margin $::env(LLC_ECO_SHIFT_SETUP_MARGIN)

# Input pins of the cells along the fast corner's path, in path order
proc eco_path_input_pins {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    return {}
  }
  set pins {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

set delay_count 0
set partial 0
set unplaced 0
set shift_log [open $::env(REPORTS_DIR)/5_2_eco_shift_hold.txt w]
puts $shift_log "# start end need_slow need_fast pin cell added_slow added_fast setup_after (ps)"

# Insert the scan input cells that the scan shift session sized
dict for {pin_name cell} $scan_in_cells {
  set pin [get_pins $pin_name]
  lassign [[eco_pin_inst $pin] getLocation] px py
  set name "eco_scan_in_hold_$delay_count"
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name $name -net_name "${name}_net"
  set inst [eco_pin_inst [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[[$inst getMaster] getName] ne $cell} {
    error "eco: scan input delay cell $name was not inserted at $pin_name"
  }
  eco_estimate [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  puts $shift_log "scan_in $pin_name - - $pin_name $cell sized in scan shift"
  incr delay_count
}

set left 0
foreach key [lsort [dict keys $needs]] {
  lassign $key from_name to_name
  if {[dict exists $scan_in_cells $to_name]} {
    continue
  }
  # Leave a register's path into a scan input to the functional hold repair
  # below, which reads it on the same tree branches, where it is no better
  # than in shift
  set base_slow [dict get $needs $key base_slow]
  set base_fast [dict get $needs $key base_fast]
  if {[string match */SI $to_name] && $base_slow ne "" && $base_fast ne "" &&
      $base_slow <= [dict get $needs $key slow] + 1.0 && $base_fast <= [dict get $needs $key fast] + 1.0} {
    puts $shift_log [format "%s %s left to hold repair: functional hold %.1f %.1f" $from_name $to_name $base_slow $base_fast]
    incr left
    continue
  }
  set from [eco_object $from_name]
  set to [eco_object $to_name]
  set slow_before [eco_path_slack $from $to min slow]
  set fast_before [eco_path_slack $from $to min fast]
  if {$slow_before eq "" || $fast_before eq "" || [dict get $needs $key base_slow] eq "" || [dict get $needs $key base_fast] eq ""} {
    puts $shift_log "$from_name $to_name no functional path"
    incr unplaced
    continue
  }
  # What the path still needs: its shift need less what its functional
  # slack gained since the start of the session
  set need_slow [expr {$shift_margin - [dict get $needs $key slow] - ($slow_before - [dict get $needs $key base_slow])}]
  set need_fast [expr {$shift_margin - [dict get $needs $key fast] - ($fast_before - [dict get $needs $key base_fast])}]
  if {$need_slow <= 0 && $need_fast <= 0} {
    puts $shift_log [format "%s %s met by earlier cells" $from_name $to_name]
    continue
  }
  # Pick the input pin with the most functional setup slack through it
  set best ""
  set best_slack -1e30
  foreach pin [eco_path_input_pins $from $to] {
    set slack [get_property $pin slack_max]
    if {$slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  if {$best eq "" || $best_slack < $shift_setup_margin} {
    puts $shift_log [format "%s %s %.1f %.1f none: best setup slack %.1f" $from_name $to_name $need_slow $need_fast $best_slack]
    incr unplaced
    continue
  }
  set pin_name [get_full_name $best]
  set best_inst [eco_pin_inst $best]
  if {$best_inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  lassign [$best_inst getLocation] px py
  set name "eco_shift_hold_$delay_count"
  insert_buffer -buffer_cell [lindex $delay_ladder 0] -load_pins [list $best] \
    -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] -buffer_name $name -net_name "${name}_net"
  # insert_buffer may number the name it is given: the new cell is the
  # driver of the pin now
  set inst ""
  foreach driver [get_pins -of_objects [get_nets -of_objects $best] -filter "direction == output"] {
    set inst [eco_pin_inst $driver]
  }
  if {$inst eq "" || $inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} {
    error "eco: delay cell $name was not inserted at $pin_name"
  }
  set name [$inst getName]
  eco_estimate [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  # Step up the ladder until the need is met or the setup margin is reached
  set kept ""
  set kept_gain {}
  foreach cell $delay_ladder {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set added_slow [expr {[eco_path_slack $from $to min slow] - $slow_before}]
    set added_fast [expr {[eco_path_slack $from $to min fast] - $fast_before}]
    set setup_after [get_property [get_pins $name/A] slack_max]
    if {$setup_after < $shift_setup_margin} {
      break
    }
    set kept $cell
    set kept_gain [list $added_slow $added_fast $setup_after]
    if {$added_slow >= $need_slow && $added_fast >= $need_fast} {
      break
    }
  }
  if {$kept eq ""} {
    # Take the cell out again: its loads return to its input net
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] > 0} {
      error "eco: delay cell $name drives a port"
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    eco_estimate [list $in_net]
    puts $shift_log [format "%s %s %.1f %.1f %s none: setup" $from_name $to_name $need_slow $need_fast $pin_name]
    incr unplaced
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $kept]
  lassign $kept_gain added_slow added_fast setup_after
  if {$added_slow < $need_slow || $added_fast < $need_fast} {
    incr partial
  }
  puts $shift_log [format "%s %s %.1f %.1f %s %s %.1f %.1f %.1f" $from_name $to_name $need_slow $need_fast \
    $pin_name $kept $added_slow $added_fast $setup_after]
  incr delay_count
  flush $shift_log
}
close $shift_log
# The timer's worst slack kept a vertex of a cell taken out again (-1204.7 ps
# at SS on c4, with no path under -100 ps reported): time the design afresh.
sta::delays_invalid
eco_log "scan shift hold: $delay_count delay cells ($partial short of their need), $unplaced needs without a place, $left left to hold repair"
eco_report "after the scan shift hold cells"
eco_guard "the scan shift hold cells"

# 6. Functional hold, then setup again
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
eco_report "after hold repair"
# The delay cells of the hold repairs stay: buffer removal is skipped.
# Every delay cell, old and new, is held again, so that setup repair cannot
# size away what hold and scan shift need.
set held [eco_delay_cells]
set_dont_touch $held
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -skip_buffer_removal -verbose
unset_dont_touch $held
eco_report "after the last setup repair"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [eco_footprint [lindex [dict get $before $name] 0]] eq [eco_footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins are new, resized or moved
set new 0
set resized 0
set swapped 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr new
  } elseif {[eco_footprint [lindex [dict get $before $name] 0]] ne [eco_footprint $master]} {
    incr resized
  } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]} {
    incr moved
  } else {
    if {[lindex [dict get $before $name] 0] ne $master} {
      incr swapped
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose connections changed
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
eco_log "$new new, $resized resized, $moved moved and $swapped threshold voltage swapped cells; [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_2_eco.rpt

if {$::env(LLC_ECO_ROUTE)} {
  # Route the whole design again from the guides, as the detailed routing
  # stage does: the global routes of the untouched nets are those of that
  # stage. Keeping the wires of the untouched nets does not serve: on c4,
  # with the wires of the 3,956 touched nets removed, the router took 25
  # minutes for its first pass on 12 threads and stopped in its third with
  # DRT-1231 on a kept net's pin (u_mbist.bist_cycles[8]$_SDFF_PN0_/SE),
  # since it computes access points only for the pins of unrouted nets
  # (0 instance terminals with access points in its pin access report).
  set removed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  eco_log "wires of $removed nets removed ([dict size $touched] nets touched by the edits)"
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    error "eco: $mode: the design has unrouted nets"
  }
  eco_log "routed"
  filler_placement $::env(FILL_CELLS)
  check_placement
}

report_design_area
# The database is written before the extraction, since extract_parasitics
# drops the router's patches from the wires: on c5, written after it, the
# layout lost them all, and sign-off's routing check found 30,892 M2 min area
# and 7,888 corner spacing misses, its drc V1.M2.EN.2 and M3.S.6 markers, and
# its lvs 13 M2 shapes missing from the GDS, where the router had ended with
# 0 violations.
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"
if {$::env(LLC_ECO_ROUTE)} {
  eco_extract $::env(RESULTS_DIR)/5_2_eco_after.spef
  eco_read_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
  eco_report "after routing"
}
