# Power grid: M1 and M2 rails, M5 and M8 mesh, M9 straps, M5 grids over the SRAMs
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every row segment must cross an M5 strap of each net, since the rails reach
# the grid only there.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set shortest_row 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set shortest_row [expr {min($shortest_row, ([$box xMax] - [$box xMin]) / double($dbu))}]
}
if {$m5_pitch > $shortest_row} {
  fail "M5 pitch $m5_pitch um is longer than the shortest row ($shortest_row um)"
}

# Standard cells: the rails climb only to M5, so the M8 straps can cross the
# rows without cutting off the other net's stacks. M8 also runs over every
# SRAM. The tail table and link bank 0 close the core from south to north,
# and M8 is the only layer that ties the M9 straps across them.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Seven cuts a stack under the 0.8 um M8 straps left 0.738 um tall M6
# landings, over the deck's 0.64 um (M6.W.2, 623 markers in run 014).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $cut_pitch $cut_pitch] -max_rows $stack_cuts_max
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch $cut_pitch]

# SRAMs: M5 straps over each macro pick up its M4 straps and meet the core's M8.
# The macro grid must not draw M8 of its own, or pdngen clears the core's
# M8 from the macro and the mesh falls apart at the tail table.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -cells [lsort -unique $srams] -name sram -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch [list $cut_pitch $cut_pitch] -max_rows $stack_cuts_max

pdngen

check_supplies

# check_power_grid floods each net from one M9 pin, so a grid in two pieces
# fails even where each piece has pins of its own.
file delete $out_dir/3_pdn_open.odb
set open_nets {}
foreach net {VDD VSS} {
  file delete $out_dir/3_pdn_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $out_dir/3_pdn_$net.rpt} message]} {
    lappend open_nets $net
  }
}
if {[llength $open_nets] > 0} {
  write_db $out_dir/3_pdn_open.odb
  fail "power grid open on [join $open_nets { and }], shapes in $out_dir/3_pdn_NET.rpt"
}

save_stage 3_pdn
