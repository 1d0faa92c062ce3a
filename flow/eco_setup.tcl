# Last ECO session on the routed database: threshold voltage swaps on setup
# misses, and on the tag macros' clock delay cells
#
# The routes of the ECO's functional session give other wires than its
# estimates: on c5 its functional reading went from +5.0 ps of setup at SS
# before routing to -40.8 ps after (43 endpoints, every one a mesh input's
# capture path through its scan shift delay cell). This session reads the
# routed extraction, and each round swaps the data path cells of every path
# under zero setup slack at SS one flavour faster (RVT to LVT, LVT to SLVT),
# clock cells, clock gates and registers aside. The flavours share their
# layout, so no wire changes and the extraction stays that of the routes.
#
# Paths under LLC_ECO_VT_MARGIN ps get the same swaps, since sign-off reads
# some paths a few ps worse than this session does. On run c8 it read
# u_mbist.load_retire_line[1] into u_mbist.data_new, eleven RVT gates, at
# +0.03 ps, where this session saw no miss. On a register to register path
# every cell is swapped. On a path from an input port or into a macro or an
# output port, whose hold needs are the tight ones (the scan shift delay
# cells on the mesh inputs, the macros' input hold), a cell is swapped only
# if the worst hold path through it keeps LLC_ECO_VT_HOLD_GUARD ps at FF in
# this session's functional reading; the other modes' hold is sign-off's to
# judge. Every cell of a path under zero is swapped.
#
# Environment: LLC_ECO_IN, LLC_ECO_OUT (file names in RESULTS_DIR),
# LLC_ECO_SPEF (the extraction of LLC_ECO_IN), LLC_ECO_SETUP_ROUNDS,
# LLC_ECO_VT_MARGIN, LLC_ECO_VT_HOLD_GUARD, LLC_ECO_TAG_HOLD_GUARD.

set started [clock seconds]
proc eco_log {text} {
  puts "eco: setup: $text ([expr {[clock seconds] - $::started}] s)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
}

# The database keeps the brackets of bus bits escaped
proc eco_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_setup_report {label} {
  set text ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f," $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  set misses [llength [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  eco_log "$label:$text $misses setup misses at SS"
}

