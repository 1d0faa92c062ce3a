# Mode constraints and timing at placement

set mode $::env(LLC_MODE)
set sdc [expr {[info exists ::env(LLC_SDC)] ? $::env(LLC_SDC) : "flow/sdc/$mode.sdc"}]
set stage $::env(FLOW_STAGE)
set reports $::env(REPORTS_DIR)/modes
file mkdir $reports
set failed 0

# Read the placed database with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the mode's constraints and look for objects they miss
set sdc_log $reports/$mode.sdc.log
tee -file $sdc_log [list read_sdc $sdc]
set unmatched 0
set handle [open $sdc_log]
while {[gets $handle line] >= 0} {
  if {[regexp {STA-[0-9]+\] [a-z ]+ '[^']*' not found|STA-[0-9]+\] no valid objects} $line]} {
    puts "  $line"
    incr unmatched
  }
}
close $handle
puts "check_mode: $mode sdc $unmatched unmatched objects"
if {$unmatched} {
  set failed 1
}

# Look for unconstrained endpoints and clocking faults
# The multiple-clock check is left out. The conditional arcs of the AO22 in
# clock_mux make OpenSTA report every register behind it, with one clock.
set setup_report $reports/$mode.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report

# Find registers behind a clock gate whose SE is held high
# OpenSTA passes no rising edge through such an ICG, so in shift it leaves
# those registers and the ports they feed untimed. signoff times them.
set held_open {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  if {[sta::pin_sim_logic_value [get_pins $gate_name/SE]] ne "1"} {
    continue
  }
  foreach sink [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"] {
    dict set held_open [get_full_name [get_cells -of_objects $sink]] 1
  }
}

# Tell whether an endpoint is such a register, or is fed only by them
proc behind_held_gate {pins held_open} {
  if {![catch {get_cells -of_objects $pins} cell] && [dict exists $held_open [get_full_name $cell]]} {
    return 1
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[catch {get_cells -of_objects $start} cell] || ![dict exists $held_open [get_full_name $cell]]} {
      return 0
    }
  }
  return 1
}

# Count what check_setup reports, less the endpoints that a max delay from an
# asynchronous input constrains, which it lists as unconstrained, and those
# behind a gate held open
set problems 0
set excused 0
set handle [open $setup_report]
while {[gets $handle line] >= 0} {
  if {[regexp {^Warning} $line]} {
    continue
  }
  set name [string trim $line]
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [behind_held_gate $pins $held_open]} {
    incr excused
    continue
  }
  if {[llength $pins]} {
    set bounded 0
    foreach path [find_timing_paths -to $pins -path_delay max] {
      if {[get_property $path slack] < 1e29} {
        set bounded 1
      }
    }
    if {$bounded} {
      continue
    }
  }
  puts "  $line"
  incr problems
}
close $handle
puts "check_mode: $mode check_setup $problems problems, $excused endpoints behind clock gates held open"
if {$problems} {
  set failed 1
}

# Time the mode
estimate_parasitics -placement
set summary $reports/$mode.$stage.txt
sta::redirect_file_begin $summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded
sta::redirect_file_end

# Summarize the worst paths by the units they start and end in
set units [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set from [regsub {\[.*} [lindex [split [get_full_name [get_property $path startpoint]] ./] 0] ""]
  set to [regsub {\[.*} [lindex [split [get_full_name [get_property $path endpoint]] ./] 0] ""]
  set key "$from -> $to"
  if {![dict exists $units $key] || $slack < [lindex [dict get $units $key] 0]} {
    dict set units $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set rows {}
dict for {key worst} $units {
  lappend rows [concat $worst [list $key]]
}
set handle [open $reports/$mode.$stage.units.txt w]
puts $handle [format "%-40s %10s  %s" "start unit -> end unit" "slack ps" "worst path"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack from to key
  puts $handle [format "%-40s %10.1f  %s -> %s" $key $slack $from $to]
}
close $handle
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "check_mode: $mode worst setup slack [format %.1f $setup_ps] ps, worst hold slack [format %.1f $hold_ps] ps"

if {$failed} {
  puts "check_mode: $mode FAILED"
} else {
  puts "check_mode: $mode passed"
}
