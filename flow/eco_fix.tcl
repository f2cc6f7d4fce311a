# ECO on the routed database: splits of the clock and data nets that the
# extraction reads over their slew targets, setup and hold repair on the
# extracted parasitics, then a route of the nets that the ECO changed
#
# Estimates before the route read low against extraction on this block: on
# run 015, the 1,546 data pins over the slew limit at SS averaged 52.3 ps on
# the global route's parasitics and 67.2 ps extracted, and the cache entries'
# leaf clock nets, routed on M2 and M3, reached 59.2 ps where placement
# estimates saw at most 47.0. This stage repairs on the extraction itself.
source [file join [file dirname [info script]] common.tcl]

# The stage runs twice: on the detailed route and its extraction (9_route
# to 9_fix), then on its own result and that result's extraction (9_fix to
# 9_fix2), so that the second pass repairs what the first pass's estimates
# read wrong. ECO_FROM, ECO_TO and ECO_PREFIX (the prefix of the names of
# the cells and nets that a pass adds) name them.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_fix"}]
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
puts "eco: pass from $eco_from to $eco_to, new cells named ${eco_prefix}_*"

# Data nets whose worst sink reads over eco_data_slew_select ps at SS are
# split; the number of drivers is chosen so that the wire part of the slew
# (sink slew less the driver's own) would fall to eco_data_slew_target ps if
# it went with the square of the wire length. Both are this stage's own.
set eco_data_slew_select 54.0
set eco_data_slew_target 48.0
# The second pass splits no data net. In run 021 it split the 110 data nets
# over 58 ps at SS on the first pass's extraction, with 114 buffers, and its
# own extraction then found 304 data pins over 60 ps at SS, against 276
# before it: the splits' driving nets are judged on placement estimates,
# which read them low (see the pull-back below).
set eco_split_data [expr {$eco_from eq "9_route"}]
# An upper clock net whose loads the leaf splits raise by half or more, to
# at least this many, is split in turn.
set eco_parent_split_loads 5
# The slew target (ps at SS) of the nets of the buffers on a clock gate's
# output, above the leaves.
set eco_parent_slew_target 48.0
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
load_stage $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}
set_dont_use $eco_dont_use

foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$eco_from.spef
}
# The port budgets count from the register clock pin nearest the mean clock
# arrival, chosen when the SDC is read (see flow/eco_vt.tcl): so the SDC is
# read again on the extraction, and the extraction after it.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/$eco_from.spef
}

# What each cell was before the ECO, to find the cells that it adds, resizes
# or moves
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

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

proc count_slew_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes SS
  set report [sta::redirect_string_end]
  set data 0
  set clock 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      if {$limit < [dict get $::grade_slew_ps data]} {
        incr clock
      } else {
        incr data
      }
    }
  }
  return [list $data $clock]
}

# The timer's worst slack comes in seconds or in the SDC's ps.
proc slack_ps {value} {
  return [expr {abs($value) < 1e-3 ? $value * 1e12 : $value}]
}

# Setup is timed at SS alone and hold at both corners, so the worst slack of
# each kind over the loaded corners is the figure.
proc eco_figures {label} {
  lassign [count_slew_over] data clock
  set clock_worst 0.0
  foreach net [clock_tree_nets] {
    if {[clock_net_is_leaf $net]} {
      set clock_worst [expr {max($clock_worst, [worst_sink_slew $net])}]
    }
  }
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d data and %d clock pins over their slew limit at SS, worst leaf clock slew %.1f ps at SS" \
    $label [slack_ps [sta::worst_slack_cmd max]] [slack_ps [sta::worst_slack_cmd min]] $data $clock $clock_worst]
}

proc net_signature {net} {
  lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]
}

set start_time [clock seconds]
eco_figures before
set before [cell_states]
set net_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [net_signature $net]
  }
}

lassign $signal_layers signal_bottom signal_top
lassign $grade_clock_layers clock_bottom clock_top
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

# A net is split by twins of its driver on the same input: the sinks fall
# into groups by place (halved along the longer side, see split_by_place),
# the driver keeps the first group and a twin drives each other one, and
# every driver stands at the centre of its group, or, with in_place, where
# the driver stood. The split adds no stage and shortens the wire that each
# driver sees. With track, each move is kept in that global dict under the
# name of the net that feeds the drivers, for the pull-back below.
set ::eco_splits 0
set ::eco_moves [dict create]
set ::eco_gate_moves [dict create]
proc split_net {net parts prefix {in_place 0} {half 0} {track ""}} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set limit [expr {([llength $sinks] + $parts - 1) / $parts}]
  set groups [split_by_place $sinks $limit]
  set input [[$driver findITerm A] getNet]
  set drivers [list $driver [lindex $groups 0]]
  set master [$driver getMaster]
  if {$half} {
    set master [half_drive_master $master]
  }
  foreach group [lrange $groups 1 end] {
    incr ::eco_splits
    set name ${prefix}_$::eco_splits
    set twin [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType [$net getSigType]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $out
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $out
    }
    lappend drivers $twin $group
  }
  lassign [$driver getLocation] home_x home_y
  set moves {}
  foreach {inst group} $drivers {
    if {$in_place} {
      $inst setLocation $home_x $home_y
    } else {
      lassign [centre $group] x y
      set width [[$inst getMaster] getWidth]
      set x [expr {round($x - $width / 2)}]
      set y [expr {round($y)}]
      $inst setLocation $x $y
      lappend moves [list $inst $home_x $home_y $x $y]
    }
    $inst setPlacementStatus PLACED
  }
  if {$track ne "" && $input ne "NULL"} {
    dict lappend $track [$input getName] {*}$moves
  }
  return [expr {[llength $groups] - 1}]
}

