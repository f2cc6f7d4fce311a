# Timing models of the top against the flat block, port by port, in every mode
# Usage: tclsh scripts/model_check.tcl [-reuse] [-build DIR] [-lib MODE_CORNER[_min]=FILE] OUT_DIR CORNER...

# Allowed difference per figure, below the SDC's 8 ps hold uncertainty
set tolerance_ps 5.0
set modes {func shift}
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists env(MODEL_CHECK_BUILD)] ? $env(MODEL_CHECK_BUILD) : "$root/build/irsina_qm"}]
set views $build/views
set grade_dir $root/build/grade

proc fail {message} {
  puts "MODEL CHECK FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set handle [open $path]
  set text [read -nonewline $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}

# Setup and hold at each input and clock-to-output at each output, from the
# worst path of each. Port delays cancel, since each figure takes the start
# arrival of its own path, so the block and the model may count them from
# different references.
proc port_figures {path period setup_margin hold_margin} {
  set rows {}
  set clock_ports [lmap source [get_property [get_clocks *] sources] {get_full_name $source}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      if {$name in $clock_ports} {
        continue
      }
      set figures {}
      foreach side {max min} {
        set ends [find_timing_paths -from $port -path_delay $side]
        if {[llength $ends] == 0} {
          lappend figures -
          continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        if {$side eq "max"} {
          lappend figures [format %.2f [expr {$period - $setup_margin - $start - $slack}]]
        } else {
          lappend figures [format %.2f [expr {$start - $hold_margin - $slack}]]
        }
      }
      lappend rows [list $name input {*}$figures]
    } elseif {$direction eq "output"} {
      set figures {}
      foreach side {max min} {
        set ends [find_timing_paths -to $port -path_delay $side]
        if {[llength $ends] == 0} {
          lappend figures -
          continue
        }
        set end [lindex $ends 0]
        if {[get_property $end startpoint_clock] eq ""} {
          puts "MODEL CHECK FAIL: $name is reached by an unclocked path"
          exit 1
        }
        set start_pin [get_property [lindex [get_property $end points] 0] pin]
        if {[string first / [get_full_name $start_pin]] < 0} {
          lappend figures through
          continue
        }
        lappend figures [format %.2f [get_property [lindex [get_property $end points] end] arrival]]
      }
      lappend rows [list $name output {*}$figures]
    }
  }
  set text [join [lmap row $rows {join $row \t}] \n]
  write_file $path $text
  puts "model_check: [llength $rows] ports in $path"
}

proc clock_margins {sdc} {
  set text [read_file $sdc]
  if {![regexp {create_clock -name (\w+) -period ([0-9.]+)} $text -> clock period]
      || ![regexp "set_clock_uncertainty -setup (\[0-9.\]+) $clock\\M" $text -> setup]
      || ![regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock\\M" $text -> hold]} {
    fail "$sdc has no clock with a period and uncertainty"
  }
  return [list $period $setup $hold]
}

# block: the final database with its parasitics and the mode's SDC, flat
if {[info commands read_db] ne "" && $::env(MODEL_CHECK_ROLE) eq "block"} {
  set mode $::env(MODEL_CHECK_MODE)
  set corner $::env(MODEL_CHECK_CORNER)
  source $grade_dir/grade.tcl
  suppress_message STA 1212
  set_thread_count $::env(THREADS)
  foreach lib [concat $grade_libs($corner) $grade_macro_libs] {
    read_liberty $lib
  }
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  set ::qm_aging [expr {$corner eq "SS" ? $grade_aging_late : 0.0}]
  read_sdc $root/constraints/$mode.sdc
  port_figures $::env(MODEL_CHECK_OUT) {*}[clock_margins $views/irsina_qm_${mode}_$corner.sdc]

  # wrapper around the model, with the block's own ports
  set buses {}
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      lappend ports $name
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  foreach name $ports {
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections "    .$name\($name\)"
  }
  dict for {base bits} $buses {
    set bits [lsort -integer $bits]
    lappend declarations "  [dict get $directions $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    lappend connections "    .$base\($base\)"
  }
  set names [concat $ports [dict keys $buses]]
  write_file $::env(MODEL_CHECK_WRAPPER) "module irsina_qm_wrapper ([join $names {, }]);
[join $declarations \n]
  irsina_qm block (
[join $connections ",\n"]
  );
endmodule"
  exit 0
}

# model: the Liberty models (late, and early for hold) and the LEF in a
# wrapper, with the mode's drivers, loads and budgets; the models hold the
# derates themselves
if {[info commands read_db] ne "" && $::env(MODEL_CHECK_ROLE) eq "model"} {
  set mode $::env(MODEL_CHECK_MODE)
  set corner $::env(MODEL_CHECK_CORNER)
  source $grade_dir/grade.tcl
  suppress_message STA 1212
  foreach lib $grade_libs($corner) {
    read_liberty $lib
  }
  read_liberty -max $::env(MODEL_CHECK_LIB)
  read_liberty -min $::env(MODEL_CHECK_MIN_LIB)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/irsina_qm.lef
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design irsina_qm_wrapper

  set sdc [file rootname $::env(MODEL_CHECK_OUT)].sdc
  set written {}
  foreach line [split [read_file $views/irsina_qm_${mode}_$corner.sdc] \n] {
    if {[string match set_timing_derate* $line] || [string match current_design* $line]} {
      continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    lappend written $line
  }
  write_file $sdc [join $written \n]
  read_sdc $sdc
  port_figures $::env(MODEL_CHECK_OUT) {*}[clock_margins $views/irsina_qm_${mode}_$corner.sdc]
  exit 0
}

# driver
set reuse 0
set libs {}
while {[string match -* [lindex $argv 0]]} {
  switch -- [lindex $argv 0] {
    -reuse {
      set reuse 1
      set argv [lrange $argv 1 end]
    }
    -build {
      set build [file normalize [lindex $argv 1]]
      set views $build/views
      set argv [lrange $argv 2 end]
    }
    -lib {
      lassign [split [lindex $argv 1] =] name path
      dict set libs $name [file normalize $path]
      set argv [lrange $argv 2 end]
    }
    default {
      fail "unknown option [lindex $argv 0]"
    }
  }
}
set out [file normalize [lindex $argv 0]]
set corners [lrange $argv 1 end]
if {$out eq "" || [llength $corners] == 0} {
  fail "usage: model_check.tcl \[-reuse\] \[-build DIR\] \[-lib MODE_CORNER\[_min\]=FILE\] OUT_DIR CORNER..."
}
dict for {name path} $libs {
  if {![regexp {^([a-z]+)_([A-Za-z0-9]+)(_min)?$} $name -> mode corner] || $mode ni $modes || $corner ni $corners} {
    fail "-lib $name names no mode and corner of this run"
  }
}
file mkdir $out
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 2}]
set openroad [list openroad -no_init -no_splash -threads $threads -exit [file normalize [info script]]]
set env(MODEL_CHECK_BUILD) $build

proc session {role mode corner log args} {
  global env openroad
  set env(MODEL_CHECK_ROLE) $role
  set env(MODEL_CHECK_MODE) $mode
  set env(MODEL_CHECK_CORNER) $corner
  foreach {name value} $args {
    set env($name) $value
  }
  set started [clock seconds]
  if {[catch {exec {*}$openroad > $log 2>@1} message]} {
    fail "the $role session of $mode at $corner stopped: $message (see $log)"
  }
  puts "model_check: $role session of $mode at $corner, [expr {[clock seconds] - $started}] s"
}

proc load_rows {path} {
  set rows {}
  foreach line [split [read_file $path] \n] {
    lassign [split $line \t] name direction late early
    dict set rows $name [list $direction $late $early]
  }
  return $rows
}

proc group_of {name} {
  foreach prefix {sch ing egr scan} {
    if {[string match ${prefix}_* $name]} {
      return $prefix
    }
  }
  return other
}

# ports that the mode's SDC holds by case analysis
proc held_ports {sdc} {
  set held {}
  foreach line [split [read_file $sdc] \n] {
    if {[regexp {^set_case_analysis [01] \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend held {*}$names
    }
  }
  return $held
}

proc kinds_of {direction} {
  return [expr {$direction eq "input" ? {setup hold} : {clock_to_output min_clock_to_output}}]
}

set verdict PASS
foreach corner $corners {
  set misses {}
  set judged {}
  set untimed {}
  foreach mode $modes {
    set stem [expr {$mode eq "func" ? "irsina_qm_$corner" : "irsina_qm_${mode}_$corner"}]
    set lib [expr {[dict exists $libs ${mode}_$corner] ? [dict get $libs ${mode}_$corner] : "$views/$stem.lib"}]
    set min_lib [expr {[dict exists $libs ${mode}_${corner}_min] ? [dict get $libs ${mode}_${corner}_min] : "$views/${stem}_min.lib"}]
    foreach path [list $lib $min_lib] {
      if {![file exists $path]} {
        fail "$path is missing"
      }
    }
    set sdc $views/irsina_qm_${mode}_$corner.sdc
    set held [held_ports $sdc]
    set block_tsv $out/block_${mode}_$corner.tsv
    set wrapper $out/wrapper.v
    if {!$reuse || ![file exists $block_tsv] || ![file exists $wrapper]} {
      session block $mode $corner $out/block_${mode}_$corner.log MODEL_CHECK_OUT $block_tsv MODEL_CHECK_WRAPPER $wrapper
    }
    set model_tsv $out/model_${mode}_$corner.tsv
    session model $mode $corner $out/model_${mode}_$corner.log MODEL_CHECK_OUT $model_tsv MODEL_CHECK_WRAPPER $wrapper \
      MODEL_CHECK_LIB $lib MODEL_CHECK_MIN_LIB $min_lib

    set block [load_rows $block_tsv]
    set model [load_rows $model_tsv]
    set worst {}
    set count {}
    foreach name [dict keys $model] {
      if {![dict exists $block $name]} {
        lappend misses "$mode $name is in the model but not in the block"
      }
    }
    dict for {name row} $block {
      lassign $row direction block_late block_early
      if {![dict exists $model $name]} {
        lappend misses "$mode $name is not in the model"
        continue
      }
      lassign [dict get $model $name] - model_late model_early
      foreach kind [kinds_of $direction] block_value [list $block_late $block_early] model_value [list $model_late $model_early] {
        set key [list [group_of $name] $direction $kind]

        # A port untimed on both sides is judged once every mode is read.
        if {$block_value eq "-" && $model_value eq "-"} {
          if {$name ni $held} {
            dict lappend untimed $name,$kind $mode
          }
          continue
        }
        dict set judged $name,$kind 1
        if {![string is double -strict $block_value] || ![string is double -strict $model_value]} {
          lappend misses "$mode $name $kind: block $block_value, model $model_value"
          continue
        }
        set difference [expr {$model_value - $block_value}]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 3])} {
          dict set worst $key [list $name $block_value $model_value $difference]
        }
        dict incr count $key
        if {abs($difference) > $tolerance_ps} {
          lappend misses [format "%s %s %s: block %.2f ps, model %.2f ps" $mode $name $kind $block_value $model_value]
        }
      }
    }

    if {[dict size $count] == 0} {
      fail "no port of $block_tsv has a figure"
    }
    puts ""
    puts "Model check of $mode at $corner: [file tail $lib] and [file tail $min_lib] against the flat block (ps)"
    puts [format "%-6s %-7s %-20s %5s  %-26s %9s %9s %8s" group side figure ports "worst difference at" block model diff]
    foreach key [lsort [dict keys $worst]] {
      lassign $key group direction kind
      lassign [dict get $worst $key] name block_value model_value difference
      puts [format "%-6s %-7s %-20s %5d  %-26s %9.2f %9.2f %8.2f" $group $direction $kind [dict get $count $key] $name $block_value $model_value $difference]
    }
    if {[llength $held] > 0} {
      puts "held by case analysis, no figure expected: [join $held {, }]"
    }
  }

  # Every figure of every port must be compared in some mode, unless the port
  # is held by case analysis, since a port that no mode times is one that
  # the check cannot judge.
  dict for {key untimed_modes} $untimed {
    if {![dict exists $judged $key]} {
      lassign [split $key ,] name kind
      lappend misses "$name $kind: no figure in [join $untimed_modes { or }], in the block or the model"
    }
  }

  puts ""
  foreach miss $misses {
    puts "miss: $miss"
  }
  if {[llength $misses] > 0} {
    puts "MODEL CHECK FAIL $corner: figures off by more than $tolerance_ps ps, missing on one side or in every mode: [llength $misses]"
    set verdict FAIL
  } else {
    puts "MODEL CHECK PASS $corner: every setup, hold and clock-to-output figure of [join $modes { and }] within $tolerance_ps ps"
  }
}
puts "MODEL CHECK $verdict"
exit [expr {$verdict ne "PASS"}]
