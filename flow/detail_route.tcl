# Detailed route, antenna repair and fill
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 8_groute

# The router stops after this many passes, and the sign-off routing check
# counts what is left. Run 013 stopped at ten with the count still falling
# (881, 828, 485, 324 in passes seven to ten, two to three minutes each).
set droute_end_iter 30
set_propagated_clock [all_clocks]

lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  global_route -congestion_iterations 100 -congestion_report_file $out_dir/9_congestion.rpt
}

detailed_route -output_drc $out_dir/9_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

# Diodes where the router left antenna faults, then route again
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/9_antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $out_dir/9_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
  incr antenna_rounds
}

filler_placement $fill_cells
global_connect
check_supplies
report_stage 9_route_gr
save_stage 9_route