# The twin of a data net's driver has half its drive: the smallest buffer or
# inverter of the same family and threshold voltage with at least half the
# drive number, the plain cell before the 'f' one (BUFx24 gives BUFx12, whose
# input load is half of BUFx12f's). Each twin drives a part of the sinks, and
# a full-size twin added its area to the final utilization (run 017: 55.2%,
# against 52% within 3 points) and its input load to the net that drives it.
set ::half_drive [dict create]
proc half_drive_master {master} {
  set name [$master getName]
  if {[dict exists $::half_drive $name]} {
    return [dict get $::half_drive $name]
  }
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $name -> family drive - vt]} {
    return $master
  }
  set want [expr {($drive + 1) / 2}]
  set best ""
  set best_key ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${family}x(\\d+)(f?)_ASAP7_75t_${vt}\$" [$candidate getName] -> size fast]} {
        continue
      }
      if {$size < $want || [llength [get_lib_cells -quiet */[$candidate getName]]] == 0} {
        continue
      }
      set key [list $size [expr {$fast eq "f"}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] \
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $candidate
        set best_key $key
      }
    }
  }
  set best [expr {$best eq "" ? $master : $best}]
  dict set ::half_drive $name $best
  return $best
}

proc split_leaf {net} {
  split_net $net 2 ${::eco_prefix}_clock_split
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# Nets to split, chosen on the extraction before any edit
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
set split_nets {}
foreach net [clock_tree_nets] {
  if {![clock_net_is_leaf $net] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set master [[[[$net getFirstOutput] getInst] getMaster] getName]
  if {![string match BUF* $master] || [llength [$net getITerms]] < 5} {
    continue
  }
  if {[worst_sink_slew $net] > $eco_clock_slew_target} {
    lappend split_nets $net
  }
}

# Upper clock nets with a sink over the grade's clock slew limit at SS on
# the extraction (see the route below)
set clock_upper_over [dict create]
foreach net [clock_tree_nets] {
  if {[clock_net_is_leaf $net] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst [worst_sink_slew $net]
  if {$worst > [dict get $grade_slew_ps clock]} {
    dict set clock_upper_over [$net getName] $worst
  }
}

# Data nets: every pin over the selection limit at SS, by net
set_max_transition $eco_data_slew_select [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes SS
set report [sta::redirect_string_end]
set_max_transition [dict get $grade_slew_ps data] [current_design]
set data_worst [dict create]
set unparsed 0
foreach line [split $report "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
    incr unparsed
    continue
  }
  if {$limit < [dict get $grade_slew_ps clock] + 1} {
    continue
  }
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    incr unparsed
    continue
  }
  set iterm [sta::sta_to_db_pin $found]
  set name [[$iterm getNet] getName]
  if {![dict exists $data_worst $name] || [dict get $data_worst $name] < $slew} {
    dict set data_worst $name $slew
  }
}
if {$unparsed > 0} {
  fail "eco: $unparsed slew report lines not parsed"
}
# The cache square is the region that global placement screens. Run 029's
# first pass ended its route at 4,016 violations, most of them here, on the
# bands of the cache's gated clock trees, and with eco_skip_cache_square a
# data net driven from inside the square is left to the second pass, which
# sizes its driver. That was written for a route that kept the wires of the
# nets that the pass left alone. Since the first pass routes every net on
# the guides, it is off: in run 031, with it on, the first pass's route of
# every net ended clean in eight passes, but 720 nets went to the second
# pass, which found 1,722 data pins over their limit at SS on the first
# pass's extraction, sized 875 drivers and left 659 of 919 nets over on its
# estimate; 1,161 pins stayed over after the threshold-voltage swaps.
set eco_skip_cache_square 0
set head_table [$block findInst u_queue.u_tables.u_head_table.u_macro]
set bank0 [$block findInst u_store.u_bank0.u_sram.u_macro]
set cache_square [list [expr {[[$head_table getBBox] xMax] + round($pin_face_clearance * $dbu)}] \
  [expr {round($cache_screen_south * $dbu)}] [[$bank0 getBBox] xMin] [[$block getCoreArea] yMax]]
proc in_cache_square {inst} {
  lassign $::cache_square x0 y0 x1 y1
  lassign [$inst getLocation] x y
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set data_splits {}
set data_skipped [dict create]
dict for {name slew} $data_worst {
  set net [$block findNet $name]
  set output [$net getFirstOutput]
  if {[dict exists $clock_nets $name]} {
    dict incr data_skipped clock
    continue
  }
  if {$output eq "NULL" || [llength [$net getBTerms]] > 0} {
    dict incr data_skipped port
    continue
  }
  # A net with one sink cannot be split. A repeater of the driver's cell
  # half-way, tried on such nets of run 016's database, added 42 ps
  # to the worst setup path (a BUFx24 on bank 2's dequeue compare), which
  # the setup repair could not see, since the new nets had no parasitics.
  if {[llength [$net getITerms]] - 1 < 2} {
    dict incr data_skipped "one sink"
    continue
  }
  set driver [$output getInst]
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    dict incr data_skipped [regsub {_ASAP7.*} [[$driver getMaster] getName] ""]
    continue
  }
  set own [get_property [get_pins [$output getName]] slew_max]
  set wire [expr {$slew - $own}]
  set room [expr {max($eco_data_slew_target - $own, 5.0)}]
  set parts [expr {min(4, max(2, int(ceil(sqrt(max($wire, 0.0) / $room)))))}]
  if {$eco_split_data && $eco_skip_cache_square && [in_cache_square $driver]} {
    dict incr data_skipped "cache square"
    continue
  }
  lappend data_splits $net $parts
}
set second_pass_nets {}
if {!$eco_split_data} {
  dict set data_skipped "second pass" [expr {[llength $data_splits] / 2}]
  set second_pass_nets $data_splits
  set data_splits {}
}
puts "eco: [dict size $data_worst] data nets with a sink over $eco_data_slew_select ps at SS, [expr {[llength $data_splits] / 2}] to split; not split: $data_skipped"

# The worst sink slew at SS of each net that drives a data net to split, and
# of each clock gate's output net, on the extraction and on the placement
# estimate before any edit. The estimate reads low on this block (on run
# 016's routed database, 25.6 ps against 37.4 ps extracted on one such net),
# so an estimate after the edits is scaled by the net's own ratio, kept
# between 1 and 2.
set watched [dict create]
foreach {net parts} $data_splits {
  set input [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  if {$input ne "NULL"} {
    dict set watched [$input getName] 1
  }
}
set gates {}
set gate_loads [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      lappend gates $inst
      dict set watched [$gclk getName] 1
      # the nets of the buffers on the gate's output, whose wire a move of
      # those buffers hands to the gate's own net
      set loads {}
      foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
          set out [[$iterm getInst] findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend loads [[$out getNet] getName]
            dict set watched [[$out getNet] getName] 1
          }
        }
      }
      dict set gate_loads [$gclk getName] $loads
    }
  }
}
# The second pass sizes up the drivers of data nets that read over
# eco_data_slew_select at SS on the first pass's extraction, in place of the
# data splits, which it does not make. Run 023's final database had 181 data
# pins over the slew limit at SS after the threshold-voltage swaps, and on
# 87 of them the driver's own output slew was over half of the sink's: 28
# behind BUFx3 twins of data splits (the worst, eco_data_split_1741, drove
# the scan enable pins of four cache clock gates at up to 99.9 ps, 72.7 ps
# of it at its own output), and others behind BUFx5, BUFx6f and BUFx12. A
# combinational driver steps up through the larger cells of its family and
# threshold voltage while its net's scaled estimate reads over
# eco_data_slew_target, as long as no net on its inputs goes over its own
# limit (see below). Flops keep their size, since their clock nets would be
# routed again with them.
set eco_size_data [expr {!$eco_split_data}]
proc drive_number {size} {
  set value [string map {p .} $size]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return $value
}
proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}
set ::larger [dict create]
proc larger_masters {master} {
  set name [$master getName]
  if {[dict exists $::larger $name]} {
    return [dict get $::larger $name]
  }
  set found {}
  if {[regexp {^(.+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|SL)$} $name -> family size fast vt]} {
    set own [drive_number $size]
    set pins [signal_pins $master]
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set candidate_name [$candidate getName]
        if {![regexp {^(.+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|SL)$} $candidate_name -> other_family other_size other_fast other_vt]} {
          continue
        }
        if {$other_family ne $family || $other_vt ne $vt || [drive_number $other_size] <= $own} {
          continue
        }
        set barred 0
        foreach pattern $::eco_dont_use {
          if {[string match $pattern $candidate_name]} {
            set barred 1
          }
        }
        if {$barred || [llength [get_lib_cells -quiet */$candidate_name]] == 0 || [signal_pins $candidate] ne $pins} {
          continue
        }
        lappend found [list $candidate [drive_number $other_size] [expr {$other_fast eq "f"}]]
      }
    }
    set found [lmap entry [lsort -real -index 1 [lsort -integer -index 2 $found]] {lindex $entry 0}]
  }
  dict set ::larger $name $found
  return $found
}
set size_candidates {}
set size_skipped [dict create]
if {$eco_size_data} {
  dict for {name slew} $data_worst {
    set net [$block findNet $name]
    set output [$net getFirstOutput]
    if {[dict exists $clock_nets $name] || $output eq "NULL" || [llength [$net getBTerms]] > 0} {
      dict incr size_skipped "clock or port"
      continue
    }
    set driver [$output getInst]
    set master [$driver getMaster]
    set sequential 0
    foreach pattern {DFF* SDF* DHL* DLL* ICG* ASYNC*} {
      if {[string match $pattern [$master getName]]} {
        set sequential 1
      }
    }
    if {[$driver isDoNotTouch] || [$master isBlock] || $sequential} {
      dict incr size_skipped "flop, gate or kept"
      continue
    }
    if {[llength [larger_masters $master]] == 0} {
      dict incr size_skipped "[regsub {_ASAP7.*} [$master getName] ""] (no larger cell)"
      continue
    }
    lappend size_candidates $name
    dict set watched $name 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set watched [[$iterm getNet] getName] 1
      }
    }
  }
  puts "eco: [llength $size_candidates] data net drivers to size; not sized: $size_skipped"
}

