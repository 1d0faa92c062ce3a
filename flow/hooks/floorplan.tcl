# Macro and pin placement

# Write the outline for the floorplan generator
set floorplan_odb $::env(OBJECTS_DIR)/floorplan_outline.odb
set floorplan_tcl $::env(OBJECTS_DIR)/floorplan_placement.tcl
set pin_order $::env(OBJECTS_DIR)/pin_order.txt
write_db $floorplan_odb

# Generate the macro placement and the pin order
exec openroad -python -exit $::env(FLOORPLAN_PY) --odb $floorplan_odb --out $floorplan_tcl --pins $pin_order >@ stdout 2>@ stderr
source $floorplan_tcl

# Place the pins from the pin order
set handle [open $pin_order]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line edge order name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
close $handle
