# Repair: slews, loads and fanout, then setup at the aged slow corner
source [file join [file dirname [info script]] common.tcl]
load_stage 5_global

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}
estimate_parasitics -placement

buffer_ports
repair_design

# Setup with both corners loaded: the slow one, aged, binds.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes

global_connect
check_supplies
report_stage 6_repair
save_stage 6_repair
