set session_spef $::env(STAGE_SPEF)
source flow/open.tcl

# Threshold-voltage ECO on the routed layout. The layout sessions' extraction reads setup about 25 ps better
# than sign-off's parasitics do (the slice: +26.2 ps against -1.2 ps), and the repair on routed wires falls
# short of any larger margin. On the parasitics that flow/extract.tcl writes as sign-off extracts them, the
# logic cells of each path that misses VT_ECO_MARGIN become their SLVT twins. A twin has the same footprint
# and pins, so no cell moves and no wire changes. A cell with under VT_ECO_HOLD_ROOM of hold slack on its
# output keeps its Vt, and a swap that leaves an end missing hold is taken back.
set reports $level_dir/reports
set margin $::env(VT_ECO_MARGIN)
set db [ord::get_db]

# an SLVT twin is faster on every path through the cell, so cells on paths near a hold miss keep their Vt
proc hold_room {inst} {
  set room 1e9
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set slack [get_property [get_pins [get_full_name [$term getInst]]/[[$term getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $room} {
        set room $slack
      }
    }
  }
  return $room
}

proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

# the logic cells of a path, from its end back to its start point
proc path_logic {path_end} {
  global block
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      break
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

proc summary {label} {
  set text [format "vt eco %s: setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  puts $text
  return $text
}

set lines [list [summary "before"]]
set hold_before [sta::worst_slack -min]
set swapped {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach path_end $ends {
    foreach inst [path_logic $path_end] {
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master eq "NULL" || [hold_room $inst] < $::env(VT_ECO_HOLD_ROOM)} {
        continue
      }
      lappend swapped [list $inst [[$inst getMaster] getName]]
      $inst swapMaster $master
      incr count
    }
  }
  lappend lines [summary "pass $pass, [llength $ends] ends under $margin ps, $count cells to SLVT"]
  if {$count == 0} {
    break
  }
}

# hold: take back the swaps on the paths of ends that now miss hold, where they held before
set limit [expr {min(0.0, $hold_before)}]
set undone 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] {
  set on_path [path_logic $path_end]
  foreach pair $swapped {
    lassign $pair inst old
    if {$inst in $on_path && [[$inst getMaster] getName] ne $old} {
      $inst swapMaster [$db findMaster $old]
      incr undone
    }
  }
}
lappend lines [summary "after, $undone swaps taken back for hold"]

set file [open $reports/vt_eco.txt w]
puts $file [join $lines "\n"]
puts $file "[llength $swapped] cells swapped to SLVT, $undone taken back"
close $file

source flow/save.tcl
