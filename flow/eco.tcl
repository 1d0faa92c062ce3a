# ECO round on the routed database
#
# One round repairs one mode's constraints on the extracted parasitics of the
# routed layout, legalizes the new and resized cells only, and updates the
# global routes of the nets they touch. Each mode gets a session of its own:
# the sign-off SDC library (sdc.tcl) keeps one set of input delays with reference pins a session,
# so the scan shift constraints cannot follow the functional ones in one
# session. The last round routes the whole design again from the updated
# guides: on c1 the detailed router, given the routed design and the nets of
# 3,574 new cells, assigned tracks to every net again and stood at 1.15
# million violations a third of the way through its first pass, and on t1e,
# with the wires of only the touched nets removed, at 956,841 after 30%.
#
# Environment: LLC_ECO_MODE (an SDC of flow/sdc), LLC_ECO_IN and LLC_ECO_OUT
# (database names in RESULTS_DIR), LLC_ECO_ROUTE (1: detailed routing and
# filler cells after the edits), margins in ps: LLC_ECO_HOLD_MARGIN,
# LLC_ECO_SETUP_MARGIN, LLC_ECO_SLEW_MARGIN (percent), LLC_ECO_CLOCK_SLEW.

set mode $::env(LLC_ECO_MODE)
set tag "eco_$mode"
set started [clock seconds]
proc eco_log {text} {
  puts "eco: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the routed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# Hold repair may use the delay cells, as after the tree
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

# Extract the routed parasitics and read them at both corners
# The extraction rules carry no via resistance: the cuts get the platform's
# values (setRC.tcl, in kilo-ohms there).
proc eco_extract {name} {
  if {![info exists ::eco_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner X
  }
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack and slew misses at each corner
proc eco_report {label} {
  set text ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f ps," $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  append text [format " setup TNS %.0f ps, hold TNS %.0f ps, %d slew, %d capacitance misses" \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  eco_log "$label:$text"
}

# Cells as they stand: master and location
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

eco_extract 5_2_${tag}_before
# Nets that change here, and nets an earlier round changed, which have no
# wires yet, are estimated from their Steiner trees. The estimate needs a
# layer for its cut resistance (the platform's wire values have none):
# signal nets on M3, clock nets on M5, where the tree was built.
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr unrouted
  }
}
eco_log "$unrouted nets without wires estimated"
eco_report "before"

# Keep the global routes, so that only the nets changed here are routed again
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental
set before [eco_snapshot]

# In scan shift the functional inputs are timed against tck's mean arrival,
# which the core domain's registers saw up to 211 ps later at SS on run c1,
# so their hold misses here. Delay cells on those inputs cost the same
# inputs' functional setup: on e1 the 796 cells of such a repair took the
# functional setup slack to -197 ps. The mesh request and response inputs
# (0.299 ns to the capture register) and the APB inputs are therefore left
# out of this repair, and their misses stay listed with their figures. The
# fill and writeback inputs have 0.534 ns, and on the designed tree of t1
# they held the worst shift misses (fill_err, -67.6 ps at SS), so they are
# repaired here, and the functional round's setup repair and setup margin
# follow. This bound holds in this session only and is not part of the
# mode's constraints.
if {$mode eq "scan_shift"} {
  set_false_path -hold -from [get_ports -filter "direction == input" {req_* rsp_ready apb_p*}]
}
set extra_nets {}

if {$mode eq "func"} {
  source $::env(LLC_FLOW_DIR)/eco_func.tcl
}

# Repair hold in this mode's constraints
# The margin covers the typical corner, which lies between the two read here.
repair_timing -hold -hold_margin $::env(LLC_ECO_HOLD_MARGIN) -setup_margin $::env(LLC_ECO_SETUP_MARGIN) -verbose
eco_report "after hold repair"

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the cells that are new, resized or moved
set new 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr new
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $now} {
    incr moved
  }
}
eco_log "$new new, $resized resized and $moved moved cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_2_$tag.rpt

if {$::env(LLC_ECO_ROUTE)} {
  # Route the whole design again from the updated guides, as the detailed
  # routing stage does. Keeping the wires of the nets that the edits did not
  # touch does not serve: on t1e (2,986 new cells) the router stood at
  # 956,841 violations 30% through its first pass, as on c1.
  set removed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  eco_log "wires of $removed nets removed"
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_${tag}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$tag.log \
    -drc_report_iter_step 5 -verbose 1 {*}$route_args
  if {![design_is_routed]} {
    error "eco: $mode: the design has unrouted nets"
  }
  eco_log "routed"
  filler_placement $::env(FILL_CELLS)
  check_placement

  # Report the result on its own extraction
  eco_extract 5_2_${tag}_after
  eco_report "after routing"
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"
