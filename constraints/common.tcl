# Shared by func.sdc and shift.sdc: port lists, electrical limits and derates, in ps and fF

# Every pattern must match a port, of the given direction if one is named.
proc qm_ports {patterns {direction ""}} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {$direction ne ""} {
      set ports [get_ports -quiet $ports -filter "direction == $direction"]
    }
    if {[llength $ports] == 0} {
      error "constraints: no port matches $pattern $direction"
    }
    lappend found {*}$ports
  }
  return $found
}

proc qm_lib_cells {pattern} {
  set found [get_lib_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "constraints: no library cell matches $pattern"
  }
  return $found
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# long-life grade transitions
set_max_transition 60 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# Derates: 5% on cells and nets at every corner. The slow corner adds the
# 4% aging of the long-life grade to late cell delays. Sign-off names the
# corner in SIGNOFF_ROLE or SIGNOFF_CORNER; the flow sets qm_aging itself
# because it loads both corners in one session.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set aging [expr {$::env(SIGNOFF_ROLE) eq "slow" ? 0.04 : 0.0}]
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set aging [expr {[regexp {^(SS|WC)} $::env(SIGNOFF_CORNER)] ? 0.04 : 0.0}]
} elseif {[info exists ::qm_aging]} {
  set aging $::qm_aging
} else {
  set aging 0.04
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late [expr {1.05 + $aging}] -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get another 10% both ways.
set sram_cells [qm_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.85 -cell_delay $sram_cells
set_timing_derate -late [expr {1.15 + $aging}] -cell_delay $sram_cells
