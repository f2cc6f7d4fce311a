# Deliberate fault for the model check: every timing arc of one pin left out of a copy of a timing model.
# Run: tclsh tests/faults/drop_model_arcs.tcl MODEL.lib PIN OUT.lib
lassign $argv source pin target
set handle [open $source]
set lines [split [read -nonewline $handle] \n]
close $handle

# Arcs inside the pin's own group, and arcs of other pins related to it
set written {}
set group {}
set depth 0
set current ""
set dropped 0
foreach line $lines {
  if {[llength $group] == 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set current $name
    }
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend written $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} {
    continue
  }
  if {$current eq $pin || [regexp "related_pin\\s*:\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*;" [join $group \n]]} {
    incr dropped
  } else {
    lappend written {*}$group
  }
  set group {}
}
if {$dropped == 0} {
  puts stderr "drop_model_arcs: no arc of pin $pin in $source"
  exit 1
}
set handle [open $target w]
puts $handle [join $written \n]
close $handle
puts "drop_model_arcs: $dropped arcs of $pin left out of $target"
