# Hand-off views of the final database, one step and one corner a session
# VIEW_STEP: abstract, or sdc, model and early (VIEW_MODE, VIEW_CORNER)

set flow_dir [file dirname [file normalize [info script]]]
source $::env(GRADE_DIR)/grade.tcl
set out_dir $::env(OUT_DIR)
set views $out_dir/views
set work $out_dir/views_work
file mkdir $views $work
set_thread_count $::env(THREADS)
set step $::env(VIEW_STEP)
suppress_message STA 1212

proc rewrite {path body} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set written [uplevel 1 [list lmap line $lines $body]]
  set handle [open $path w]
  puts $handle [join $written \n]
  close $handle
}

# abstract and netlist
if {$step eq "abstract"} {
  read_db $out_dir/final.odb
  set block [ord::get_db_block]

  # The abstract keeps the pins and blocks the whole outline on M1 to M8.
  # M8 carries the block's own straps, and M9 only its supply pins, so the
  # chip reaches VDD and VSS from M9. Implant layers are left out.
  write_abstract_lef -bloat_occupied_layers $work/abstract.lef
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set handle [open $work/abstract.lef]
  set text [read $handle]
  close $handle
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  append obstruction "  END\n"
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
    puts stderr "views: the abstract has no OBS section"
    exit 1
  }
  set handle [open $views/irsina_qm.lef w]
  puts -nonewline $handle $text
  close $handle

  # Sign-off's netlist leaves out cells without signal pins (taps, fill).
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/irsina_qm.v
  puts "views: abstract and netlist in $views, without [llength $physical] physical masters"
  exit 0
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::qm_aging [expr {$corner eq "SS" ? $grade_aging_late : 0.0}]

# The func models keep their names (irsina_qm_SS), so what a chip reads
# already stays the same. Other modes put the mode before the corner
# (irsina_qm_shift_SS), outside any irsina_qm_SS* pattern.
set model [expr {$mode eq "func" ? "irsina_qm_$corner" : "irsina_qm_${mode}_$corner"}]
set model_sdc $work/model_${mode}_$corner.sdc

# constraints of one mode as sign-off reads them
if {$step eq "sdc"} {
  foreach lib [concat $grade_libs($corner) $grade_macro_libs] {
    read_liberty $lib
  }
  read_db $out_dir/final.odb
  read_spef $out_dir/final.spef
  read_sdc $flow_dir/../constraints/$mode.sdc
  set path $views/irsina_qm_${mode}_$corner.sdc
  write_sdc -no_timestamp $path

  # write_sdc joins equal cell and net derates into one line without a type,
  # whose meaning then rests on the reader's defaults, so each is split.
  rewrite $path {
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
      format "set_timing_derate -cell_delay -%s %s\nset_timing_derate -net_delay -%s %s" $side $value $side $value
    } else {
      set line
    }
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle "# Irsina-QM mode $mode at corner $corner, times in ps, capacitance in fF"
  puts -nonewline $handle $text
  close $handle
  puts "views: $path"
  exit 0
}

# timing model of the top in one mode
if {$step eq "model"} {
  # write_timing_model sets the SDC's derates aside, so the aging and OCV
  # factors go into late and early copies of the Liberty and the SPEF
  # instead: cell derates scale the delay tables, net derates the wire
  # resistances. The copies are made once a corner from the func SDC, so
  # another mode must set exactly the same derates.
  set derated $work/derated_$corner
  set derates {}
  foreach written [list func $mode] {
    set handle [open $views/irsina_qm_${written}_$corner.sdc]
    lappend derates [lsearch -all -inline [split [read $handle] \n] set_timing_derate*]
    close $handle
  }
  if {[lindex $derates 0] ne [lindex $derates 1]} {
    puts stderr "views: the $mode SDC at $corner sets other derates than the func SDC, from which the derated copies are made"
    exit 1
  }
  foreach lib [concat $grade_libs($corner) $grade_macro_libs] {
    read_liberty -max $derated/late/[file tail $lib]
  }
  foreach lib [concat $grade_libs($corner) $grade_macro_libs] {
    read_liberty -min $derated/early/[file tail $lib]
  }
  read_db $out_dir/final.odb
  read_spef -max $derated/late/final.spef
  read_spef -min $derated/early/final.spef

  # The mode's SDC as signed off, without drivers, which would be counted
  # into every arc, and without the derates that the libraries now hold.
  file copy -force $views/irsina_qm_${mode}_$corner.sdc $model_sdc
  rewrite $model_sdc {
    if {[regexp {^(set_driving_cell|set_timing_derate) } $line]} {
      continue
    }
    set line
  }
  read_sdc $model_sdc
  write_timing_model -library_name $model $views/$model.lib
  puts "views: $views/$model.lib"
  exit 0
}

# Every output comes straight from one flop, so a model written with the early
# copies alone gives each output its early clock-to-output. Those output pins
# replace the late model's in a copy for the chip's hold analysis
# (read_liberty -min), whose input pins keep the late model's hold arcs.
if {$step eq "early"} {
  set derated $work/derated_$corner
  foreach lib [concat $grade_libs($corner) $grade_macro_libs] {
    read_liberty $derated/early/[file tail $lib]
  }
  read_db $out_dir/final.odb
  read_spef $derated/early/final.spef
  read_sdc $model_sdc
  write_timing_model -library_name ${model}_early $work/${model}_early.lib

  proc pin_blocks {path} {
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set blocks {}
    set name ""
    foreach line $lines {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> found]} {
        set name $found
      }
      if {$name ne ""} {
        dict lappend blocks $name $line
        if {$line eq "    \}"} {
          set name ""
        }
      }
    }
    return [list $lines $blocks]
  }
  lassign [pin_blocks $views/$model.lib] late_lines late_blocks
  lassign [pin_blocks $work/${model}_early.lib] early_lines early_blocks
  set templates {}
  foreach lines [list $late_lines $early_lines] {
    lappend templates [lsearch -all -inline -regexp $lines {^  lu_table_template|^    index_1}]
  }
  if {[lindex $templates 0] ne [lindex $templates 1]} {
    puts stderr "views: the late and early models have different table templates"
    exit 1
  }
  set written {}
  set name ""
  set swapped 0
  foreach line $late_lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> found]} {
      set name $found
      set block [dict get $late_blocks $name]
      if {[lsearch -exact $block "      direction : output;"] >= 0} {
        if {![dict exists $early_blocks $name]} {
          puts stderr "views: the early model has no pin $name"
          exit 1
        }
        lappend written {*}[dict get $early_blocks $name]
        incr swapped
      } else {
        lappend written {*}$block
      }
    }
    if {$name ne ""} {
      if {$line eq "    \}"} {
        set name ""
      }
      continue
    }
    regsub {^library \(irsina_qm_\w+\)} $line "library (${model}_min)" line
    lappend written $line
  }
  set handle [open $views/${model}_min.lib w]
  puts $handle [join $written \n]
  close $handle
  puts "views: $views/${model}_min.lib, $swapped output pins from the early model"
  exit 0
}

puts stderr "views: unknown step $step"
exit 1