# The second pass splits in place the data nets that sizing cannot help:
# those whose buffer or inverter is already the largest of its family. The
# driver keeps half of the sinks and a twin of its cell beside it drives the
# other half, so that each net carries about half of the wire and pins, and
# the net that drives them gains one input pin and no wire. In run 027's
# flow extraction after the threshold stage, 108 of the 159 data pins over
# the limit at SS were behind BUFx24 drivers, and on 140 the driver's own
# slew was under half of the sink's: 52 nets of 8.3 sinks and 57 um of
# half-perimeter on average. Run 021's second-pass splits had put their
# drivers at their groups' centres, and the nets that drive them then read
# slow (304 data pins over at SS, against 276 before).
set in_place_splits {}
foreach {net parts} $second_pass_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[llength [larger_masters [$driver getMaster]]] == 0} {
    lappend in_place_splits $net 2
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} {
      dict set watched [$input getName] 1
    }
  }
}
set slew_extracted [dict create]
dict for {name -} $watched {
  dict set slew_extracted $name [worst_sink_slew [$block findNet $name]]
}
estimate_parasitics -placement
set slew_ratio [dict create]
dict for {name -} $watched {
  set estimated [worst_sink_slew [$block findNet $name]]
  set ratio [expr {$estimated > 0.0 ? [dict get $slew_extracted $name] / $estimated : 1.0}]
  dict set slew_ratio $name [expr {min(2.0, max(1.0, $ratio))}]
}
# A gate's own net reads as short before the ECO, and its ratio is taken at
# least as high as that of the nets below it, whose wire it may take over.
dict for {name loads} $gate_loads {
  foreach load $loads {
    dict set slew_ratio $name [expr {max([dict get $slew_ratio $name], [dict get $slew_ratio $load])}]
  }
}
proc predicted_slew {net {ratio_min 1.0}} {
  set ratio [expr {[dict exists $::slew_ratio [$net getName]] ? [dict get $::slew_ratio [$net getName]] : 1.0}]
  return [expr {[worst_sink_slew $net] * max($ratio, $ratio_min)}]
}

