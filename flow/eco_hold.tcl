# Hold ECO on the routed database, after the threshold-voltage stage: on
# 9_fix2's extraction (the swaps keep every cell's footprint and pins, so
# its wires stand), hold paths under eco_hold_target at FF or SS get hold
# buffers; only the nets of the cells that it adds or moves are routed
# again, with the kept wires. Where hold is at or above the target at both
# corners, the database goes on unchanged.
#
# Run 032's threshold stage ended with one hold path under the 10 ps margin
# that its clock swaps left at -2.1 ps at FF (g_entry[34].head_q[47] QN to
# g_entry[34].head_q[37] SI, a shift path of the cache, on the flow's
# extraction); the second ECO pass had repaired hold to its margin on
# estimated parasitics of the nets that it changed, and its route read
# -8.8 ps at FF before the swaps.
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 9_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# The SDC is read again on the extraction, and the extraction after it
# (see flow/eco_vt.tcl).
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/9_fix2.spef
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/9_fix2.spef
}

set eco_hold_target 3.0
set start_time [clock seconds]

# The timer's slack comes in seconds or in the SDC's ps (see flow/eco_fix.tcl).
proc slack_ps {value} {
  return [expr {abs($value) < 1e-3 ? $value * 1e12 : $value}]
}
proc worst_ps {kind scene} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene]
  if {[llength $paths] == 0} {
    fail "eco hold: no $kind path at $scene"
  }
  return [slack_ps [get_property [lindex $paths 0] slack]]
}
proc hold_figures {label} {
  set figures [list [worst_ps max SS] [worst_ps min FF] [worst_ps min SS]]
  puts [format "eco hold %s: setup at SS %.2f ps, hold at FF %.2f ps, at SS %.2f ps" $label {*}$figures]
  return $figures
}
lassign [hold_figures before] setup_before hold_ff_before hold_ss_before
if {min($hold_ff_before, $hold_ss_before) >= $eco_hold_target} {
  puts "eco hold: hold at or above $eco_hold_target ps at both corners, no change"
  report_stage 9_hold
  save_stage 9_hold
  exit
}
foreach scene {FF SS} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -slack_max $eco_hold_target] {
    puts [format "eco hold: %s %.2f ps at %s from %s" $scene [slack_ps [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_signature {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}

lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set before [cell_states]
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [net_signature $net]
  }
}

# The buffers go in on the extraction; their own new nets are estimated by
# the repair. Setup is kept by the repair (no setup violation allowed).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin [expr {$eco_hold_target + 1.0}] -max_buffer_percent 1} message]} {
  fail "eco hold: hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
hold_figures "after the repair (the extraction, the new nets as the repair left them)"

# Legalization moves only the cells that the repair added or resized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [net_signature $net])} {
    dict set dirty [$net getName] 1
  }
}
set cleared 0
dict for {name -} $dirty {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco hold: $changed cells added, resized or moved; [dict size $dirty] nets to route again, wires of $cleared cleared"

proc hold_route {} {
  global out_dir
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/9_hold_drc.rpt -droute_end_iter 30 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $pins] == 0} {
    fail "eco hold: detailed route stopped: $message"
  }
  return $pins
}
proc route_violations {} {
  global out_dir
  set path $out_dir/9_hold_drc.rpt
  if {![file exists $path]} {
    fail "eco hold: the detailed route wrote no report $path"
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose
# Where DRT-1231 (a pin without access point) stops the route, the named
# net's wire goes too and the route runs again (see flow/eco_fix.tcl).
set attempt 1
while {[llength [set stuck [hold_route]]] > 0} {
  if {$attempt >= 3} {
    fail "eco hold: the detailed route stopped with DRT-1231 $attempt times, last on [join $stuck {, }]"
  }
  foreach pin $stuck {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set found [get_pins -quiet $pin]
      if {[llength $found] != 1} {
        fail "eco hold: DRT-1231 pin $pin not found"
      }
      set iterm [sta::sta_to_db_pin $found]
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco hold: wire of [$net getName] cleared for $pin"
  }
  incr attempt
}
if {[set violations [route_violations]] > 0} {
  fail "eco hold: the detailed route ended with $violations violations (9_hold_drc.rpt)"
}
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/9_hold_antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 20
  if {[llength [hold_route]] > 0} {
    fail "eco hold: the route after antenna repair stopped with DRT-1231"
  }
  if {[set violations [route_violations]] > 0} {
    fail "eco hold: the route after antenna repair ended with $violations violations"
  }
  incr antenna_rounds
}

filler_placement $fill_cells
global_connect
check_supplies
puts [format "eco hold: %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
report_stage 9_hold
save_stage 9_hold
