# Port branch flavours on the routed extraction
#
# The port functional session (flow/eco_ports.tcl, step 2b) chooses the
# delay chain of each port register branch on estimated parasitics of the
# branch's new wires. This session reads the routed database and its
# extraction, and sets the flavours of each branch's head buffer, delay
# cells and tail buffer again (same layout, so every wire stays): the
# settings from all SLVT to all RVT, one cell a step, are measured, and of
# those that leave every port register within the target of the mean at
# SS, TT and FF, keep the guards of setup at SS into and from the registers
# below the branch, and keep their hold at FF above its guard (or above its
# routed value, if that is lower), the one that puts the branch's port
# registers nearest the mean is kept. Failing that, the setting with every
# port register nearest the mean that keeps setup is kept. Hold paths then
# left under the guard at any corner take their endpoint's driver one
# flavour slower. It writes LLC_ECO_OUT, which the final stage reads.
#
# Environment: LLC_ECO_IN and LLC_ECO_OUT (file names in RESULTS_DIR),
# LLC_ECO_SPEF (the extraction of LLC_ECO_IN); in ps:
# LLC_ECO_PORT_SKEW_TARGET, LLC_ECO_PORT_SETUP_GUARD and
# LLC_ECO_PORT_HOLD_GUARD, as in flow/eco_ports.tcl.

set mode tune
set started [clock seconds]
proc eco_log {text} {
  puts "eco: ports: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(LLC_FLOW_DIR)/eco_port_common.tcl
eco_port_corners
source $::env(LLC_FLOW_DIR)/eco_liberty.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LLC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(LLC_FLOW_DIR)/sdc/func.sdc
set_propagated_clock [all_clocks]
# LLC_ECO_SPEF=none estimates every net from its placement instead: for
# trials on a database that is not routed
if {$::env(LLC_ECO_SPEF) eq "none"} {
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(LLC_ECO_SPEF)
  }
}

set port_clock clk
set setup_guard $::env(LLC_ECO_PORT_SETUP_GUARD)
set hold_guard $::env(LLC_ECO_PORT_HOLD_GUARD)
set skew_target $::env(LLC_ECO_PORT_SKEW_TARGET)
eco_report "before"
eco_find_port_registers
lassign [eco_spread_all] means distances
eco_log "port registers at SS, TT and FF: [eco_spread_text $means [eco_spread_worst $distances]]"

