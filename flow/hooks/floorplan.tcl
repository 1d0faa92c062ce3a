# Macro and pin placement

# Write the outline for the floorplan generator
set floorplan_odb $::env(OBJECTS_DIR)/floorplan_outline.odb
set floorplan_tcl $::env(OBJECTS_DIR)/floorplan_placement.tcl
write_db $floorplan_odb

# Generate and apply the placement
exec openroad -python -exit $::env(FLOORPLAN_PY) --odb $floorplan_odb --out $floorplan_tcl >@ stdout 2>@ stderr
source $floorplan_tcl
