# Deliberate fault for the threshold-voltage ECO: LVT logic cells swapped to SLVT until the share stands at the limit.
# Run: ODB=9_route.odb FAULT_ODB=out.odb openroad -exit tests/faults/slvt_full.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set cells 0
set slvt 0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  } elseif {[$master getType] eq "CORE" && ![$master isSequential]} {
    lappend logic $inst
  }
}
set limit [expr {int(floor($slvt_share_max * $cells))}]
foreach inst $logic {
  if {$slvt >= $limit} {
    break
  }
  set twin [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "slvt full: $slvt of $cells cells"
write_db $::env(FAULT_ODB)