# Leaf clock nets, then the upper clock nets whose loads those splits raise.
# Both drivers of an upper net stand at the centres of their groups, also
# where the net hangs on a clock gate's output. In the first trial of these
# splits on run 016's database, such twins stood at their groups' centres
# behind ICGx1 gates, and 81 gate outputs drove their two buffers over up to
# 60 um with up to 359 ps of slew at SS, which spread the late clock arrivals
# at SS over 222.6 ps and took hold at SS to -103.6 ps; runs 017 and 018 then
# kept the twin beside its driver at the gate, and each of the two drove four
# leaf buffers over about 110 um of M5 to M7 (run 018: up to 96 ps at SS,
# about half of the pins over the slew limit). So the gate is now sized for
# the longer net, and where the largest gate still reads over the target its
# two drivers go back towards it (see the clock gates below).
set parent_loads [dict create]
foreach net $split_nets {
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  dict set parent_loads [$parent getName] [expr {[llength [$parent getITerms]] - 1}]
}
foreach net $split_nets {
  split_leaf $net
}
puts "eco: $::eco_splits leaf clock nets over $eco_clock_slew_target ps at SS split"
set count $::eco_splits
set parents 0
dict for {name loads} $parent_loads {
  set net [$block findNet $name]
  set after [expr {[llength [$net getITerms]] - 1}]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    continue
  }
  if {$after >= $eco_parent_split_loads && $after >= 1.5 * $loads} {
    set feed [[[[$output getInst] findITerm A] getNet] getFirstOutput]
    set gated [expr {$feed ne "NULL" && [string match ICG* [[[$feed getInst] getMaster] getName]]}]
    split_net $net 2 ${eco_prefix}_clock_parent 0 0 [expr {$gated ? "::eco_gate_moves" : ""}]
    incr parents
  }
}
puts "eco: $parents upper clock nets split, [dict size $parent_loads] above the split leaves"

