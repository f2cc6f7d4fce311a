# The hold stage with a 12 ps hold target, so that it repairs more, and
# its detailed route ended at iteration 1, which leaves violations that the
# stage must stop on
trace add variable ::eco_hold_target write {apply {{name1 name2 op} {
  set ::eco_hold_target 12.0
}}}
rename detailed_route detailed_route_full
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    lset args [expr {$index + 1}] 1
  }
  detailed_route_full {*}$args
}
source flow/eco_hold.tcl
