source flow/open.tcl

set report [open $level_dir/reports/placed_check.txt w]
set failures 0
proc result {name passed text} {
  upvar report report failures failures
  puts $report [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} {
    incr failures
    puts "FAIL $name: $text"
  }
}

# legal placement
set legal [expr {![catch {check_placement -verbose} message]}]
result placement $legal [expr {$legal ? "legal" : $message}]

# every instance placed
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
result unplaced [expr {[llength $unplaced] == 0}] [string trim "[llength $unplaced] unplaced [lrange $unplaced 0 4]"]

# macros fixed, inside the core and clear of each other
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
      && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $bad] == 0}] "[llength $macros] macros[expr {[llength $bad] ? ": [lrange $bad 0 4]" : ""}]"

# every supply net joined, and every instance on it
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set joined [expr {![catch {check_power_grid -net [$net getName]} message]}]
  set floating 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq [$net getSigType] && [$term getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  result [$net getName] [expr {$joined && $floating == 0}] \
    "[expr {$joined ? "grid joined" : $message}], $floating supply pins unconnected"
}

# slack at SS in func with placement parasitics and ideal clocks; a miss needs a row <level>:slack (sign-off's
# slack open) or <level>_placed_slack (the placed figure alone, where the final stage meets) in the pending list
estimate_parasitics -placement
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set listed 0
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    set fields [split $key :]
    if {[llength $fields] >= 2 && [string match [lindex $fields 0] $::env(LEVEL)] && [lindex $fields 1] eq "slack"} {
      set listed 1
    }
    if {$key eq "$::env(LEVEL)_placed_slack"} {
      set listed 1
    }
  }
  close $file
}
set text [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
result slack [expr {($setup >= 0 && $hold >= 0) || $listed}] "$text[expr {$listed ? ", listed in pending" : ""}]"

puts $report "result [expr {$failures ? "FAIL" : "PASS"}] $text"
close $report
if {$failures} {
  error "placed check: $failures failures"
}