# A buffer on a clock gate's output that was not split, and whose net read
# over eco_parent_slew_target on the extraction, moves to the centre of its
# loads in the same way, for the gate step below to size the gate or pull
# the buffer back.
set parents_moved 0
dict for {gclk loads} $gate_loads {
  if {[dict exists $::eco_gate_moves $gclk]} {
    continue
  }
  foreach load $loads {
    if {![dict exists $slew_extracted $load] || [dict get $slew_extracted $load] <= $eco_parent_slew_target} {
      continue
    }
    set net [$block findNet $load]
    set driver [[$net getFirstOutput] getInst]
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend points [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
    lassign [$driver getLocation] home_x home_y
    lassign [centre $points] x y
    set x [expr {round($x - [[$driver getMaster] getWidth] / 2)}]
    set y [expr {round($y)}]
    $driver setLocation $x $y
    dict lappend ::eco_gate_moves $gclk [list $driver $home_x $home_y $x $y]
    incr parents_moved
  }
}
puts "eco: $parents_moved buffers on clock gate outputs over $eco_parent_slew_target ps at SS moved to their loads"
set count $::eco_splits
foreach {net parts} $data_splits {
  split_net $net $parts ${eco_prefix}_data_split 0 1 ::eco_moves
}
puts "eco: [expr {[llength $data_splits] / 2}] data nets split, [expr {$::eco_splits - $count}] drivers added"
set count $::eco_splits
foreach {net parts} $in_place_splits {
  split_net $net $parts ${eco_prefix}_data_split 1 0
}
if {!$eco_split_data} {
  puts "eco: [expr {[llength $in_place_splits] / 2}] data nets with the largest driver of their family split in place, [expr {$::eco_splits - $count}] drivers added"
}

# A twin on its driver's input, and the driver itself, moved to the centres
# of their groups, lengthen the net that drives them. In run 017, 813 of the
# 1,166 data pins over the slew limit at SS were on 218 such nets (the worst,
# net218676, went from 37.4 ps to 129.9 ps: a BUFx24 that drove three buffers
# beside it drove their twins too, up to 60 um away). So the split drivers of
# each driving net whose estimated slew, scaled, is over
# eco_data_slew_target (or over its extracted slew before the ECO where that
# was higher) go back towards where their driver stood: to half of the way
# to their group, then a quarter, then beside the driver.
set fraction [dict create]
dict for {name moves} $::eco_moves {
  dict set fraction $name 1.0
}
#
# A driving net's own ratio, taken before the ECO, reads low once its loads
# have moved away: on run 018's final database, 52 data nets had a pin over
# the slew limit at SS, their extraction read a median 1.50 times their
# placement estimate (up to 3.3 times: net218617, 133.4 ps against 40.5 ps,
# 26.1 ps before the ECO), and 34 of them read under 48 ps on the estimate.
# So a driving net is scaled by at least eco_driving_ratio_min.
set eco_driving_ratio_min 1.5
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set pulled 0
  dict for {name moves} $::eco_moves {
    set net [$block findNet $name]
    set limit $eco_data_slew_target
    if {[dict exists $slew_extracted $name]} {
      set limit [expr {max($limit, [dict get $slew_extracted $name])}]
    }
    if {[predicted_slew $net $eco_driving_ratio_min] <= $limit} {
      continue
    }
    set f [expr {$round < 3 ? [dict get $fraction $name] / 2.0 : 0.0}]
    dict set fraction $name $f
    foreach move $moves {
      lassign $move inst home_x home_y x y
      $inst setLocation [expr {round($home_x + $f * ($x - $home_x))}] [expr {round($home_y + $f * ($y - $home_y))}]
    }
    incr pulled
  }
  puts "eco: pull-back round $round: $pulled of [dict size $::eco_moves] driving nets over their limit, their split drivers pulled back"
  if {$pulled == 0} {
    break
  }
}
set placed [dict create]
dict for {name f} $fraction {
  dict incr placed [format %.2f $f]
}
puts "eco: driving nets by the fraction of the way to their groups that their split drivers stand at: $placed"

