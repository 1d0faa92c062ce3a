# Constraints of one mode on the final layout

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)
set corners {SS TT FF}
set started [clock seconds]

proc progress {text} {
  puts "sdc: $::mode: $text ([expr {[clock seconds] - $::started}] s)"
}

# Read the three corners' libraries, the final database and its parasitics
# With every corner loaded, each port budget refers to the register nearest
# the mean clock arrival at all three.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners {*}$corners
set handle [open $::env(VIEWS_LIBRARIES)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] in $corners} {
    foreach library [lrange $line 1 end] {
      read_liberty -corner [lindex $line 0] $library
    }
  }
}
close $handle
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(VIEWS_SPEF)]
}
progress "database and parasitics read"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# Write them out with every query resolved
set written $out.written
write_sdc -digits 3 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
if {![regexp {create_clock -name clk } $text] || ![regexp {set_input_delay } $text]} {
  error "the written constraints have no clk or no input delay"
}
set handle [open $out w]
puts $handle "# llc_bank $mode constraints on the final layout"
puts $handle "# Written by scripts/views/sdc.tcl from flow/sdc/$mode.sdc, which gives the reasons for its exceptions."
puts -nonewline $handle $text
close $handle
progress "wrote $out, [file size $out] bytes"
