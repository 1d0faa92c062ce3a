# Timing model read in a wrapper

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)

# Write a wrapper whose ports go straight to the model
set handle [open $::env(VIEWS_NETLIST)]
set declarations {}
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
}
close $handle
if {![llength $names]} {
  error "no ports in $::env(VIEWS_NETLIST)"
}
set wrapper $work/wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module llc_bank_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  llc_bank u_bank ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle

# Read the model and link the wrapper
read_liberty $::env(VIEWS_LIB)
read_verilog $wrapper
link_design llc_bank_wrapper
puts "compare_model: $corner: model linked with [llength $names] ports"

# Take the clocks from the functional constraints
set handle [open $::env(VIEWS_SDC)]
set clocks 0
while {[gets $handle line] >= 0} {
  if {[string match "create_clock *" $line]} {
    eval $line
    incr clocks
  }
}
close $handle
if {$clocks != 3} {
  error "expected clk, pclk and tck in $::env(VIEWS_SDC), found $clocks clocks"
}
set_propagated_clock [all_clocks]

# Time each compared port from its pin, with the block's output load
source [file dirname [info script]]/port_timing.tcl
foreach {interface clock inputs outputs} $compared_ports {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  set_load 10 [get_ports $outputs]
}
write_port_figures $::env(VIEWS_OUT) model $corner
puts "compare_model: $corner: model figures written"