# Clock gates whose output net reads over eco_clock_slew_target at SS on the
# scaled estimate step up through the sizes that the tree stage uses. In
# run 017, 54 ICGx1 outputs each drove their buffer and its twin beside it
# at up to 76 ps (the gate drive, not the wire: 9 um of net). Where the
# largest gate still reads over the target, the two split drivers on its
# output go back towards where their driver stood: half of the way to their
# groups, then a quarter, then beside the gate. A twin's net is scaled by the
# ratio of the net that it was split from, and both drivers' nets are
# checked against the clock parent limit (eco_parent_slew_target).
set gate_steps {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_fraction [dict create]
dict for {name moves} $::eco_gate_moves {
  dict set gate_fraction $name 1.0
  set ratio 1.0
  foreach move $moves {
    set out [[[lindex $move 0] findITerm Y] getNet]
    if {[dict exists $slew_ratio [$out getName]]} {
      set ratio [expr {max($ratio, [dict get $slew_ratio [$out getName]])}]
    }
  }
  foreach move $moves {
    set out [[[lindex $move 0] findITerm Y] getNet]
    dict set slew_ratio [$out getName] $ratio
  }
}
set sized [dict create]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set pulled 0
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    set step [lsearch $gate_steps [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$step < 0} {
      continue
    }
    set vt [expr {[string match *_SL [[$inst getMaster] getName]] ? "_SL" : "_L"}]
    while {$step < [llength $gate_steps] - 1 && [predicted_slew $net] > $eco_clock_slew_target} {
      incr step
      set master [regsub {_L$} [lindex $gate_steps $step] $vt]
      if {![replace_cell [get_cells [$inst getName]] $master]} {
        fail "eco: [$inst getName] could not become $master"
      }
      dict set sized [$inst getName] 1
    }
    set name [$net getName]
    if {![dict exists $::eco_gate_moves $name] || [dict get $gate_fraction $name] == 0.0} {
      continue
    }
    # The drivers go back while the gate's net is further over its target
    # than the worst driver's net is over its own, each as a ratio to its
    # target: a pull-back lengthens the drivers' nets again.
    set gate_over [expr {[predicted_slew $net] / $eco_clock_slew_target}]
    set driver_over 0.0
    foreach move [dict get $::eco_gate_moves $name] {
      set driver_over [expr {max($driver_over, [predicted_slew [[[lindex $move 0] findITerm Y] getNet]] / $eco_parent_slew_target)}]
    }
    if {$gate_over <= 1.0 || $gate_over <= $driver_over} {
      continue
    }
    set f [expr {$round < 3 ? [dict get $gate_fraction $name] / 2.0 : 0.0}]
    dict set gate_fraction $name $f
    foreach move [dict get $::eco_gate_moves $name] {
      lassign $move driver home_x home_y x y
      $driver setLocation [expr {round($home_x + $f * ($x - $home_x))}] [expr {round($home_y + $f * ($y - $home_y))}]
    }
    incr pulled
  }
  puts "eco: clock gates, round $round: [dict size $sized] sized up so far, the split drivers of $pulled pulled back"
  if {$pulled == 0} {
    break
  }
}
set gates_sized [dict size $sized]
set placed [dict create]
dict for {name f} $gate_fraction {
  dict incr placed [format %.2f $f]
}
puts "eco: clock gates with split drivers by the fraction of the way to their groups that the drivers stand at: $placed"
estimate_parasitics -placement
set worst_gate 0.0
set worst_parent 0.0
dict for {name moves} $::eco_gate_moves {
  set worst_gate [expr {max($worst_gate, [predicted_slew [$block findNet $name]])}]
  foreach move $moves {
    set worst_parent [expr {max($worst_parent, [predicted_slew [[[lindex $move 0] findITerm Y] getNet]])}]
  }
}
puts [format "eco: %d clock gates sized up for their output slew; behind the gates with split drivers, worst scaled estimate %.1f ps at a gate output and %.1f ps at a driver's output" \
  $gates_sized $worst_gate $worst_parent]

# Sizing of the data net drivers chosen above, on the scaled estimate. A
# net's limit is eco_data_slew_target, or its extracted slew where that was
# higher; the nets on the driver's inputs keep theirs too, and a step that
# takes one of them over it is taken back.
set sized_data [dict create]
set size_steps 0
foreach name $size_candidates {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      set limit [expr {[dict exists $clock_nets [$input getName]] ? $eco_clock_slew_target : $eco_data_slew_target}]
      if {[dict exists $slew_extracted [$input getName]]} {
        set limit [expr {max($limit, [dict get $slew_extracted [$input getName]])}]
      }
      lappend inputs $input $limit
    }
  }
  foreach master [larger_masters [$driver getMaster]] {
    if {[predicted_slew $net] <= $eco_data_slew_target} {
      break
    }
    set previous [[$driver getMaster] getName]
    if {![replace_cell [get_cells [$driver getName]] [$master getName]]} {
      fail "eco: [$driver getName] could not become [$master getName]"
    }
    set over 0
    foreach {input limit} $inputs {
      if {[predicted_slew $input] > $limit} {
        set over 1
      }
    }
    if {$over} {
      if {![replace_cell [get_cells [$driver getName]] $previous]} {
        fail "eco: [$driver getName] could not go back to $previous"
      }
      break
    }
    dict set sized_data [$driver getName] [$master getName]
    incr size_steps
  }
}
set data_over_after 0
foreach name $size_candidates {
  if {[predicted_slew [$block findNet $name]] > $eco_data_slew_target} {
    incr data_over_after
  }
}
if {$eco_size_data} {
  puts "eco: [dict size $sized_data] data net drivers sized up in $size_steps steps; $data_over_after of [llength $size_candidates] nets still over $eco_data_slew_target ps on the scaled estimate"
}

# The setup and hold repairs below time the nets that the ECO changed on the
# placement estimate and every other net on the extraction: the estimate is
# written as SPEF, and flow/spef_merge.py puts its sections of the changed
# nets in place of the extracted ones. Run 017's repairs read the
# extraction alone, where the new nets had no parasitics: its hold repair
# saw the new clock nets without wire, and hold at FF ended at -4.5 ps.
set estimated {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict exists $before [$inst getName]] && [lrange [dict get $before [$inst getName]] 1 end] ne [lrange $state 1 end]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend estimated "$name [expr {[$net getWire] ne "NULL" ? "old" : "new"}]"
  }
}
set listing [open $out_dir/${eco_to}_estimated_nets.txt w]
puts $listing [join $estimated "\n"]
close $listing
file delete -force {*}[glob -nocomplain $out_dir/${eco_to}_est*.spef]
estimate_parasitics -placement -spef_file $out_dir/${eco_to}_est.spef
set est_files [lsort [glob -nocomplain $out_dir/${eco_to}_est*.spef]]
if {[llength $est_files] == 0} {
  fail "eco: estimate_parasitics wrote no SPEF file"
}
foreach corner $flow_corners {
  set est_file [lindex $est_files 0]
  foreach candidate $est_files {
    if {[string match *_${corner}.spef $candidate]} {
      set est_file $candidate
    }
  }
  if {[catch {exec python3 $flow_dir/spef_merge.py $out_dir/$eco_from.spef $est_file \
      $out_dir/${eco_to}_estimated_nets.txt $out_dir/${eco_to}_merged.spef} message]} {
    fail "eco: $message"
  }
  puts "eco: $corner: $message"
  read_spef -corner $corner $out_dir/${eco_to}_merged.spef
}
file delete -force $out_dir/${eco_to}_merged.spef {*}$est_files
eco_figures "after the splits (changed nets on the estimate)"

