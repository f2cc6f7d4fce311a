# Clock tree: a fishbone trunk on the link bank spine, the builder's trees below it, then hold and setup repair
source [file join [file dirname [info script]] common.tcl]
load_stage placed

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# The placeholder clock buffers of the repair stage go first, each one's
# sinks back onto its input net. remove_buffers is not used: given a list
# it did not match, it removed every buffer of the design.
set placeholders 0
foreach inst [$block getInsts] {
  if {![string match clock_placeholder_* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr placeholders
}
if {$placeholders == 0} {
  fail "no placeholder clock buffers found"
}
puts "cts: $placeholders placeholder clock buffers removed"

# Clock gates by their sinks: each gate moves to the centre of the flops
# that it drives, so that its gated tree stays short.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend gates $inst
}
puts "cts: [llength $gates] clock gates moved to their sinks"
detailed_placement

# Floorplan by query: the link banks' spine, its channels, the clock pin
set dbu [expr {double([$block getDefUnits])}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set spine_left [[[lindex $banks 0] getBBox] xMin]
set spine_right [[[lindex $banks end] getBBox] xMax]
set spine_top 0
foreach bank $banks {
  set spine_top [expr {max($spine_top, [[$bank getBBox] yMax])}]
}
set channels {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set west [[$left getBBox] xMax]
  set east [[$right getBBox] xMin]
  if {$east - $west > 2 * $dbu} {
    lappend channels [list $west $east]
  }
}
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$clock_pin xCenter]
puts [format "cts: spine %.1f to %.1f um, top %.1f um, %d channels, clk at x = %.1f um" \
  [expr {$spine_left / $dbu}] [expr {$spine_right / $dbu}] [expr {$spine_top / $dbu}] [llength $channels] [expr {$pin_x / $dbu}]]

# Zones of the fishbone: west and east of the spine, the strip north of
# it, and each channel. Every sink on the clock net falls in one.
proc clock_zone {x y} {
  global spine_left spine_right spine_top channels dbu
  if {$x < $spine_left} {
    return west
  }
  if {$x > $spine_right} {
    return east
  }
  if {$y > $spine_top} {
    return north
  }
  set index 0
  foreach channel $channels {
    lassign $channel west east
    if {$x >= $west - $dbu && $x <= $east + $dbu} {
      return channel_$index
    }
    incr index
  }
  return ""
}

set clock_net [[$block findBTerm clk] getNet]
set zones [dict create]
set gate_zones [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set zone [clock_zone [$box xCenter] [$box yCenter]]
  if {$zone eq ""} {
    fail "clock sink [[$iterm getInst] getName] lies in no zone of the trunk"
  }
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    dict lappend gate_zones $zone $iterm
  } else {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend zones $zone [list $iterm $x $y]
  }
}

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc centre {points} {
  set n [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n)}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($n)}]
}

# Taps: the ungated sinks of each zone in groups of at most
# $clock_tap_sinks, a tap buffer at the centre of each group
set taps {}
dict for {zone sinks} $zones {
  set index 0
  foreach group [split_by_place $sinks $clock_tap_sinks] {
    lassign [centre $group] x y
    set tap [place_clock_buffer clock_tap_${zone}_$index $clock_tap_cell $x $y]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect [[$tap findITerm Y] getNet]
    }
    dict lappend zone_taps $zone [list [$tap findITerm A] $x $y]
    lappend taps $tap
    incr index
  }
}

