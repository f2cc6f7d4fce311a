# Global route: repair on placement estimates, one route of the whole block
# with the clock nets above the leaf buffers on M5 to M7, then repair on the
# router's parasitics
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 7_cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# Repair on placement estimates
# Most slew and hold misses are seen on estimates too, and are cheaper to
# mend before the route than after it. The margin is taken here, since on
# the router's parasitics each repaired net is routed again: with the margin
# there, run 013's repair had not ended after 40 minutes.
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 0 -repair_tns $late_repair_tns -max_passes 1
detailed_placement
check_placement -verbose

lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
# The router gives M5 to M7 to the clock nets that reach no register clock
# pin (the trunk, the branches and the nets to the clock gates); it types
# the nets of the clock network itself from the timing graph, and routes
# the leaf nets like signals.
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Sum of the overflow in a congestion report of the router; a report that
# was not written means none was left
proc congestion_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set total 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> units]} {
      incr total $units
    }
  }
  close $stream
  return $total
}

pin_access
# The route is allowed to end with overflow so that a first pass reaches
# detailed routing and sign-off; what is left is summed from the router's
# report and printed, and the run record must list it.
file delete -force $out_dir/8_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out_dir/8_congestion.rpt -verbose
puts "global route: [congestion_overflow $out_dir/8_congestion.rpt] units of overflow left"

# Repair on the router's parasitics
# Nets that cross the link banks east to west can only use M6 over them, and
# the router sends many of them round the banks' ends, at two to ten times
# their Steiner length, which placement estimates cannot see. The resizer
# reroutes each net that it changes as it works, and the incremental route
# after each legalization reroutes the nets of the cells that moved. On run
# 009c's route that followed 24 pin swaps and 112 buffer removals without
# GRT-0703, and each incremental route took under two minutes.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_design
file delete -force $out_dir/8_congestion_design.rpt $out_dir/8_congestion_timing.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/8_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $route_repair_tns -max_iterations $route_repair_iterations
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/8_congestion_timing.rpt
puts "global route: [congestion_overflow $out_dir/8_congestion_timing.rpt] units of overflow left after repair"
check_placement -verbose

estimate_parasitics -global_routing
global_connect
check_supplies
check_constraints
report_stage 8_groute
save_stage 8_groute
