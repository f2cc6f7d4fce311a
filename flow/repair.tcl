# Repair: slews, loads and fanout, then setup at the aged slow corner
source [file join [file dirname [info script]] common.tcl]
load_stage 5_global

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}
estimate_parasitics -placement

buffer_ports
repair_design

# scan_en is held at 0 in the functional mode, so the first pass leaves its
# tree and the scan inputs alone; they are timed in shift and are repaired here.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup with both corners loaded: the slow one, aged, binds.
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes $repair_passes

global_connect
check_supplies
report_stage 6_repair
save_stage 6_repair
