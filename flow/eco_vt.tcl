# Threshold-voltage ECO on the routed database: LVT cells become their SLVT twins
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage 9_fix2
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every shape of a master but its threshold-voltage implant, in a fixed order
proc master_shapes {master} {
  set shapes [list size [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [$master getType] [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
      continue
    }
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    lappend obstructions [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [list obstructions [lsort $obstructions]]
  return [lsort -index 0 $shapes]
}

# SLVT twins, each checked against its LVT master before any swap
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [dict exists $twins $name]} {
    continue
  }
  set twin_name [regsub {_L$} $name _SL]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0} {
    dict set twins $name ""
    continue
  }
  if {[master_shapes $master] ne [master_shapes $twin]} {
    fail "$twin_name differs from $name in footprint, pins or blockages"
  }
  dict set twins $name $twin_name
}
puts "vt swap: [llength [lsearch -all -not [dict values $twins] {}]] LVT masters in use have a matching SLVT twin"

# Cells that may swap: logic and flops, not the clock tree, ties, taps or fill
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
set swappable [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name] || [dict get $twins $name] eq "" || [$inst isDoNotTouch]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    dict set swappable [$inst getName] [dict get $twins $name]
  }
}
puts "vt swap: [dict size $swappable] cells may swap"

# SLVT share of the standard cells, ties included and taps and fill left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_max [expr {int(floor($slvt_share_max * $cells))}]

# Parasitics of the routed database, one extraction read for each corner.
# The port budgets count from the register clock pin nearest the mean clock
# arrival (at_mean_arrival in the SDC), which is chosen when the SDC is
# read: read before the extraction, as by load_stage, it was chosen on
# wireless clock nets. In run 020 this stage then left the cells of the path
# from egr_desc_ready to a clock gate's enable in the egress unit LVT, with
# a 10 ps margin, and sign-off, which reads the SDC after its extraction,
# counted that input from a pin 477.9 ps late and read -0.1 ps. So the SDC
# is read again once the extraction is in, and the extraction after it,
# since a load that the SDC sets after the extraction is timed wrongly
# until the extraction is read again.
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/9_fix2.spef
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/9_fix2.spef
}

set setup_swaps {}
set slew_swaps {}
set swap_reason [dict create]

proc swap {name} {
  global slvt slvt_max slvt_share_max cells swappable
  if {$slvt + 1 > $slvt_max} {
    fail [format "a swap of %s would take the SLVT share past %.0f%% (%d of %d cells)" \
      $name [expr {100 * $slvt_share_max}] [expr {$slvt + 1}] $cells]
  }
  if {![replace_cell [get_cells $name] [dict get $swappable $name]]} {
    fail "$name could not swap to [dict get $swappable $name]"
  }
  incr slvt
}

proc unswap {name} {
  global slvt
  if {![replace_cell [get_cells $name] [regsub {_SL$} [get_property [get_cells $name] ref_name] _L]]} {
    fail "$name could not swap back to LVT"
  }
  incr slvt -1
}

# Cells are named as in the database, where brackets in a name are escaped,
# and the timer finds them by that name too.
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack > 1e6 ? 1e6 : $slack}]
}

# Worst setup slack at the cell's outputs, and at the pins that drive its inputs
proc local_slacks {name} {
  set outputs 1e6
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set outputs [expr {min($outputs, [pin_slack $pin])}]
    } elseif {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [pin_slack $driver]
      }
    }
  }
  return [list $outputs $drivers]
}

# Pins over their slew limit at SS, as {pin limit slew}. Data pins have the
# grade's data limit, pins on clock paths the lower clock limit.
set data_slew [dict get $grade_slew_ps data]

proc slew_violators {{net ""}} {
  sta::redirect_string_begin
  if {$net eq ""} {
    report_check_types -max_slew -violators -scenes SS
  } else {
    report_check_types -max_slew -violators -scenes SS -net $net
  }
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $limit $slew]
    }
  }
  return $found
}

proc failing_setup_ends {{margin 0}} {
  find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack
}

# Setup swaps work on every endpoint under this margin (ps) at SS, not only
# on the failing ones: sign-off extracts the block again, and in run 018 a
# path that this stage's extraction read as met (egr_desc_ready to a clock
# gate's enable in the egress unit, whose cells on the path stayed LVT)
# read -1.2 ps there. With a margin of 5 ps, tried on run 018's database,
# that path's cells still stayed LVT, so the margin is the ECO stage's setup
# margin.
set vt_setup_margin 10.0

proc held_paths {scene} {
  find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::hold_margin -sort_by_slack
}

