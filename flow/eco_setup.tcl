# Setup ECO on the routed database, after the slew passes (9_slew3 to
# 9_setup), on the extraction of 9_slew3.
#
# The slew passes judge each net against their setup floor on its own and
# time their repeaters only on the extraction after them, so several
# repeaters can add up on one path; this stage repairs setup after them.
#
# LVT cells on the paths of every endpoint under eco_setup_margin at SS go
# to their SLVT twins, worst endpoint first, as in the threshold stage
# (flow/eco_vt.tcl): a swap stays where it raises the slack at the cell's
# output by more than it lowers the slack at the pins driving its inputs,
# and a swapped cell on a path under the hold margin at FF or SS goes back.
# A twin keeps the footprint and pins, so no cell moves and no wire
# changes. A path whose cells are all SLVT is left as it is: the stage
# sizes nothing, since repair_timing's resize and pin swap stop OpenROAD
# with signal 11 (in GlobalRouter::addDirtyNet) on the routed database
# (runs/039).
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
set setup_from 9_slew3
set setup_to 9_setup
# SETUP_FROM names another routed stage with its extraction, for trials.
if {[info exists ::env(SETUP_FROM)]} {
  set setup_from $::env(SETUP_FROM)
}
load_stage $setup_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# The SDC is read again on the extraction (see flow/eco_vt.tcl).
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$setup_from.spef
}
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$setup_from.spef
}
set start_time [clock seconds]
set data_slew [dict get $grade_slew_ps data]

proc failing_setup_ends {{margin 0}} {
  find_timing_paths -path_delay max -scenes SS -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack
}

proc held_paths {scene} {
  find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::hold_margin -sort_by_slack
}

proc data_slew_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set report [sta::redirect_string_end]
  set over 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      if {$limit >= $::data_slew} {
        incr over
      }
    }
  }
  return $over
}

# Setup at SS, hold at FF and SS and data slew at SS, from full path
# searches, as in the threshold stage.
proc figures {} {
  set ends [failing_setup_ends]
  set wns 0.0
  set tns 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
  }
  set result [list setup_wns $wns setup_tns [expr {$tns / 1000.0}] setup_failing [llength $ends] \
    data_slew_over [data_slew_over]]
  foreach scene {FF SS} {
    set worst [find_timing_paths -path_delay min -scenes $scene]
    lappend result hold_$scene [get_property $worst slack] hold_under_$scene [llength [held_paths $scene]]
  }
  return $result
}

proc print_figures {label values} {
  puts [format "eco setup %s: setup WNS at SS %.2f ps, TNS %.3f ns, %d failing endpoints; hold FF %.2f ps, SS %.2f ps; %d data pins over %s ps at SS" \
    $label [dict get $values setup_wns] [dict get $values setup_tns] [dict get $values setup_failing] \
    [dict get $values hold_FF] [dict get $values hold_SS] [dict get $values data_slew_over] $::data_slew]
}

proc report_worst {label count} {
  puts "eco setup: worst setup paths at SS $label"
  foreach path [failing_setup_ends $::eco_setup_margin] {
    if {[incr count -1] < 0} {
      break
    }
    puts [format "  %8.2f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set before [figures]
print_figures before $before
report_worst before 20
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
set under [llength [failing_setup_ends $eco_setup_margin]]
puts "eco setup: $under endpoints under $eco_setup_margin ps at SS"

# SLVT twins of the LVT masters in use, the cells that may swap (no clock
# net driver, no do-not-touch) and the SLVT share, counted as in the
# threshold stage.
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
set twins [dict create]
set swappable [dict create]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
    continue
  }
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  if {![dict exists $twins $name]} {
    set twin_name [regsub {_L$} $name _SL]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight])} {
      fail "eco setup: $twin_name differs from $name in size"
    }
    dict set twins $name [expr {$twin eq "NULL" || [llength [get_lib_cells -quiet */$twin_name]] == 0 ? "" : $twin_name}]
  }
  if {[dict get $twins $name] eq ""} {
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
set slvt_max [expr {int(floor($slvt_share_max * $cells))}]
set slvt_before $slvt

proc swap {name} {
  global slvt slvt_max slvt_share_max cells swappable
  if {$slvt + 1 > $slvt_max} {
    fail [format "eco setup: a swap of %s would take the SLVT share past %.0f%% (%d of %d cells)" \
      $name [expr {100 * $slvt_share_max}] [expr {$slvt + 1}] $cells]
  }
  if {![replace_cell [get_cells $name] [dict get $swappable $name]]} {
    fail "eco setup: $name could not swap to [dict get $swappable $name]"
  }
  incr slvt
}

proc unswap {name} {
  global slvt
  if {![replace_cell [get_cells $name] [regsub {_SL$} [get_property [get_cells $name] ref_name] _L]]} {
    fail "eco setup: $name could not swap back to LVT"
  }
  incr slvt -1
}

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

# Threshold swaps
set setup_swaps {}
set tried [dict create]
set endpoints [lmap end [failing_setup_ends $eco_setup_margin] {get_full_name [get_property $end endpoint]}]
foreach endpoint $endpoints {
  set endpoint_pin [get_pins -quiet $endpoint]
  if {$endpoint_pin eq ""} {
    set endpoint_pin [get_ports $endpoint]
  }
  while {1} {
    set path [find_timing_paths -to $endpoint_pin -path_delay max -scenes SS]
    if {$path eq "" || [get_property $path slack] >= $eco_setup_margin} {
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
      } else {
        unswap $name
      }
    }
  }
}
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
      if {$name in $setup_swaps && $name ni $hold_undone} {
        unswap $name
        lappend hold_undone $name
        incr undone
      }
    }
  }
}
set_case_analysis 0 [get_ports scan_mode]
puts "eco setup: [llength $setup_swaps] threshold swaps kept of [dict size $tried] tried, [llength $hold_undone] of them undone for hold"
set swapped [figures]
print_figures "after the threshold swaps" $swapped
report_worst "after the threshold swaps" 20

global_connect
check_supplies
if {$slvt > $slvt_max} {
  fail [format "eco setup: SLVT share %.1f%% is above %.0f%%" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
}
puts [format "eco setup: SLVT share %.1f%% to %.1f%% (limit %.0f%%), %.1f minutes" \
  [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}] \
  [expr {([clock seconds] - $start_time) / 60.0}]]
report_stage $setup_to
save_stage $setup_to
