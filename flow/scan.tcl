# Scan: every flop becomes its scan twin, with SE on scan_en; chains are stitched after global placement
source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> base suffix]} {
    continue
  }
  set index [lsearch -exact $scan_twin $base]
  if {$index < 0 || $index % 2 != 0} {
    fail "no scan twin for $master"
  }
  set twin [$db findMaster [lindex $scan_twin [expr {$index + 1}]]$suffix]

  # dbInst swapMaster needs equal pins, so the flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] has no scan twin"
  }
}

global_connect
check_supplies
save_stage 4_scan
