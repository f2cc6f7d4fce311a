# Deliberate fault for the floorplan check: one scheduler pin moved to the south edge.
# Run: ODB=placed.odb FAULT_ODB=out.odb openroad -exit tests/faults/move_pin.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm sch_credit] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [$box getDX]
set height [$box getDY]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
write_db $::env(FAULT_ODB)
