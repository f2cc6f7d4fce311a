# Slew ECO on the routed database, after the hold stage: on the extraction
# of the stage before, every data net with a sink over the grade's data slew
# limit at SS gets a repeater halfway between its driver and its slow sinks,
# which it then drives. Only the nets of the new cells are routed again, with
# the kept wires. The stage runs three times (SLEW_FROM, SLEW_TO and
# SLEW_PREFIX): from 9_hold to 9_slew, from 9_slew to 9_slew2 and from
# 9_slew2 to 9_slew3.
#
# The sinks that run 033 left over the limit sat on 300 nets, 202 of them
# driven by BUFx24 and most with 80 to 160 um of wire at 1.5 times their
# half-perimeter, so the wire and not the driver set their slew. Halving the
# wire to the slow sinks quarters its part of their slew.
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
set slew_from $::env(SLEW_FROM)
set slew_to $::env(SLEW_TO)
set prefix $::env(SLEW_PREFIX)
load_stage $slew_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# The SDC is read again on the extraction (see flow/eco_vt.tcl).
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$slew_from.spef
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$slew_from.spef
}

set data_limit [dict get $grade_slew_ps data]
set start_time [clock seconds]

proc slack_ps {value} {
  return [expr {abs($value) < 1e-3 ? $value * 1e12 : $value}]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      if {$limit >= $::data_limit} {
        lappend pins [list $pin $slew]
      }
    }
  }
  return $pins
}

proc slew_figures {label} {
  set pins [slew_violators]
  set worst 0.0
  foreach entry $pins {
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  puts [format "eco slew %s: setup at SS %.2f ps, hold %.2f ps, %d data pins over %s ps at SS, worst %.1f ps" $label \
    [slack_ps [sta::worst_slack_cmd max]] [slack_ps [sta::worst_slack_cmd min]] [llength $pins] $::data_limit $worst]
}
slew_figures before

# nets to repair
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
set nets [dict create]
foreach entry [slew_violators] {
  set pin [lindex $entry 0]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set name [$net getName]
  if {[dict exists $clock_nets $name] || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set nets $name 1
}

# A net on a path within this slack (ps) of setup at SS keeps its wire, since
# the repeater's new wires are timed only after the final extraction; in run
# 034, with 20 ps, a repeater on the append pipeline's operand path took it
# from over 20 ps to 1.5 ps. The repeater takes the sinks over four fifths of
# the limit.
set setup_floor 25.0
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_slew [expr {$data_limit * 0.8}]

set count 0
set skipped 0
dict for {name -} $nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set driver_pin [get_pins -quiet [$driver getName]]
  if {$driver_pin eq "" || [slack_ps [get_property $driver_pin slack_max]] < $setup_floor} {
    incr skipped
    continue
  }
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $far_slew} {
      set box [$iterm getBBox]
      lappend far $iterm
      set far_x [expr {$far_x + [$box xCenter]}]
      set far_y [expr {$far_y + [$box yCenter]}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set far_x [expr {$far_x / [llength $far]}]
  set far_y [expr {$far_y / [llength $far]}]
  set box [$driver getBBox]
  set x [expr {round(([$box xCenter] + $far_x) / 2.0 - [$repeater_master getWidth] / 2.0)}]
  set y [expr {round(([$box yCenter] + $far_y) / 2.0)}]

  incr count
  set repeater [odb::dbInst_create $block $repeater_master ${prefix}_repeater_$count]
  set out [odb::dbNet_create $block ${prefix}_repeater_${count}_net]
  $out setSigType [$net getSigType]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
}
puts "eco slew: [dict size $nets] data nets over the limit, $count repeaters, $skipped nets kept within $setup_floor ps of setup"

# Legalization moves only the new cells.
lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_repeater_* [$inst getName]]} {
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
foreach inst [$block getInsts] {
  if {[string match ${prefix}_repeater_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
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
puts "eco slew: [dict size $dirty] nets to route again, wires of $cleared cleared"

proc slew_route {} {
  global out_dir slew_to
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/${slew_to}_drc.rpt -droute_end_iter 30 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $pins] == 0} {
    fail "eco slew: detailed route stopped: $message"
  }
  return $pins
}
proc route_violations {} {
  global out_dir slew_to
  set path $out_dir/${slew_to}_drc.rpt
  if {![file exists $path]} {
    fail "eco slew: the detailed route wrote no report $path"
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
while {[llength [set stuck [slew_route]]] > 0} {
  if {$attempt >= 3} {
    fail "eco slew: the detailed route stopped with DRT-1231 $attempt times, last on [join $stuck {, }]"
  }
  foreach pin $stuck {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set found [get_pins -quiet $pin]
      if {[llength $found] != 1} {
        fail "eco slew: DRT-1231 pin $pin not found"
      }
      set iterm [sta::sta_to_db_pin $found]
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco slew: wire of [$net getName] cleared for $pin"
  }
  incr attempt
}
if {[set violations [route_violations]] > 0} {
  fail "eco slew: the detailed route ended with $violations violations (${slew_to}_drc.rpt)"
}
set antenna_rounds 0
while {[check_antennas -report_file $out_dir/${slew_to}_antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 20
  if {[llength [slew_route]] > 0} {
    fail "eco slew: the route after antenna repair stopped with DRT-1231"
  }
  if {[set violations [route_violations]] > 0} {
    fail "eco slew: the route after antenna repair ended with $violations violations"
  }
  incr antenna_rounds
}

filler_placement $fill_cells
global_connect
check_supplies
puts [format "eco slew: %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
report_stage $slew_to
save_stage $slew_to