# Setup at the aged slow corner, then hold. A slew repair here
# (repair_design with 20% of the limit held back) was dropped after run 016's
# first pass: it put 2,819 buffers into 2,697 nets, among them BUFx2
# repeaters on long wires whose new nets had no parasitics in this session,
# and the extraction after the route then found 10,725 data pins over the
# slew limit (1,546 before) and setup at -122 ps. For the same reason the
# setup repair makes no new net: it removes buffers, resizes, swaps
# threshold voltage and swaps pins. Buffer removal is there for chains of
# repeaters that placement left side by side: run 017's worst setup path
# (bank 2's SRAM read to bank 3's dequeue compare) went through three
# buffers within 1 um of each other at (197, 37) um and five within 1.5 um
# at (150, 38) um, some 120 ps of delay where two buffers would carry the
# wire.
repair_timing -setup -sequence unbuffer,vt_swap,sizeup,swap -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations $route_repair_iterations
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# Legalization moves only the cells that the ECO added, resized or moved:
# the rest are locked around it and get their status back after.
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

# Cells that the ECO added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set removed 0
dict for {name state} $before {
  if {[lindex $state 0] ni $fill_cells && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed cells added, resized or moved, $removed removed"

# Only the nets that the ECO changed are routed again: a net goes if it is
# new, if its pins changed, or if one of its cells was added, resized or
# moved; every other net keeps its wire, which the extraction that this
# stage repaired on has read. The global router then routes the nets
# without wire and keeps the other nets' guides, and the detailed router,
# which sees the kept wires as routed, reroutes only the nets without wire
# in its first passes. In later passes it rips up kept nets next to
# violations, and there it stopped with DRT-1231 (a pin without access
# point) on scan enable pins of cache flops whose nets had kept their wires:
# on run 015's database (g_entry[18].head_q[16]/SE), and in the first trial
# of this stage on run 016's database on that pin and, with its net
# cleared, on g_entry[0].head_q[15]/SE. So the scan enable nets (the nets of
# every SE pin) are routed again too. Where the route still stops with
# DRT-1231, the named net's wire goes and the route runs again, up to
# eco_route_attempts times; after that every wire goes and the detailed
# router routes the whole block on the guides, which are the first global
# route's for every net that the ECO left alone. The second pass routes
# the scan enable nets again too: run 026's kept the wires of those that it
# did not change, and its route stopped with DRT-1231 on a cache flop's SE
# pin, then, with that net cleared, ended its 30 passes at 476 violations
# (Lef58EolKeepOut, shorts and spacing between kept and new wires). Run 016
# routed every net
# again from a new global route and lost its repairs: setup before the
# threshold swaps went from -30.5 ps (the extraction that it repaired on)
# to -52.8 ps, and the data slew misses from 2,283 to 2,935.
set eco_route_attempts 3
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
set eco_route_scan_enable 1
set scan_enable_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_signature $net]} {
    dict set dirty $name 1
  }
  if {!$eco_route_scan_enable} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [$iterm isInputSignal]} {
      if {![dict exists $dirty $name]} {
        incr scan_enable_nets
      }
      dict set dirty $name 1
      break
    }
  }
}
# Upper clock nets (above the leaves) with a sink over the grade's clock
# slew limit on the extraction are routed again with a non-default rule of
# twice the width and spacing on M5 to M7, in the second pass. In run 023,
# 288 clock pins read over 40 ps at SS, all on 108 such nets: the nets of
# the buffers on the cache's clock gates, each 80 to 120 um of wire, mostly
# M5 to M7, to four or five leaf buffers, up to 74.3 ps at the far pin with
# about 30 ps at the driver. Twice the width halves the wire's resistance.
# The rule is off: in run 025, whose second pass routed 104 such nets under
# it, the detailed route started from 32,688 violations (run 023's second
# pass: 7,996) and still had 6,373 after its third pass (run 023: 2), and
# the run was stopped there.
set eco_clock_ndr 0
set ndr_nets 0
if {$eco_clock_ndr} {
  set tech [ord::get_db_tech]
  set ndr_name eco_clock_2w2s
  if {[$block findNonDefaultRule $ndr_name] eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer_name {M5 M6 M7} {
      set layer [$tech findLayer $layer_name]
      set units [$tech getDbUnitsPerMicron]
      lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $units}]
      lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $units}]
    }
    create_ndr -name $ndr_name -width $widths -spacing $spacings
  }
  set rule [$block findNonDefaultRule $ndr_name]
  if {$rule eq "NULL"} {
    fail "eco: the clock rule $ndr_name was not made"
  }
  dict for {name slew} $clock_upper_over {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net setNonDefaultRule $rule
    dict set dirty $name 1
    incr ndr_nets
  }
  puts "eco: $ndr_nets upper clock nets over [dict get $grade_slew_ps clock] ps at SS on the extraction routed again under $ndr_name"
}
set cleared 0
dict for {name -} $dirty {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [dict size $dirty] nets to route again ($scan_enable_nets scan enable nets among them that the ECO did not change), wires of $cleared of them cleared"

proc congestion_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set total 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> units]} {
      incr total $units
    }
  }
  close $stream
  return $total
}

