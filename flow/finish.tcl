# Final database, DEF, netlist and parasitics of the routed block
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 9_route
set_propagated_clock [all_clocks]

check_placement -verbose
global_connect
check_supplies
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# parasitics from the platform's extraction rules, one file for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_stage final
