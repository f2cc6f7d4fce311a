# Deliberate fault for the threshold-voltage ECO: the SLVT twin of the most used LVT master is one site wider.
# Run: ODB=9_route.odb FAULT_ODB=out.odb openroad -exit tests/faults/wide_twin.tcl
read_db $::env(ODB)
set uses [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_L [$master getName]]} {
    dict incr uses [$master getName]
  }
}
set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]
set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
$twin setWidth [expr {[$twin getWidth] + [[$twin getSite] getWidth]}]
puts "wide twin: [$twin getName] is now [$twin getWidth] wide"
write_db $::env(FAULT_ODB)