proc eco_global_route {} {
  global out_dir eco_to
  file delete -force $out_dir/${eco_to}_congestion.rpt
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out_dir/${eco_to}_congestion.rpt -verbose
  puts "eco: [congestion_overflow $out_dir/${eco_to}_congestion.rpt] units of global route overflow left"
}

# The detailed route; returns the pins that DRT-1231 names, or an empty
# list when the route ended. Any other stop fails the stage.
proc eco_detailed_route {{end_iter 30}} {
  global out_dir eco_to
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/${eco_to}_drc.rpt -droute_end_iter $end_iter -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $pins] == 0} {
    fail "eco: detailed route stopped: $message"
  }
  return $pins
}

# The detailed route must end clean: run 026's ended its passes with 476
# violations, and the stage went on without a word.
proc route_violations {} {
  global out_dir eco_to
  set path $out_dir/${eco_to}_drc.rpt
  if {![file exists $path]} {
    fail "eco: the detailed route wrote no report $path"
  }
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
# Every wire goes before the detailed route where the kept wires stop it
# from converging. With the kept wires, the first pass's route on run
# 029's database (the RTL of 9a5d3a1, 5,201 nets to route again) fell to
# 4,016 violations by its fifth pass and then stayed there through pass 30;
# run 030, with fewer splits in the cache square, stayed at 2,282 from its
# fifth pass on. Both counts were mostly M2 end-of-line keep-outs, shorts
# and spacing between kept and new wires in the cache region. Run 029's
# own detailed route of every net on its guides had ended clean, so the
# first pass now clears every wire before its detailed route, which then
# routes the whole block on the guides: the first global route's for the
# nets that the ECO left alone, the ECO's for the others. The second pass,
# which changes fewer nets, first routes with the kept wires for
# eco_kept_passes passes (both stalls had set in by the fifth) and, if
# violations are left, clears every wire and routes the whole block on
# the guides.
proc clear_all_wires {} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
set eco_route_whole [expr {$eco_to eq "9_fix"}]
set eco_kept_passes 8
pin_access
eco_global_route
if {$eco_route_whole} {
  puts "eco: wires of all [clear_all_wires] nets cleared, the detailed route runs on the guides"
  if {[llength [set stuck [eco_detailed_route]]] > 0} {
    fail "eco: the detailed route of every net stopped with DRT-1231 on [join $stuck {, }]"
  }
} else {
set attempt 1
while {[llength [set stuck [eco_detailed_route $eco_kept_passes]]] > 0} {
  puts "eco: detailed route attempt $attempt stopped with DRT-1231 on [join $stuck {, }]"
  if {$attempt >= $eco_route_attempts} {
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of all $cleared nets cleared, the detailed route runs on the kept guides"
    if {[llength [eco_detailed_route]] > 0} {
      fail "eco: the detailed route of every net stopped with DRT-1231"
    }
    break
  }
  foreach pin $stuck {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set found [get_pins -quiet $pin]
      if {[llength $found] == 1} {
        set iterm [sta::sta_to_db_pin $found]
      }
    }
    if {$iterm eq "NULL" || $iterm eq ""} {
      fail "eco: DRT-1231 pin $pin not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wire of [$net getName] cleared for $pin"
  }
  incr attempt
}
if {[set violations [route_violations]] > 0} {
  puts "eco: the detailed route with the kept wires ended its $eco_kept_passes passes with $violations violations"
  puts "eco: wires of all [clear_all_wires] nets cleared, the detailed route runs on the guides"
  if {[llength [set stuck [eco_detailed_route]]] > 0} {
    fail "eco: the detailed route of every net stopped with DRT-1231 on [join $stuck {, }]"
  }
}
}

if {[set violations [route_violations]] > 0} {
  fail "eco: the detailed route ended with $violations violations (${eco_to}_drc.rpt)"
}

set antenna_rounds 0
while {[check_antennas -report_file $out_dir/${eco_to}_antenna.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -ratio_margin 20
  if {[llength [eco_detailed_route]] > 0} {
    fail "eco: the route after antenna repair stopped with DRT-1231"
  }
  if {[set violations [route_violations]] > 0} {
    fail "eco: the route after antenna repair ended with $violations violations"
  }
  incr antenna_rounds
}

filler_placement $fill_cells
global_connect
check_supplies
puts [format "eco: %.1f minutes" [expr {([clock seconds] - $start_time) / 60.0}]]
report_stage $eco_to
save_stage $eco_to
