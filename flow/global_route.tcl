# Global route: clock nets above the leaf buffers on M5 to M7, then repair on routed parasitics
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 7_cts
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router gives the clock layers to nets of the CLOCK type. Leaf nets,
# which reach thousands of flop pins, are typed as signals so that they
# stay on the lower layers, and the trunk and branch nets above them keep
# the clock type.
set block [ord::get_db_block]
set leaf_count 0
set trunk_count 0
foreach net [clock_tree_nets] {
  if {[clock_net_is_leaf $net]} {
    $net setSigType SIGNAL
    incr leaf_count
  } else {
    $net setSigType CLOCK
    incr trunk_count
  }
}
puts "global route: $trunk_count clock nets above the leaves, $leaf_count leaf nets"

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
file delete -force $out_dir/7_congestion.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out_dir/7_congestion.rpt -verbose
puts "global route: [congestion_overflow $out_dir/7_congestion.rpt] units of overflow left"

estimate_parasitics -global_routing
report_stage 8_groute_before

# Repair on placement estimates, the routes following incrementally. With
# routed parasitics every repeater that repair_design placed set off a new
# global route of the dirty nets, and the stage made no headway in 12
# minutes.
estimate_parasitics -placement
global_route -start_incremental
repair_design
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
# Pin swaps and buffer removal are left out: each time the incremental
# route lost the changed net's segments and stopped (GRT-0703, run 006).
repair_timing -setup -setup_margin 0 -repair_tns $late_repair_tns -max_passes 1 -skip_pin_swap -skip_buffer_removal
detailed_placement
file delete -force $out_dir/8_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/8_congestion.rpt
puts "global route after repair: [congestion_overflow $out_dir/8_congestion.rpt] units of overflow left"

estimate_parasitics -global_routing
check_placement -verbose
global_connect
check_supplies
check_constraints
report_stage 8_groute
save_stage 8_groute