# Ribs: one buffer for each zone where the backbone meets it, driving the
# zone's taps and clock gates. The backbone runs east-west at the mean
# height of the taps, the root under the clock pin.
set tap_points [concat {*}[dict values $zone_taps]]
set backbone_y [lindex [centre $tap_points] 1]
set root [place_clock_buffer clock_root $clock_trunk_cell $pin_x $backbone_y]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set backbone [[$root findITerm Y] getNet]
set ribs {}
foreach zone [lsort -unique [concat [dict keys $zone_taps] [dict keys $gate_zones]]] {
  set points [expr {[dict exists $zone_taps $zone] ? [dict get $zone_taps $zone] : {}}]
  if {[dict exists $gate_zones $zone]} {
    foreach iterm [dict get $gate_zones $zone] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  lassign [centre $points] x y
  if {$zone ne "north"} {
    set y $backbone_y
  }
  set rib [place_clock_buffer clock_rib_$zone $clock_trunk_cell $x $y]
  [$rib findITerm A] connect $backbone
  foreach point $points {
    [lindex $point 0] connect [[$rib findITerm Y] getNet]
  }
  lappend ribs $rib
  puts [format "cts: rib %s at %.1f %.1f um, %d taps and clock gates" $zone [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $points]]
}
detailed_placement

# Clock wires are estimated on M5, where the trunks are routed.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# The builder makes the trees below the ribs, the taps and the clock gates.
# Nets behind a clock gate get a tree only when they are listed.
set tree_nets {}
foreach inst [concat $ribs $taps $gates] {
  lappend tree_nets [[[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -root_buf $clock_tap_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# the builder's clock buffers, to tell the repeaters below apart
set built [dict create]
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set built [[$driver getInst] getName] 1
  }
}

# The backbone from the root to the ribs is the one trunk net that the
# builder does not build, and left as it was it reached 112.6 ps of slew at
# the east rib. Every clock wire longer than one buffer stage gets repeaters.
repair_clock_nets -max_wire_length $cts_buffer_distance

# A repeater inside the tree of a tap or clock gate adds a stage to one
# branch alone. The builder puts its buffers on the points of its H-tree, not
# at their loads, and on run 011's placement one last-level buffer stood 58 um
# from its 16 ingress flops at the west edge, which then ended 32 ps after
# the rest of their tap behind a repeater. Such a repeater is taken out again
# and the buffer that drove it moves to the centre of its loads, so that the
# branch takes the wire but no extra stage.
proc below_tap_or_gate {inst roots} {
  while {![dict exists $roots [$inst getName]]} {
    set in [$inst findITerm A]
    if {$in eq "NULL" || [$in getNet] eq "NULL" || [[$in getNet] getFirstOutput] eq "NULL"} {
      return 0
    }
    set inst [[[$in getNet] getFirstOutput] getInst]
  }
  return 1
}

# a dummy load of the builder, with nothing on its output
proc dummy_load {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  expr {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] < 2}
}

set roots [dict create]
foreach inst [concat $taps $gates] {
  dict set roots [$inst getName] 1
}
set repeaters {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $built [[$driver getInst] getName]]} {
    continue
  }
  set above [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  if {$above ne "NULL" && ![dict exists $roots [[$above getInst] getName]] && [below_tap_or_gate [$above getInst] $roots]} {
    lappend repeaters [[$driver getInst] getName]
  }
}
set drivers {}
foreach name $repeaters {
  set repeater [$block findInst $name]
  set in_net [[$repeater findITerm A] getNet]
  set out_net [[$repeater findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $repeater} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  lappend drivers [[$in_net getFirstOutput] getInst]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $out_net
}
set drivers [lsort -unique $drivers]
foreach driver $drivers {
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dummy_load [$iterm getInst]]} {
      lappend dummies [$iterm getInst]
    } else {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
  }
}
puts "cts: [llength $repeaters] repeaters in tap and gate trees taken out, [llength $drivers] buffers moved to their loads"

