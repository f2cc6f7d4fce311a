# Slew ECO on the routed database, after the hold stage: on the extraction
# of the stage before, every data net with a sink over the grade's data slew
# limit at SS gets a repeater halfway between its driver and its slow sinks,
# which it then drives. Repeaters that take a path's setup under a margin on
# the estimate are taken out again. Only the nets of the new cells are routed
# again, with the kept wires. The stage runs three times (SLEW_FROM, SLEW_TO
# and SLEW_PREFIX): from 9_hold to 9_slew, from 9_slew to 9_slew2 and from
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

# Setup at SS and hold at FF, from full path searches
proc setup_ends {margin} {
  find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack
}

proc timing_figures {label} {
  set wns 0.0
  set tns 0.0
  set ends [setup_ends 0]
  foreach end $ends {
    set wns [expr {min($wns, [get_property $end slack])}]
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set hold [get_property [find_timing_paths -path_delay min -scenes FF] slack]
  puts [format "eco slew %s: setup WNS at SS %.2f ps, TNS %.3f ns, %d endpoints under zero; hold at FF %.2f ps" \
    $label $wns [expr {$tns / 1000.0}] [llength $ends] $hold]
}

proc report_worst {label count} {
  puts "eco slew: worst setup endpoints at SS $label"
  foreach path [setup_ends 20] {
    if {[incr count -1] < 0} {
      break
    }
    puts [format "  %8.2f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

slew_figures before
timing_figures before
report_worst before 20
set under_before [dict create]
foreach path [setup_ends 0] {
  dict set under_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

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

# A net on a path within this slack (ps) of setup at SS keeps its wire. In
# run 034, with 20 ps, a repeater on the append pipeline's operand path took
# it from over 20 ps to 1.5 ps. The repeater takes the sinks over four
# fifths of the limit.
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

# Setup check on the estimate
#
# The floor above is judged net by net, so the repeaters of one pass can add
# up on a path: in run 039 four of them took an endpoint from over 25 ps to
# -23.5 ps. Each pass therefore times the design with the repeaters' nets
# on their placement estimate, merged into the extraction as in the ECO
# (flow/eco_fix.tcl), and takes repeaters out again, worst endpoint first,
# until no endpoint whose path they touch reads under the margin, or under
# its own slack before the pass plus the margin where that was negative.
# The margin covers the estimate against the next extraction.
set slew_setup_margin 5.0

# Run 039's first pass extracted its 314 changed nets at a median 1.33 times
# their placement estimate's capacitance and 1.37 times its resistance (1.49
# and 1.60 at the upper quartile), and read endpoints up to 50 ps slower
# than the plain estimate of those nets. The estimate here takes the
# platform's wire values scaled above that quartile.
set stream [open $platform/setRC.tcl]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $stream] -> wire_resistance wire_capacitance]} {
  fail "eco slew: no signal wire values in $platform/setRC.tcl"
}
close $stream
set_wire_rc -signal -resistance [expr {$wire_resistance * 1.8}] -capacitance [expr {$wire_capacitance * 1.5}]
set repeaters [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_repeater_* [$inst getName]]} {
    dict set repeaters [$inst getName] [[[$inst findITerm A] getNet] getName]
  }
}
file delete -force {*}[glob -nocomplain $out_dir/${slew_to}_est*.spef]
estimate_parasitics -placement -spef_file $out_dir/${slew_to}_est.spef
set est_files [lsort [glob -nocomplain $out_dir/${slew_to}_est*.spef]]
if {[llength $est_files] == 0} {
  fail "eco slew: estimate_parasitics wrote no SPEF file"
}

proc read_estimate {} {
  global block repeaters out_dir slew_from slew_to est_files flow_corners flow_dir
  set listing [open $out_dir/${slew_to}_estimated_nets.txt w]
  dict for {name input} $repeaters {
    puts $listing "$input old"
    puts $listing "[[[[$block findInst $name] findITerm Y] getNet] getName] new"
  }
  close $listing
  foreach corner $flow_corners {
    set est_file [lindex $est_files 0]
    foreach candidate $est_files {
      if {[string match *_${corner}.spef $candidate]} {
        set est_file $candidate
      }
    }
    if {[catch {exec python3 $flow_dir/spef_merge.py $out_dir/$slew_from.spef $est_file \
        $out_dir/${slew_to}_estimated_nets.txt $out_dir/${slew_to}_merged.spef} message]} {
      fail "eco slew: $message"
    }
    puts "eco slew: $corner: $message"
    read_spef -corner $corner $out_dir/${slew_to}_merged.spef
  }
  file delete -force $out_dir/${slew_to}_merged.spef
}

# The repeaters that a path crosses, with their delay on it, and those
# hanging on one of its nets
proc path_repeaters {path} {
  global repeaters
  set crossed {}
  set touched {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[dict exists $repeaters $name] && [get_property $pin direction] eq "output" && $previous ne ""} {
        lappend crossed [list $name [expr {$arrival - $previous}]]
      }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_property $pin direction] ne "input"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name [$load instance]]
        if {[dict exists $repeaters $name] && $name ni $touched} {
          lappend touched $name
        }
      }
    }
    set previous $arrival
  }
  return [list [lsort -real -decreasing -index 1 $crossed] $touched]
}

proc remove_repeater {name} {
  global block repeaters
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  dict unset repeaters $name
}

read_estimate
slew_figures "with the repeaters (their nets on the estimate)"
timing_figures "with the repeaters (their nets on the estimate)"
set placed [dict size $repeaters]
set round 0
set untouched 0
while {1} {
  incr round
  set chosen {}
  set untouched 0
  foreach path [setup_ends $slew_setup_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set floor $slew_setup_margin
    if {[dict exists $under_before $endpoint]} {
      set floor [expr {$floor + [dict get $under_before $endpoint]}]
    }
    if {$slack >= $floor} {
      continue
    }
    lassign [path_repeaters $path] crossed touched
    if {[llength $touched] == 0} {
      incr untouched
      continue
    }
    # A repeater that this round already takes out may mend this path too.
    set shared 0
    foreach name $touched {
      if {$name in $chosen} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    # The repeaters that it crosses go, longest delay first, until their
    # delay covers the shortfall, and the next round times it again.
    set shortfall [expr {$floor - $slack}]
    set taken {}
    foreach entry $crossed {
      lassign $entry name delay
      lappend taken $name
      set shortfall [expr {$shortfall - $delay}]
      if {$shortfall <= 0} {
        break
      }
    }
    if {[llength $crossed] == 0} {
      set taken $touched
    }
    lappend chosen {*}$taken
    puts [format "eco slew: round %d, %s at %.2f ps (floor %.2f ps): %s" $round $endpoint $slack $floor [join $taken {, }]]
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach name [lsort -unique $chosen] {
    remove_repeater $name
  }
  read_estimate
}
puts "eco slew: $placed repeaters placed, [expr {$placed - [dict size $repeaters]}] taken out in [expr {$round - 1}] rounds, [dict size $repeaters] kept; $untouched endpoints under the margin that no repeater touches"
slew_figures "after the setup check (repeaters' nets on the estimate)"
timing_figures "after the setup check (repeaters' nets on the estimate)"
report_worst "after the setup check" 20
file delete -force {*}$est_files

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