proc eco_flavour {inst flavour} {
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

proc eco_tune_measure {group_names group_ports} {
  lassign [eco_spread_all] means distances
  set all [eco_spread_worst $distances]
  set own [eco_spread_worst $distances $group_ports]
  lassign [eco_group_slacks $group_names] setup_in setup_from hold_from
  set cells [get_cells [lmap name $group_names { eco_sta_name $name }]]
  set data [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != clk"]
  set hold_in 1e9
  foreach corner $::spread_corners {
    set hold_in [expr {min($hold_in, [eco_slack -to $data -path_delay min -corner $corner])}]
  }
  return [dict create all $all own $own all_max [eco_spread_max $all] own_max [eco_spread_max $own] \
    setup_in $setup_in setup_from $setup_from hold_from $hold_from hold_in $hold_in]
}

proc eco_tune_text {m} {
  set parts {}
  foreach corner $::spread_corners {
    lappend parts [format "%s %+.1f" [dict get $::corner_names $corner] [lindex [dict get $m own $corner] 0]]
  }
  return [format "branch worst %s; all port registers within %.1f ps; setup into %.1f, from %.1f ps at SS, hold from %.1f ps at FF, into %.1f ps at the worst corner" \
    [join $parts ", "] [dict get $m all_max] [dict get $m setup_in] [dict get $m setup_from] [dict get $m hold_from] [dict get $m hold_in]]
}

set branches 0
set changed 0
foreach head [$block getInsts] {
  if {![regexp {^(eco_port_branch_\d+)_head$} [$head getName] -> prefix]} {
    continue
  }
  incr branches
  set tail [$block findInst ${prefix}_tail]
  set delays {}
  for {set k 0} {[set cell [$block findInst ${prefix}_delay_$k]] ne "NULL"} {incr k} {
    lappend delays $cell
  }
  if {$tail eq "NULL"} {
    error "eco: ports: branch $prefix has no tail"
  }
  # The cells that the branch drives, and the cells clocked below them
  set group_names {}
  foreach iterm [[[$tail findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend group_names [$driver getName]
    }
    lappend group_names {*}[eco_clock_sinks $driver]
  }
  set group_names [lsort -unique $group_names]
  set group_ports {}
  foreach name $group_names {
    set sta_name [eco_sta_name $name]
    if {[dict exists $distances $sta_name]} {
      lappend group_ports $sta_name
    }
  }
  set cells [list $head {*}$delays $tail]
  set routed [lmap cell $cells { [$cell getMaster] getName }]
  set now [eco_tune_measure $group_names $group_ports]
  eco_log "branch $prefix as routed ([join $routed " "]): [eco_tune_text $now]"
  set hold_floor [expr {min($hold_guard, [dict get $now hold_from])}]
  set setup_in_floor [expr {min($setup_guard, [dict get $now setup_in])}]
  set setup_from_floor [expr {min($setup_guard, [dict get $now setup_from])}]
  # Settings from fastest to slowest: all SLVT, then one cell a step to
  # LVT, then one a step to RVT
  set settings [list [lrepeat [llength $cells] SL]]
  set setting [lrepeat [llength $cells] SL]
  foreach flavour {L R} {
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lset setting $i $flavour
      lappend settings $setting
    }
  }
  set chosen ""
  set nearest ""
  foreach setting $settings {
    foreach cell $cells flavour $setting {
      eco_flavour $cell $flavour
    }
    set m [eco_tune_measure $group_names $group_ports]
    set feasible [expr {[dict get $m all_max] <= $skew_target && [dict get $m setup_in] >= $setup_in_floor &&
                        [dict get $m setup_from] >= $setup_from_floor && [dict get $m hold_from] >= $hold_floor}]
    eco_log "branch $prefix with [join $setting " "]: [eco_tune_text $m][expr {$feasible ? "" : "; out"}]"
    if {$feasible && ($chosen eq "" || [dict get $m own_max] < [dict get [lindex $chosen 1] own_max])} {
      set chosen [list $setting $m]
    }
    # Failing that, the setting with every port register nearest the mean
    # that keeps setup; the hold step below mends the hold it leaves
    if {[dict get $m setup_in] >= $setup_in_floor && [dict get $m setup_from] >= $setup_from_floor &&
        ($nearest eq "" || [dict get $m all_max] < [dict get [lindex $nearest 1] all_max])} {
      set nearest [list $setting $m]
    }
  }
  # The routed setting measured again must read as before: on a trial with
  # placement parasitics a flavour swap and its undoing did not, since the
  # swapped cells' nets were estimated again
  foreach cell $cells master $routed {
    $cell swapMaster [$db findMaster $master]
  }
  set again [eco_tune_measure $group_names $group_ports]
  set drift 0.0
  foreach corner $::spread_corners {
    set drift [expr {max($drift, abs([lindex [dict get $again own $corner] 0] - [lindex [dict get $now own $corner] 0]))}]
  }
  if {$drift > 0.5} {
    eco_log [format "branch %s: the routed setting reads %.1f ps away from its first reading; kept as routed" $prefix $drift]
    continue
  }
  if {$chosen eq "" && $nearest ne "" && [dict get [lindex $nearest 1] all_max] < [dict get $now all_max]} {
    eco_log "branch $prefix: no setting meets every bound; the one with every port register nearest the mean is kept"
    set chosen $nearest
  }
  if {$chosen eq ""} {
    eco_log "branch $prefix: no setting meets every bound; kept as routed"
    continue
  }
  foreach cell $cells flavour [lindex $chosen 0] {
    eco_flavour $cell $flavour
  }
  set masters [lmap cell $cells { [$cell getMaster] getName }]
  if {$masters ne $routed} {
    incr changed
  }
  eco_log "branch $prefix: kept [join $masters " "]: [eco_tune_text [lindex $chosen 1]]"
}
eco_log "$branches port register branches, $changed changed"

# Mend hold by slower flavours
# A branch routed later than its estimate leaves hold misses on the scan
# inputs of its registers, fed straight from a flop clocked early. Delay
# cells would need routing again, so the driver of each missed pin, or the
# driver before a buffer there, goes one flavour slower where setup through
# it at SS keeps the guard.
proc eco_slower {inst} {
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}
proc eco_setup_through {inst} {
  set pins [get_pins -of_objects [get_cells [eco_sta_name [$inst getName]]] -filter "direction == output"]
  return [eco_slack -through $pins -path_delay max -corner slow]
}
set hold_swaps 0
foreach round {1 2 3} {
  set missed {}
  foreach corner $::spread_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_guard -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      dict set missed [get_full_name $endpoint] $endpoint
    }
  }
  eco_log "hold round $round: [dict size $missed] pins under $hold_guard ps at some corner"
  set swapped 0
  dict for {pin_name pin} $missed {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set before 1e9
    foreach corner $::spread_corners {
      set before [expr {min($before, [eco_slack -to $pin -path_delay min -corner $corner])}]
    }
    set drivers {}
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [llength $drivers] < 2} {
      set inst [$driver getInst]
      lappend drivers $inst
      if {![string match {HB*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
        break
      }
      set driver NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set driver [[$input getNet] getFirstOutput]
          break
        }
      }
    }
    foreach inst $drivers {
      if {[eco_is_clock_cell $inst]} {
        continue
      }
      set master [$inst getMaster]
      set slower [eco_slower $inst]
      if {$slower eq "" || $slower eq "NULL"} {
        continue
      }
      set setup_before [eco_setup_through $inst]
      $inst swapMaster $slower
      set after 1e9
      foreach corner $::spread_corners {
        set after [expr {min($after, [eco_slack -to $pin -path_delay min -corner $corner])}]
      }
      set setup_after [eco_setup_through $inst]
      if {$after > $before && $setup_after >= min($setup_guard, $setup_before)} {
        incr swapped
        eco_log [format "hold %s: %s to %s, hold %.1f to %.1f ps, setup through it %.1f to %.1f ps at SS" $pin_name \
          [$inst getName] [$slower getName] $before $after $setup_before $setup_after]
        break
      }
      $inst swapMaster $master
    }
  }
  incr hold_swaps $swapped
  if {!$swapped} {
    break
  }
}
eco_log "hold: $hold_swaps cells one flavour slower"
lassign [eco_spread_all] means distances
eco_log "port registers at SS, TT and FF: [eco_spread_text $means [eco_spread_worst $distances]]"
eco_report "after"
orfs_write_db $::env(RESULTS_DIR)/$::env(LLC_ECO_OUT)
eco_log "wrote $::env(LLC_ECO_OUT)"
