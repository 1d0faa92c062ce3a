# Mode constraints and timing at placement

set mode $::env(LLC_MODE)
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
log_begin $sdc_log
read_sdc flow/sdc/$mode.sdc
log_end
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
set setup_report $reports/$mode.check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set problems [expr {[file size $setup_report] > 0}]
puts "check_mode: $mode check_setup [expr {$problems ? "reports problems, see $setup_report" : "clean"}]"
if {$problems} {
  set failed 1
}

# Time the mode
estimate_parasitics -placement
set summary $reports/$mode.$stage.txt
report_worst_slack -max -corner slow > $summary
report_tns >> $summary
report_worst_slack -min -corner fast >> $summary
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $summary
set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "check_mode: $mode worst setup slack [format %.1f $setup_ps] ps, worst hold slack [format %.1f $hold_ps] ps"

if {$failed} {
  puts "check_mode: $mode FAILED"
} else {
  puts "check_mode: $mode passed"
}