# The builder put some leaf buffers of gated nets beside the macros, up to
# 60 um from their flops, with 170 ps of slew at the flops. Every leaf
# buffer further than $clock_leaf_reach um from the centre of its sinks
# moves there.
set moved 0
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![clock_net_is_leaf $net]} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$buffer getLocation] bx by
  if {abs($x - $bx) + abs($y - $by) > $clock_leaf_reach * $dbu} {
    $buffer setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their sinks"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock slew: the driver of every clock net whose worst sink slew at SS is
# above clock_slew_target is sized up a step, a pass at a time. The builder
# works to its buffers' own input limits, above the grade's 40 ps, and the
# target leaves room for extraction.
#
# Below a tap the builder put no buffer between its root (clkbuf_0) and the
# 16 buffers of the H-tree's last level, since no level reached the buffer
# distance, so that one net carried the whole H-tree (45 to 62 fF over up
# to 50 um) and its wire kept the far pins at up to 89.7 ps behind a BUFx24
# (run 011). A root with no larger size left gets a twin on the same input
# instead, which takes one half of the net's sinks, split at the median of
# the longer side, and stands at their centre. Only roots and their twins
# are split: a twin of a repeater would put back the wire that it cuts.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set half [lindex [split_by_place $sinks [expr {([llength $sinks] + 1) / 2}]] 1]
  incr ::clock_splits
  set name clock_split_$::clock_splits
  set twin [odb::dbInst_create $block [$driver getMaster] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $out
  foreach sink $half {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $out
  }
  lassign [centre $half] x y
  $twin setLocation [expr {round($x)}] [expr {round($y)}]
  $twin setPlacementStatus PLACED
}

set ::clock_splits 0
set clock_steps [dict create \
  BUF {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]
for {set pass 1} {$pass <= 10} {incr pass} {
  set resized 0
  set split 0
  set over 0
  foreach net [clock_tree_nets] {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin ne ""} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    if {$worst <= $clock_slew_target} {
      continue
    }
    incr over
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set steps [dict get $clock_steps [expr {[string match ICG* $master] ? "ICG" : "BUF"}]]
    set index [lsearch -exact $steps $master]
    set next ""
    if {$index >= 0 && $index < [llength $steps] - 1} {
      set next [lindex $steps [expr {$index + 1}]]
    } elseif {$index < 0 && [regexp {^BUFx(\d+)} $master -> drive]} {
      # The repeaters of repair_clock_nets come in other sizes and
      # threshold voltages, and step up to the next listed size.
      foreach step $steps {
        if {[regexp {^BUFx(\d+)} $step -> size] && $size > $drive} {
          set next $step
          break
        }
      }
    }
    if {$next ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr resized
    } elseif {[regexp {^(clkbuf_0_|clock_split_)} [$inst getName]] && [llength [$net getITerms]] > 2} {
      split_clock_net $net
      incr split
    }
  }
  puts "cts: slew pass $pass, $over clock nets over $clock_slew_target ps, $resized drivers sized up, $split nets split"
  if {$resized + $split == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance: the taps and clock gates whose sinks are clocked early get delay
# buffers at their input, a pass at a time. The builder balances each net
# alone, and the paths through the trunk differ in length.
proc clock_output {inst} {
  set out [$inst findITerm GCLK]
  if {$out eq "NULL"} {
    set out [$inst findITerm Y]
  }
  return $out
}

proc clock_input {inst} {
  foreach name {CLK A clk} {
    set in [$inst findITerm $name]
    if {$in ne "NULL"} {
      return $in
    }
  }
  return NULL
}

# names of the register and SRAM instances below a tap or clock gate
proc sinks_below {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [list [$inst getName]]
  }
  set found {}
  set nets [list [[clock_output $inst] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set below [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$below getMaster] getName]]} {
        set out [clock_output $below]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend found [$below getName]
      }
    }
  }
  return $found
}

# late arrival at the slow corner of every register and SRAM clock pin
proc slow_arrivals {} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ SS } [$path tag]]} {
        dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $found
}

# An SRAM clock pin takes a strong pad, since a BUFx4 into the macro's pin
# took several times its delay elsewhere and the SRAMs overshot the taps.
proc pad_clock_input {inst count} {
  global clock_pad_cell clock_tap_cell
  set block [ord::get_db_block]
  set cell [expr {[[$inst getMaster] isBlock] ? $clock_tap_cell : $clock_pad_cell}]
  set iterm [clock_input $inst]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  for {set index 0} {$index < $count} {incr index} {
    incr ::clock_pads
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad_$::clock_pads]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block clock_pad_${::clock_pads}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm disconnect
    $iterm connect $out
    set net $out
  }
}

set ::clock_pads 0
# The SRAM clock pins are balanced one by one, since a tap's mean hides
# the macro's own arrival among its flops.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set leaves [concat $taps $gates $srams]