# Setup at SS, slew at SS and hold at FF and SS, from full path searches.
# The timer's running worst slack and TNS by corner went stale after
# replace_cell on this build, so neither is used here.
proc figures {} {
  set ends [failing_setup_ends]
  set wns 0.0
  set tns 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
  }
  set data_over 0
  set clock_over 0
  foreach violator [slew_violators] {
    if {[lindex $violator 1] < $::data_slew} {
      incr clock_over
    } else {
      incr data_over
    }
  }
  set result [list setup_wns $wns setup_tns [expr {$tns / 1000.0}] setup_failing [llength $ends] \
    data_slew_over $data_over clock_slew_over $clock_over]
  foreach scene {FF SS} {
    set worst [find_timing_paths -path_delay min -scenes $scene]
    lappend result hold_$scene [get_property $worst slack] hold_under_$scene [llength [held_paths $scene]]
  }
  return $result
}

set start_time [clock seconds]
set before [figures]
set slvt_before $slvt

# Clock balance: the latest register clock pins at SS hang below the queue
# cache's clock gates, two buffer levels under each gate, and the tree stage
# balanced them on placement estimates that read their leaf wires low. The
# clock cells on the path to the latest flop, from its leaf buffer up through
# its gate and the delay pads at the gate's input, become their SLVT twins,
# a path at a time, until the late arrivals at SS span at most
# clock_spread_target or the latest path has no LVT cell left. Tap, rib and
# trunk buffers, which also clock the earliest flops, stay LVT. A twin keeps
# the footprint and pins, so no wire changes.
proc flop_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc late_arrivals {pins} {
  set found {}
  foreach pin $pins {
    lappend found [list $pin [get_property $pin arrival_max_rise]]
  }
  return [lsort -real -index 1 $found]
}

# clock cells from a register's clock pin up to its clock gate and the pads
# above the gate, nearest first
proc gated_clock_path {pin} {
  set cells {}
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" \
          && [string match clock_pad_* [[[$net getFirstOutput] getInst] getName]]} {
        set pad [[$net getFirstOutput] getInst]
        lappend cells $pad
        set net [[$pad findITerm A] getNet]
      }
      return $cells
    }
    if {![string match BUF* $master]} {
      return {}
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set clock_swaps {}

# Clock slew: the driver of every clock net whose worst sink slew at SS is
# above clock_slew_swap_ps becomes its SLVT twin, whose stronger output takes
# some of the slew that the net's wire leaves. Upper nets count too: in run
# 023, 288 clock pins read over the grade's 40 ps at SS, all on 108 nets
# above the leaves (the clock gates' output nets and the nets of the buffers
# on them, up to 74.3 ps), while the leaves read at most 35.5 ps.
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}
proc clock_pins_over {limit} {
  set over 0
  set worst 0.0
  foreach net [clock_tree_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
          set slew [get_property $pin slew_max]
          set worst [expr {max($worst, $slew)}]
          if {$slew > $limit} {
            incr over
          }
        }
      }
    }
  }
  return [list $over $worst]
}
set clock_limit [dict get $grade_slew_ps clock]
lassign [clock_pins_over $clock_limit] clock_over_before slew_before
set hold_clock_before [list [get_property [find_timing_paths -path_delay min -scenes FF] slack] \
  [get_property [find_timing_paths -path_delay min -scenes SS] slack]]
