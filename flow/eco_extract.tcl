# Parasitics of the routed database for the threshold-voltage ECO
source [file join [file dirname [info script]] common.tcl]
read_physical_db $out_dir/9_route.odb

# Extraction has a session of its own, since a detailed route after
# extract_parasitics in one session broke nets that it never touched
# (DRT-0206).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/9_route.spef
