# Repair: slews, loads and fanout, then setup at the aged slow corner
# Each corner doubles the delay updates of a repair, so this stage loads the
# slow corner alone; hold is repaired after the clock tree.
set ::env(FLOW_CORNERS) SS
source [file join [file dirname [info script]] common.tcl]
load_stage 5_global

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFHx4* ICG* DHL* DLL*}

# Synthesis shares one tie cell between all constant inputs. Run 011's single
# TIELO sat at the east edge and drove three write data pins of the group
# table 250 um away through one buffer: 327 ps of slew at SS, the worst pin of
# the block. Each constant load gets its own tie cell beside it.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 [get_lib_pins $tie_pin]
}

# Strong drivers on long nets. repair_design spaces the slew repeaters of a
# net by the drive resistance of the net's own driver, so a long net from a
# weak gate got a BUFx2 every 5 um, about 4 ps a micron (run 009). A strong
# buffer at the driver of every net longer than long_net_um gives the
# repeaters their proper spacing.
# The placeholder clock tree is left out, since the clock tree stage removes
# only its own buffers: drivers put on it stayed in the real tree and broke it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_nets [dict create]
foreach net [clock_tree_nets] {
  dict set clock_nets [$net getName] 1
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  set driver ""
  set clocked 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || $clocked || [[[$driver getInst] getMaster] isBlock] || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $long_net_um} {
    lassign [$driver getAvgXY] found x y
    lappend long_nets [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set count 0
foreach entry $long_nets {
  lassign $entry name x y
  insert_buffer -buffer_cell $long_net_driver -net [get_nets $name] -location [list $x $y] \
    -buffer_name long_driver_$count -net_name long_driver_net_$count
  incr count
}
puts "repair: $count long nets get a $long_net_driver at their driver"

estimate_parasitics -placement
buffer_ports
# Gain-based buffering first: it left 22,000 buffers where slew repair
# alone strung 35,500 into chains, and the repaired netlist started 600 ps
# nearer to timing. The option is marked deprecated in this OpenROAD.
repair_design -buffer_gain $buffer_gain -verbose
report_worst_slack -max

# Setup at the aged slow corner, the only one loaded here
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes $repair_passes -verbose

# The pass above reaches only a fifth of the failing endpoints, and more than
# half of the cells on the worst paths stay LVT. A swap-only pass takes every
# failing endpoint, since a threshold swap keeps every cell in place.
repair_timing -setup -setup_margin 0 -sequence vt_swap -repair_tns 100 -max_passes $repair_passes -verbose

global_connect
check_supplies
report_stage 6_repair
save_stage 6_repair