foreach net [clock_tree_nets] {
  if {[$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst [worst_sink_slew $net]
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {$worst > $clock_slew_swap_ps && [dict exists $twins $master] && [dict get $twins $master] ne ""} {
    if {$slvt + 1 > $slvt_max} {
      fail "a clock swap of [$inst getName] would take the SLVT share past the limit"
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $twins $master]]
    incr slvt
    lappend clock_swaps $inst
  }
}
lassign [clock_pins_over $clock_limit] clock_over_after slew_after
puts [format "vt swap: %d clock net drivers over %.1f ps at SS to SLVT; clock pins over %.0f ps at SS %d to %d, worst %.1f ps to %.1f ps" \
  [llength $clock_swaps] $clock_slew_swap_ps $clock_limit $clock_over_before $clock_over_after $slew_before $slew_after]

set flop_pins [flop_clock_pins]
set arrivals [late_arrivals $flop_pins]
set spread_before [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
set clock_tried [dict create]
while {[lindex $arrivals end 1] - [lindex $arrivals 0 1] > $clock_spread_target} {
  set latest [lindex $arrivals end 0]
  set fresh {}
  foreach inst [gated_clock_path $latest] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_tried $name] && [dict exists $twins $master] && [dict get $twins $master] ne ""} {
      lappend fresh $inst
    }
  }
  if {[llength $fresh] == 0} {
    puts "vt swap: the latest clock pin [get_full_name $latest] has no LVT clock cell left on its gated path"
    break
  }
  foreach inst $fresh {
    set name [$inst getName]
    dict set clock_tried $name 1
    if {$slvt + 1 > $slvt_max} {
      fail "a clock swap of $name would take the SLVT share past the limit"
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $twins [[$inst getMaster] getName]]]
    incr slvt
    lappend clock_swaps $inst
  }
  set arrivals [late_arrivals $flop_pins]
}
set spread_after [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
set hold_clock_after [list [get_property [find_timing_paths -path_delay min -scenes FF] slack] \
  [get_property [find_timing_paths -path_delay min -scenes SS] slack]]
puts [format "vt swap: %d clock cells to SLVT in all, late clock arrival spread at SS %.1f ps to %.1f ps (target %.1f), worst hold FF %.2f to %.2f ps, SS %.2f to %.2f ps" \
  [llength $clock_swaps] $spread_before $spread_after $clock_spread_target \
  [lindex $hold_clock_before 0] [lindex $hold_clock_after 0] [lindex $hold_clock_before 1] [lindex $hold_clock_after 1]]
# The clock swaps stand only where hold at FF and SS stays above the margin,
# or within clock_hold_tolerance of where it was before them, and above
# clock_hold_floor. In run 023 the rule had no tolerance: 134 clock swaps
# took the late arrival spread at SS from 79.4 ps to 57.4 ps, moved the worst
# hold at FF by less than 0.05 ps (2.8 ps before and after), and were all
# undone, and the flop spread at sign-off's extraction was 73.6 ps against
# the specification's 62.5 ps.
# The floor undoes them only where they also make hold worse: in run 031,
# 168 clock swaps took the spread from 87.4 ps to 62.3 ps and the worst hold
# at FF from -0.10 ps to +0.10 ps, and the floor alone undid them all, so
# that the flop spread at sign-off read 98.7 ps.
set clock_hold_tolerance 0.5
set clock_hold_floor 1.0
foreach index {0 1} {
  set hold_after [lindex $hold_clock_after $index]
  set hold_before [lindex $hold_clock_before $index]
  if {$hold_after < min($hold_margin, $hold_before - $clock_hold_tolerance) || ($hold_after < $clock_hold_floor && $hold_after < $hold_before)} {
    foreach inst $clock_swaps {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
      incr slvt -1
    }
    puts "vt swap: clock swaps undone, hold fell below the margin"
    set clock_swaps {}
    break
  }
}

# The port budgets count from the register clock pin nearest the mean clock
# arrival, which is chosen when the SDC is read, and the clock swaps move
# the arrivals: so the SDC is read again, and the extraction after it. On
# run 023's database with the clock swaps kept, this stage read -1.4 ps of
# setup at SS on the budgets chosen before the swaps, and +1.7 ps with the
# SDC read again, as sign-off reads it.
if {[llength $clock_swaps] > 0} {
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner $flow_corners {
    read_spef -corner $corner $out_dir/9_fix2.spef
  }
}

# Setup: LVT cells on paths under vt_setup_margin at SS, worst endpoint
# first. A swap stays where it raises the slack at the cell's output by more
# than it lowers the slack at the pins driving its inputs, which the twin
# loads a little more.
# Path ends are only valid until the next search, so the endpoints are kept
# by name.
set endpoints [lmap end [failing_setup_ends $vt_setup_margin] {get_full_name [get_property $end endpoint]}]
set tried [dict create]
set count 0
foreach endpoint $endpoints {
  if {[incr count] % 100 == 0} {
    puts "vt swap: $count of [llength $endpoints] endpoints, [llength $setup_swaps] swaps kept"
  }
  set endpoint_pin [get_pins -quiet $endpoint]
  if {$endpoint_pin eq ""} {
    set endpoint_pin [get_ports $endpoint]
  }
  while {1} {
    set path [find_timing_paths -to $endpoint_pin -path_delay max -scenes SS]
    if {$path eq "" || [get_property $path slack] >= $vt_setup_margin} {
      break
    }
    set fresh {}
    foreach name [path_cells $path] {
      if {[dict exists $swappable $name] && ![dict exists $tried $name]} {
        lappend fresh $name
      }
    }
    if {[llength $fresh] == 0} {
      break
    }
    foreach name $fresh {
      dict set tried $name 1
      lassign [local_slacks $name] output_before drivers_before
      swap $name
      lassign [local_slacks $name] output_after drivers_after
      set gain [expr {$output_after - $output_before}]
      foreach old $drivers_before new $drivers_after {
        set gain [expr {$gain + min(0.0, $new - $old)}]
      }
      if {$output_after > $output_before && $gain > 0} {
        lappend setup_swaps $name
        dict set swap_reason $name setup
      } else {
        unswap $name
      }
    }
  }
}
puts "vt swap: setup done, [llength $setup_swaps] kept of [dict size $tried] tried"

# Slew: drivers of data nets with load pins over the limit at SS, worst pin
# first. A swap stays where the twin brings pins of its net under the limit
# and adds no violation on the nets that drive it.
set drivers {}
foreach violator [lsort -real -decreasing -index 2 [slew_violators]] {
  lassign $violator pin_name limit
  if {$limit < $data_slew} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq "" || [dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[$driver is_top_level_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [$driver instance]] getName]
    if {[dict exists $swappable $name] && [string match *_L [get_property [$driver instance] ref_name]] \
        && $name ni $drivers} {
      lappend drivers $name
    }
  }
}
foreach name $drivers {
  set output_nets {}
  set input_nets {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend output_nets $net
    } elseif {[get_property $pin direction] eq "input"} {
      lappend input_nets $net
    }
  }
  set output_before 0
  set input_before 0
  foreach net $output_nets {
    incr output_before [llength [slew_violators $net]]
  }
  foreach net $input_nets {
    incr input_before [llength [slew_violators $net]]
  }
  swap $name
  set output_after 0
  set input_after 0
  foreach net $output_nets {
    incr output_after [llength [slew_violators $net]]
  }
  foreach net $input_nets {
    incr input_after [llength [slew_violators $net]]
  }
  if {$output_after < $output_before && $input_after <= $input_before} {
    lappend slew_swaps $name
    dict set swap_reason $name slew
  } else {
    unswap $name
  }
}
puts "vt swap: slew done, [llength $slew_swaps] kept of [llength $drivers] tried"

