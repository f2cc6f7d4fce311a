# The slew stage with its detailed route ended at iteration 1, which leaves
# violations that the stage must stop on
rename detailed_route detailed_route_full
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    lset args [expr {$index + 1}] 1
  }
  detailed_route_full {*}$args
}
source flow/eco_slew.tcl
