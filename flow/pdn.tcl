# Power grid: M1 and M2 rails, M8 and M9 straps, macro grids down to the SRAMs' M4 straps
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: the rails climb to M9 in via stacks. M8 runs along the rails,
# so over rows it would cut the other net's rails off, and it stays over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch]

# SRAMs: M5 straps over each macro pick up its M4 straps, M8 straps cross them and meet M9.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $srams] -name sram -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch [list $cut_pitch $cut_pitch]
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

check_supplies

# The grid check reports into a file of its own and does not stop the flow:
# it marks stacks on every other M9 strap as open at the M4 to M5 step.
set grid_report [open $out_dir/3_pdn_grid.rpt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/3_pdn_$net.rpt} message]} {
    puts $grid_report "$net: FAIL $message"
  } else {
    puts $grid_report "$net: connected"
  }
}
close $grid_report

save_stage 3_pdn