# Hold: a swapped cell on any path under the hold margin at FF or SS goes
# back to LVT, in functional and then in test mode, until none is left.
set hold_undone {}
foreach scan_mode {0 1} {
  set_case_analysis $scan_mode [get_ports scan_mode]
  set undone 1
  while {$undone > 0} {
    set undone 0
    set names {}
    foreach scene {FF SS} {
      foreach path [held_paths $scene] {
        lappend names {*}[path_cells $path]
      }
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $swap_reason $name] && $name ni $hold_undone} {
        unswap $name
        lappend hold_undone $name
        incr undone
      }
    }
  }
}
set_case_analysis 0 [get_ports scan_mode]
foreach name $hold_undone {
  dict unset swap_reason $name
}
puts "vt swap: hold done, [llength $hold_undone] swaps undone"

set after [figures]
set minutes [expr {([clock seconds] - $start_time) / 60.0}]

# Summary
set kept_setup 0
set kept_slew 0
dict for {name reason} $swap_reason {
  if {$reason eq "setup"} {
    incr kept_setup
  } else {
    incr kept_slew
  }
}
set share_before [expr {100.0 * $slvt_before / $cells}]
set share_after [expr {100.0 * $slvt / $cells}]
puts [format "vt swap: %d for setup, %d for slew, %d of these undone for hold, %d kept, in %.1f minutes" \
  [llength $setup_swaps] [llength $slew_swaps] [llength $hold_undone] [dict size $swap_reason] $minutes]
puts [format "vt swap: kept %d for setup and %d for slew, %d clock cells" $kept_setup $kept_slew [llength $clock_swaps]]
puts [format "%-34s %12s %12s" "" before after]
foreach {key label format} {
  setup_wns "setup WNS at SS (ps)" %.1f
  setup_tns "setup TNS at SS (ns)" %.2f
  setup_failing "failing setup endpoints at SS" %d
  data_slew_over "data pins over slew limit at SS" %d
  clock_slew_over "clock-path pins over limit at SS" %d
  hold_FF "worst hold at FF (ps)" %.1f
  hold_SS "worst hold at SS (ps)" %.1f
  hold_under_FF "hold endpoints under margin, FF" %d
  hold_under_SS "hold endpoints under margin, SS" %d
} {
  puts [format "%-34s %12s %12s" $label [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}
puts [format "%-34s %11.1f%% %11.1f%%" "SLVT share" $share_before $share_after]

if {$slvt > $slvt_max} {
  fail [format "SLVT share %.1f%% is above %.0f%%" $share_after [expr {100 * $slvt_share_max}]]
}
foreach scene {FF SS} {
  if {[dict get $after hold_$scene] < min($hold_margin, [dict get $before hold_$scene] - $clock_hold_tolerance)} {
    fail "hold at $scene fell to [dict get $after hold_$scene] ps"
  }
}

report_stage 9_eco
save_stage 9_eco
