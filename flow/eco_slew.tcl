# Slew ECO on the routed database: buffers for the far loads of long nets
#
# On run r2's routed database (5_2_route.odb, its extraction), 25 pins missed
# the Liberty slew limit of 320 ps at SS and 20 at TT and FF (sign-off's
# electrical check), the 20 the loads of one net:
# place18048 (BUFx10) drives 22 AOI21 gates of the wb_data output select
# along the east edge with 25.5 ps of slew at its pin, and the wire's
# resistance takes the far loads to 386.5 ps. The design rule repair of the
# ECO's functional session judges a net by its driver and left 20 misses.
# This session reads the routed extraction, and puts the far-load buffers of
# flow/eco_far_loads.tcl (bound: the limit less LLC_ECO_SLEW_MARGIN percent)
# on the nets over it. It legalizes the new cells
# alone, places the filler cells again, routes the changed nets and writes
# the database, for the final stage to read.
#
# Environment: LLC_ECO_IN, LLC_ECO_OUT (file names in RESULTS_DIR),
# LLC_ECO_SPEF (the extraction of LLC_ECO_IN), LLC_ECO_SLEW_MARGIN,
# LLC_ECO_SLEW_BUFFER (the buffer cell).
#
# Not a stage of make final: the functional ECO session inserts the same
# buffers before it routes the design again (flow/eco.tcl, step 2b). Its one trial, on r2's routed database
# (5_2_route.odb with 5_2_eco_before.spef, margin 10, BUFx6f_ASAP7_75t_L, 4
# threads), found 5 nets with loads over 288 ps (net18047's 20 far loads among
# them; 4 driver pins and 1 port left alone), placed 5 buffers and removed the
# wires of 10 nets (before the rule for weak drivers was added, so every
# buffer went to its loads' centre), and was then killed for memory 6 minutes into its
# detailed routing (33.5 GB resident, beside a sign-off run): the router works
# on the whole layout even for a few nets. Run it with the flow's make
# variables as
#   make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/eco_slew.tcl \
#     RUN_LOG_NAME_STEM=5_2_eco_slew LLC_ECO_IN=... LLC_ECO_OUT=... \
#     LLC_ECO_SPEF=... LLC_ECO_SLEW_MARGIN=10 LLC_ECO_SLEW_BUFFER=BUFx6f_ASAP7_75t_L

set started [clock seconds]
proc eco_log {text} {
  puts "eco: slew: $text ([expr {[clock seconds] - $::started}] s)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
}
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

proc eco_slew_report {label} {
  set text ""
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append text [format " %s setup %.1f hold %.1f," $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  eco_log "$label:$text [sta::max_slew_violation_count] slew misses"
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
eco_slew_report "before, against the library limits"

set bound [expr {320.0 * (1.0 - $::env(LLC_ECO_SLEW_MARGIN) / 100.0)}]
source $::env(LLC_FLOW_DIR)/eco_far_loads.tcl
global_route -start_incremental
set new_cells [eco_far_load_buffers $::env(LLC_ECO_SLEW_MARGIN) $::env(LLC_ECO_SLEW_BUFFER) \
  $::env(REPORTS_DIR)/eco_slew_violators.txt]
if {[llength $new_cells] == 0} {
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
  eco_log "nothing to mend; wrote $::env(LLC_ECO_OUT)"
  exit
}

# Legalize the new cells alone, between the filler cells placed again
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement

# Nets of the new cells: their wires go, and the router routes them again
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_log "[llength $new_cells] buffers placed, wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_5_2_eco_slew.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_slew_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_slew.log \
  -drc_report_iter_step 5 -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "eco: slew: the design has unrouted nets"
}
eco_log "routed"
# The database is written before the extraction, which drops the router's
# patches from the wires (flow/eco.tcl)
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"

# Read the routes back: extraction with the platform's via resistance, as in
# flow/eco.tcl, and the pins over the session's bound
define_process_corner -ext_model_index 0 X
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(LLC_ECO_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_max_transition $bound [current_design]
eco_slew_report "after routing, against $bound ps"
