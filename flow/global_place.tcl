# Global placement, then scan chains stitched by location
source [file join [file dirname [info script]] common.tcl]
load_stage 4_scan

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG*}

# Routability mode spreads cells where the router's estimate is crowded: the
# queue cache north of the tables overflowed at global route in run 005.
set place_mode -routability_driven

# The timing-driven mode runs a repair_design at each reweighting and undoes
# it. Flops may not be resized there, since on the bare clock net each
# resized flop sets off a new estimate of that net. scan_en is held at 0, as
# in the functional mode, and left out of that repair. With it and the other
# large nets left unbuffered, the placer saw -48 ns and weighted no real path.
set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

# Density screen over the queue cache
# Repair grew the cells placed in the cache square east of the head table by
# 63% (run 013: 41% of its area after global placement, 67% after repair and
# 75% at global route, 86% routed), against 44% for the whole block, and all
# of the router's leftovers lay there. A partial blockage keeps the placer's
# density there lower, and is removed before the repair.
set dbu [$block getDefUnits]
set head_table [$block findInst u_queue.u_tables.u_head_table.u_macro]
set bank0 [$block findInst u_store.u_bank0.u_sram.u_macro]
set core [$block getCoreArea]
set screen [list [expr {double([[$head_table getBBox] xMax]) / $dbu + $pin_face_clearance}] $cache_screen_south \
  [expr {double([[$bank0 getBBox] xMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set screen_blockage [create_blockage -region $screen -max_density $cache_screen_density]
puts "placement: density screen of $cache_screen_density% over $screen"

if {$place_timing_driven} {
  set_dont_use SDFH*
  set_case_analysis 0 [get_ports scan_en]
  $scan_net setDoNotTouch 1
  lappend place_mode -timing_driven -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow $place_timing_overflows
}
global_placement {*}$place_mode -density $place_density -pad_left 1 -pad_right 1
if {$place_timing_driven} {
  unset_case_analysis [get_ports scan_en]
  $scan_net setDoNotTouch 0
  unset_dont_use SDFH*
  set_dont_use SDFHx4*
}

# Chains: flops split into equal bands from south to north, each band walked
# west to east from its scan_in pin to its scan_out pin. The SDFH outputs are
# inverted, so every chain inverts at each stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || $chains > $scan_chains_max} {
  fail "$chains scan inputs, at most $scan_chains_max chains"
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set band [lsort -integer -index 1 $band]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $band {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The scan output port moves from its tie to the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $band] flops"
}

# scan_en reaches every flop and clock gate, so it gets its own placed tree
# ahead of the resizer, which made no headway on a net of 14,600 sinks.
build_buffer_tree scan_en BUFx4_ASAP7_75t_L 24

# Other nets of more than 128 sinks (the reset, the one-hot cache selects)
# get the same tree. Left to the resizer, each buffer it added on them set off
# a delay update of nearly the whole design, and repair made no headway.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 128} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      set clocked 1
      break
    }
  }
  if {!$clocked && [$net getName] ne "scan_en"} {
    build_buffer_tree [$net getName] BUFx4_ASAP7_75t_L 24
  }
}

# Clock nets of more than 128 sinks get a placeholder tree for the repair
# stage, which the clock tree stage removes. On the bare clock net each flop
# that the resizer sized up set off a new estimate of the 5,000-pin net, and
# the repair took most of an hour.
foreach net [clock_tree_nets] {
  if {[llength [$net getITerms]] > 128} {
    build_buffer_tree [$net getName] BUFx4_ASAP7_75t_L 24 clock_placeholder_
  }
}
global_connect

global_placement {*}$place_mode -density $place_density -pad_left 1 -pad_right 1 -incremental
odb::dbBlockage_destroy $screen_blockage
check_constraints
report_stage 5_global
save_stage 5_global
