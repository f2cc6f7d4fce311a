# Floorplan: die and core, macros, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]

read_physical
read_verilog $out_dir/1_synth.v
link_design irsina_qm
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macros by master
set link_macros {}
set refcount_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master/$name {
    fakeram7_2048x39/* {
      lappend link_macros $inst
    }
    fakeram_256x64/*refcount* {
      lappend refcount_macros $inst
    }
    fakeram_256x64/*head* {
      set head_table $inst
    }
    fakeram_256x64/*tail* {
      set tail_table $inst
    }
    fakeram_256x128/* {
      set group_table $inst
    }
  }
}
if {[llength $link_macros] != 4 || [llength $refcount_macros] != 2 || ![info exists head_table] || ![info exists tail_table] || ![info exists group_table]} {
  fail "expected 4 link banks, 2 refcount banks, head, tail and group tables"
}

# link banks in bank order
set link_macros [lsort -command {apply {{a b} {
  regexp {bank(\d+)} [$a getName] -> x
  regexp {bank(\d+)} [$b getName] -> y
  expr {$x - $y}
}}} $link_macros]

# Core size: standard cells with scan flops and the placement growth, plus macros, at the target utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_} $name -> drive]} {
      set twin [[ord::get_db] findMaster [regsub {^DFFHQNx\d} $name SDFHx$drive]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set row_height 0.270
set site_width 0.054
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The die limit binds before the utilization target: a core that would pass
# it shrinks, row by row, to the largest of the same aspect within it, as long
# as the planned utilization stays within utilization_over of the target.
while {$die_width * $die_height > $die_area_max} {
  set core_height [expr {$core_height - $row_height}]
  set core_width [expr {floor($core_height * $aspect / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
set planned [expr {($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2, core %.1f x %.1f um, die %.0f um2, planned utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$die_width * $die_height}] [expr {100 * $planned}]]
if {$planned > $utilization + $utilization_over} {
  fail [format "die limit %.0f um2 leaves %.1f%% planned utilization, above %.0f%% + %.0f" $die_area_max [expr {100 * $planned}] [expr {100 * $utilization}] [expr {100 * $utilization_over}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Tables against the north edge start on a row below it, since place_macro
# moves a macro onto the pin tracks and may push it past the core.
proc north_row {height} {
  global core_ly core_uy row_height
  expr {$core_ly + floor(($core_uy - $height - $core_ly) / $row_height) * $row_height}
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Link spine flush with the south edge: L0 MY, channel A, L1 R0 | L2 MY, channel B, L3 R0.
# Each pair's pins face its channel, and L1 and L2 abut back to back.
lassign [macro_size [lindex $link_macros 0]] link_width link_height
set spine_width [expr {4 * $link_width + 2 * $channel_width}]
set west_width [expr {($core_width - $spine_width) * (1.0 - $east_share)}]
set spine_x [expr {$core_lx + $west_width}]
set x $spine_x
foreach inst $link_macros orientation {MY R0 MY R0} gap [list $channel_width 0 $channel_width 0] {
  place $inst $x $core_ly $orientation
  set x [expr {$x + $link_width + $gap}]
}
set spine_ux $x

# Head and tail tables: one column against the west edge at the north, both
# with pins east, so that each face opens onto the cache region and no
# macro stands in front of it or at its corners.
lassign [macro_size $head_table] table_width table_height
set head_y [north_row $table_height]
set tail_y [expr {$core_ly + floor(($head_y - $table_height - $core_ly) / $row_height) * $row_height}]
place $head_table $core_lx $head_y MY
place $tail_table $core_lx $tail_y MY

# group table in the south-west, pins east onto the replication logic
lassign [macro_size $group_table] group_width group_height
set group_x [expr {$core_lx + $group_inset}]
set group_y [expr {$core_ly + $group_south}]
place $group_table $group_x $group_y MY

# refcount banks in the east region, stacked at mid height, pins facing the spine
lassign [macro_size [lindex $refcount_macros 0]] refcount_width refcount_height
set refcount_x [expr {$spine_ux + $refcount_gap}]
set middle [expr {($core_ly + $core_uy) / 2.0}]
place [lindex $refcount_macros 0] $refcount_x [expr {$middle - $refcount_height - $macro_halo}] R0
place [lindex $refcount_macros 1] $refcount_x [expr {$middle + $macro_halo}] R0

# Every macro inside the core, on the grid, and off the others.
set macros [concat $link_macros $refcount_macros [list $head_table $tail_table $group_table]]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# Every small macro's pin face keeps pin_face_clearance of core in front of
# it, with no other macro there.
proc pin_face {inst} {
  global pin_face_clearance
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  set depth [expr {round($pin_face_clearance * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]
}
foreach inst [concat $refcount_macros [list $head_table $tail_table $group_table]] {
  lassign [pin_face $inst] lx ly ux uy
  if {$lx < [$core xMin] || $ux > [$core xMax]} {
    fail "the pin face of [$inst getName] has less than $pin_face_clearance um of core in front of it"
  }
  foreach other $macros {
    set q [$other getBBox]
    if {$other ne $inst && $lx < [$q xMax] && [$q xMin] < $ux && $ly < [$q yMax] && [$q yMin] < $uy} {
      fail "[$other getName] stands in front of the pin face of [$inst getName]"
    }
  }
}

# pins by prefix
set edge_pins {top {} left {} right {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge ""
  foreach prefix [array names pin_edge] {
    if {[string match $prefix* $name]} {
      set edge $pin_edge($prefix)
    }
  }
  if {$edge eq ""} {
    fail "port $name has no edge"
  }
  dict lappend edge_pins $edge $name
}

# The scheduler pins sit over the cache and the dequeue front end, centred on
# the spine's west edge, and the clock pin at the middle of the north edge,
# over the middle of the core. Ingress pins stay south of the table column.
set north_lx [expr {$spine_x - $north_span / 2.0}]
set north_ux [expr {$spine_x + $north_span / 2.0}]
set clock_x [expr {$core_lx + $core_width / 2.0}]
set west_uy [expr {$tail_y - $macro_halo}]
place_pin -pin_name clk -layer [lindex $pin_layers 1] -location [list $clock_x [expr {$die_height - 0.042}]] -pin_size {0.024 0.084}
set top_pins [lsearch -all -inline -not -exact [dict get $edge_pins top] clk]
set_io_pin_constraint -pin_names $top_pins -region top:$north_lx-$north_ux
set_io_pin_constraint -pin_names [dict get $edge_pins left] -region left:0-$west_uy
set_io_pin_constraint -pin_names [dict get $edge_pins right] -region right:*
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.192 -corner_avoidance 2.16

# rows cut around macros, taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal [join $signal_layers -] -clock [join $grade_clock_layers -]

report_design_area
save_stage 2_floorplan