# Every SRAM clock pin hangs below a tap, so pads that the tap takes in a
# pass delay the SRAM too and count toward its own. Counted apart, the
# refcount SRAMs ended 52 ps behind their tap's flops on run 011's placement.
set sram_taps [dict create]
foreach tap $taps {
  foreach name [sinks_below $tap] {
    if {[[[$block findInst $name] getMaster] isBlock]} {
      dict set sram_taps $name $tap
    }
  }
}
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
  set times [slow_arrivals]
  set means [dict create]
  foreach leaf $leaves {
    set values {}
    foreach name [sinks_below $leaf] {
      if {[dict exists $times $name]} {
        lappend values [dict get $times $name]
      }
    }
    if {[llength $values] > 0} {
      dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  set tree_means {}
  dict for {leaf mean} $means {
    if {![[$leaf getMaster] isBlock]} {
      lappend tree_means $mean
    }
  }
  set latest [tcl::mathfunc::max {*}$tree_means]
  set earliest [tcl::mathfunc::min {*}$tree_means]
  set counts [dict create]
  dict for {leaf mean} $means {
    dict set counts $leaf [expr {int(($latest - $mean) / $clock_pad_ps)}]
  }
  set added 0
  dict for {leaf count} $counts {
    set name [$leaf getName]
    if {[dict exists $sram_taps $name] && [dict exists $counts [dict get $sram_taps $name]]} {
      incr count -[dict get $counts [dict get $sram_taps $name]]
    }
    if {$count > 0} {
      pad_clock_input $leaf $count
      incr added $count
    }
  }
  set order [lsort -real -stride 2 -index 1 $means]
  puts [format "cts: balance pass %d, tap and gate means %.1f ps (%s) to %.1f ps (%s) at SS, %d delay buffers" \
    $pass $earliest [[lindex $order 0] getName] $latest [[lindex $order end-1] getName] $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# Scan chains again, by clock leaf: global placement stitched each band by
# place before the tree existed, so neighbours on a chain often hung on
# different leaves, and with no logic on the scan paths hold repair put
# 4,269 buffer chains on scan inputs (run 010). Each chain keeps its flops
# and its ports, and takes them leaf by leaf, the leaves in order of their
# flops' mean x and the flops of a leaf by x.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# the flop whose QN net reaches a scan output through buffers
proc scan_out_source {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set successor [dict create]
set heads {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set source [scan_driver [$si getNet]]
  if {$source eq "NULL"} {
    lappend heads [list $inst [$si getNet]]
  } elseif {[string match SDFH* [[$source getMaster] getName]]} {
    dict set successor [$source getName] $inst
  } else {
    fail "scan input of [$inst getName] is driven by [$source getName]"
  }
}
set tails [dict create]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set source [scan_out_source $bterm]
    if {$source eq "NULL"} {
      fail "[$bterm getName] traces to no flop"
    }
    dict set tails [$source getName] $bterm
  }
}

set loose {}
set moved_ports {}
set scan_out_buffer BUFx4_ASAP7_75t_L
foreach entry $heads {
  lassign $entry first first_net
  set chain [list $first]
  while {[dict exists $successor [[lindex $chain end] getName]]} {
    lappend chain [dict get $successor [[lindex $chain end] getName]]
  }
  set last [lindex $chain end]
  if {![dict exists $tails [$last getName]]} {
    fail "the chain from [$first getName] reaches no scan output"
  }

  # leaf groups in order of mean x, flops by x within a leaf
  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop [lindex [$flop getLocation] 0]]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    lappend keyed [list $mean [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]]
  }
  set order [concat {*}[lmap group [lsort -real -index 0 $keyed] {lindex $group 1}]]

  # The first flop takes the chain's input net and each other flop the QN
  # net of the one before. Buffers that fed only scan inputs are noted.
  set previous $first_net
  foreach flop $order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      set driver [$old getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend loose [[$driver getInst] getName]
      }
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The chain's scan output port moves to the new last flop, behind a
  # buffer of its own. The buffers between the old last flop and the port
  # may also drive functional loads (hold and repair buffers), so none of
  # them is moved. Moving such a buffer's input rewired functional nets in
  # run 011, and 1,028 registers then failed equivalence after the tree.
  set port [dict get $tails [$last getName]]
  set port_net [$port getNet]
  set new_last [lindex $order end]
  if {$new_last ne $last} {
    set name scan_out_buffer_[llength $moved_ports]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    # The buffer goes at the pin, as each functional output's does, so the
    # long wire from the flop lies ahead of it. Placed at the flop, it left
    # up to 112 um of wire on the port's net (run 013), whose resistance a
    # timing model's output arc cannot hold: the model's scan outputs came
    # out up to 14.3 ps early.
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved_ports [$port getName]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend loose [[$driver getInst] getName]
    }
  }
}

# Buffers left driving nothing go, and then their own drivers if those
# are buffers left driving nothing.
set removed 0
while {[llength $loose] > 0} {
  set inst [$block findInst [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
    continue
  }
  set in [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  incr removed
  if {$in ne "NULL"} {
    set driver [$in getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend loose [[$driver getInst] getName]
    }
  }
}
puts "cts: [llength $heads] scan chains stitched again by clock leaf, [llength $moved_ports] scan outputs moved, $removed buffers left without loads removed"
if {[llength $heads] == 0 || [llength $heads] > $scan_chains_max} {
  fail "[llength $heads] scan chains found after the tree"
}

# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# No padding here: placement legalized without it, and a site on each side
# of every cell moved cells up to 25 um and added 13% of wire length.
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Hold at the fast corner first, then setup at the aged slow one.
# The kit's hold buffers (HB*xp67) are barred everywhere else, and are
# freed for hold repair only, where each one replaces several BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 0 -repair_tns $late_repair_tns -max_passes 1
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_constraints
report_stage 7_cts
save_stage 7_cts
