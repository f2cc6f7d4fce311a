# Parasitics of a routed database (EXTRACT_STAGE: 9_route, 9_fix or 9_fix2) for the ECOs
source [file join [file dirname [info script]] common.tcl]
set stage $::env(EXTRACT_STAGE)
read_physical_db $out_dir/$stage.odb

# Extraction has a session of its own, since a detailed route after
# extract_parasitics in one session broke nets that it never touched
# (DRT-0206).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
