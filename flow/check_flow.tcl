# Placed design checks

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_3_place_gp"}]
set scratch $::env(REPORTS_DIR)/check_flow
file mkdir $scratch
set failures {}

# Record a result
proc report_check {name ok detail} {
  upvar failures failures
  if {$ok} {
    puts "check_flow: $name ok $detail"
  } else {
    puts "check_flow: $name FAILED $detail"
    lappend failures $name
  }
}

# Count the lines of a file that match a pattern
proc count_matches {path pattern} {
  set count 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp -- $pattern $line]} {
      incr count
      puts "  $line"
    }
  }
  close $handle
  return $count
}

# Read the placed database with the flow's libraries
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 2_floorplan.sdc

# Check the flow's own SDC reads
set unmatched_pattern {STA-[0-9]+\] [a-z ]+ '[^']*' not found|STA-[0-9]+\] no valid objects|^Error}
set unmatched 0
foreach log [glob -nocomplain $::env(LOG_DIR)/1_synth.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log] {
  incr unmatched [count_matches $log $unmatched_pattern]
}
report_check flow_sdc [expr {$unmatched == 0}] "($unmatched unmatched objects in the flow logs)"

# Check macro placement
set block [ord::get_db_block]
set movable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr movable
    }
  }
}
report_check macros_fixed [expr {$movable == 0}] "($movable macros not fixed)"

# Drop the movable cells from this session, which leaves the macros and taps
# to check_placement. Global placement has not legalized the cells yet.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
# Check that macros lie in the core, on the grid, and apart
# check_placement passes fixed macros that overlap, so they are compared here.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set misplaced 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  if {!$inside || !$on_grid} {
    puts "  [$inst getName] [expr {$inside ? "" : "outside the core"}] [expr {$on_grid ? "" : "off the grid"}]"
    incr misplaced
  }
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
report_check macro_bounds [expr {$misplaced == 0}] "($misplaced macros outside the core or off the grid)"
report_check macro_overlap [expr {$overlaps == 0}] "($overlaps overlapping macro pairs)"

set placement_report $scratch/check_placement.txt
set legal [expr {![catch {check_placement -verbose -report_file_name $placement_report} message]}]
report_check macro_placement $legal $message

# Check the supply nets
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $scratch/$net.grid.rpt} message]}]
  report_check grid_$net $grid_ok $message
}

if {[llength $failures]} {
  puts "check_flow: FAILED [join $failures {, }]"
  exit 1
}
puts "check_flow: all checks passed"
