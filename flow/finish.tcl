# Final database, DEF, netlist and parasitics of the routed block
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 9_setup
set_propagated_clock [all_clocks]

check_placement -verbose
global_connect
check_supplies
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# Parasitics from the platform's extraction rules, which hold one RC corner,
# written once and read for each timing corner by name, so that each corner's
# report has its own. No build has reached this stage yet.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/final.spef
}
report_stage final
