# Layout picture
# Usage: openroad -no_init -exit scripts/layout_picture.tcl, with DATABASE and
# PICTURE in the environment (ROUTED shows the wires); the GUI needs a
# display (xvfb-run serves).

read_db $::env(DATABASE)

# Hide the supply nets, and show either the routing or the cell density
set picture_script [file join [file dirname $::env(PICTURE)] picture_body.tcl]
set body [open $picture_script w]
puts $body {gui::set_display_controls "Nets/Power" visible false}
puts $body {gui::set_display_controls "Nets/Ground" visible false}
if {![info exists ::env(ROUTED)]} {
  puts $body {gui::set_display_controls "Nets/Signal" visible false}
  puts $body {gui::set_display_controls "Nets/Clock" visible false}
  puts $body {gui::set_display_controls "Heat Maps/Placement Density" visible true}
}
puts $body "save_image -resolution 0.5 $::env(PICTURE)"
close $body

gui::show "source $picture_script" false