# A path whose two ends are registers: a start with an instance and an end
# on a flip-flop's pin
proc eco_register_path {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    return 0
  }
  set inst [eco_db_inst [string range $end 0 [expr {[string last / $end] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: setup: no instance for $end"
  }
  return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

set vt_margin $::env(LLC_ECO_VT_MARGIN)
eco_setup_report "before"

# Tag macro clock flavour
# The tag macros' address inputs come through the hazard compares and the
# head selection, whose shared tail is SLVT after the functional session, so
# further swaps on those paths gain nothing (run r2: 5 misses at SS down to
# -3.7 ps, all into tag macros 1 and 2, after four rounds). The functional
# session's delay cell on each tag macro's clock (flow/eco.tcl, step 0b)
# moves slack from the reads to the inputs; one flavour slower (LVT to RVT,
# same layout) moves about 8 more ps. A macro whose worst input setup at SS
# is under the margin gets the slower cell, and keeps it only if the lesser
# of its input and read setup slacks at SS rises and its input hold at FF
# keeps LLC_ECO_TAG_HOLD_GUARD ps; otherwise the cell goes back. In a timing
# probe on r2's threshold voltage database (5_3_fillcell.odb, its
# extraction), all four cells in RVT gave tag macro 2 inputs +13.6, reads
# +4.8 and input hold at FF +7.9 ps (from -3.7, +25.6 and +14.8 ps).
proc eco_tag_slacks {m} {
  set macro [get_cells u_tag_lookup.u_tag_sram_$m.u_macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set in_setup [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner slow] 0] slack]
  set read_setup [get_property [lindex [find_timing_paths -from $macro -path_delay max -corner slow] 0] slack]
  set in_hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min -corner fast] 0] slack]
  return [list $in_setup $read_setup $in_hold]
}
set tag_swaps 0
foreach m {0 1 2 3} {
  # The delay cell drives the macro's clock gate
  set gate_clock [get_pins u_tag_lookup.u_tag_sram_$m.u_clock_gate.u_icg/CLK]
  set driver [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"]
  set dname [get_full_name $driver]
  set cell [eco_db_inst [string range $dname 0 [expr {[string last / $dname] - 1}]]]
  if {$cell eq "NULL" || ![string match eco_tag_clock_* [$cell getName]]} {
    eco_log "tag macro $m: no tag clock delay cell, left alone"
    continue
  }
  set master [[$cell getMaster] getName]
  lassign [eco_tag_slacks $m] in_setup read_setup in_hold
  set text [format "tag macro %d (%s): inputs %.1f, reads %.1f ps at SS, input hold %.1f ps at FF" \
    $m $master $in_setup $read_setup $in_hold]
  if {$in_setup >= $vt_margin || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    eco_log "$text; left as it is"
    continue
  }
  set slower [$db findMaster ${base}_ASAP7_75t_R]
  if {$slower eq "NULL"} {
    error "eco: setup: no RVT flavour of $master"
  }
  $cell swapMaster $slower
  lassign [eco_tag_slacks $m] in_after read_after hold_after
  set text [format "%s; in RVT: inputs %.1f, reads %.1f, hold %.1f ps" $text $in_after $read_after $hold_after]
  if {min($in_after, $read_after) > min($in_setup, $read_setup) && $hold_after >= $::env(LLC_ECO_TAG_HOLD_GUARD)} {
    eco_log "$text; kept"
    incr tag_swaps
  } else {
    $cell swapMaster [$db findMaster $master]
    eco_log "$text; put back"
  }
}
eco_setup_report "after $tag_swaps tag macro clock cells in RVT"
set swapped 0
for {set round 1} {$round <= $::env(LLC_ECO_SETUP_ROUNDS)} {incr round} {
  # The paths under the margin, and those of them whose cells need the hold
  # guard
  set paths {}
  set misses 0
  set guarded {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $vt_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths $path
    if {[get_property $path slack] < 0} {
      incr misses
    } elseif {![eco_register_path $path]} {
      dict set guarded $path 1
    }
  }
  eco_log "round $round: [llength $paths] paths under $vt_margin ps, $misses of them under zero, [dict size $guarded] with the hold guard"
  if {[llength $paths] == 0} {
    break
  }
  # The cells of those paths, collected before any hold path is searched,
  # since a new search frees the paths found before it. A cell on any path
  # without the guard goes without it.
  set count 0
  set kept 0
  set seen {}
  set cells {}
  foreach path $paths {
    set guard [dict exists $guarded $path]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[dict exists $seen $inst_name]} {
        if {!$guard} {
          dict set cells $inst_name [list $name 0]
        }
        continue
      }
      dict set seen $inst_name 1
      dict set cells $inst_name [list $name $guard]
    }
  }
  dict for {inst_name cell} $cells {
    lassign $cell name guard
    set inst [eco_db_inst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: setup: no instance for $name"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] || [string match ICG* $master] ||
        [string match *DFF* $master] || [string match SDF* $master] || [string match clk* $inst_name]} {
      continue
    }
    if {$guard} {
      set hold_paths [find_timing_paths -path_delay min -through [get_pins $name] -corner fast]
      if {[llength $hold_paths]} {
        set hold [get_property [lindex $hold_paths 0] slack]
        if {$hold < $::env(LLC_ECO_VT_HOLD_GUARD)} {
          eco_log "round $round: $inst_name kept, hold [format %.1f $hold] ps at FF"
          incr kept
          continue
        }
      }
    }
    set target [$db findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
    if {$target eq "NULL"} {
      continue
    }
    $inst swapMaster $target
    incr count
  }
  incr swapped $count
  eco_setup_report "round $round, $count cells swapped one flavour faster, $kept kept for hold"
  if {$count == 0} {
    break
  }
}
eco_log "$swapped swaps in all"
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"
