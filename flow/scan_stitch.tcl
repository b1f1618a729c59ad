source flow/open.tcl

# free chain ends: scan inputs that reach nothing yet, and scan outputs tied to a constant, directly or
# through the buffers that synthesis puts behind a shared tie cell
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc tie_cone {net} {
  set cone {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $cone
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return [linsert $cone end $driver]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    lappend cone $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  if {[string match scan_in* $name] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend inputs $term
  }
  if {[string match scan_out* $name] && ($net eq "NULL" || [llength [tie_cone $net]])} {
    lappend outputs $term
  }
}
set bit_order {apply {{a b} {
  regexp {\[(\d+)\]} [$a getName] -> x
  regexp {\[(\d+)\]} [$b getName] -> y
  expr {$x - $y}
}}}
set inputs [lsort -command $bit_order $inputs]
set outputs [lsort -command $bit_order $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan stitch: $chains free scan inputs against [llength $outputs] free scan outputs"
}

# each chain takes a strip of the level that runs away from the edge with the scan ports, the strips in the
# order of the ports along that edge; inside its strip a chain snakes through bands of 10 um from the far end
# toward the edge, and the last band runs toward its scan output, so that the flop that drives the port in
# func mode lies next to it
set edge $::env(SCAN_EDGE)
if {$edge ni {bottom left}} {
  error "scan stitch: no scan port edge $edge"
}
set along [expr {$edge eq "bottom" ? 0 : 1}]
set across [expr {1 - $along}]

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snake {flops along across band target} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop $across] / $band}] $flop
  }
  set keys [lsort -integer -decreasing [dict keys $bands]]
  set last [dict get $bands [lindex $keys end]]
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $last {lindex $flop $along}]] / double([llength $last])}]
  set ascending [expr {$target >= $mean}]
  if {[llength $keys] % 2 == 0} {
    set ascending [expr {!$ascending}]
  }
  set order {}
  foreach key $keys {
    set members [lsort -integer -index $along [dict get $bands $key]]
    if {!$ascending} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members {lindex $flop 2}]
    set ascending [expr {!$ascending}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [centre $inst] $inst]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > 400} {
  error "scan stitch: $count flops need chains of $length, over 400, with $chains chains"
}

set ports {}
for {set pair 0} {$pair < $chains} {incr pair} {
  lappend ports [list $pair [lindex [centre [lindex [[lindex $outputs $pair] getBPins] 0]] $along]]
}
set ports [lsort -integer -index 1 $ports]
set flops [lsort -integer -index $along $flops]
set plan [dict create]
set index 0
foreach port $ports {
  lassign $port pair target
  set first [expr {$index * $count / $chains}]
  set last [expr {($index + 1) * $count / $chains - 1}]
  dict set plan $pair [snake [lrange $flops $first $last] $along $across [expr {10 * $dbu}] $target]
  incr index
}

# where the ports of a level's own chains are free to move (the top's), each pair goes to the bottom edge
# below its chain's ends, on free M7 tracks, so that its func mode paths, which keep the port budget, stay short
if {$::env(SCAN_PORTS) eq "follow"} {
  set m7_pitch [expr {round(0.064 * $dbu)}]
  set m7_offset [expr {round(0.016 * $dbu)}]
  set moving [concat $inputs $outputs]
  set used [dict create]
  foreach term [$block getBTerms] {
    if {$term in $moving} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == 0} {
          dict set used [expr {([$box xMin] + [$box xMax]) / 2 / $m7_pitch}] 1
        }
      }
    }
  }
  proc free_track {x} {
    upvar used used m7_pitch m7_pitch
    set track [expr {$x / $m7_pitch}]
    for {set step 0} {1} {incr step} {
      foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
        if {![dict exists $used [expr {$candidate - 1}]] && ![dict exists $used $candidate] \
          && ![dict exists $used [expr {$candidate + 1}]]} {
          dict set used $candidate 1
          return $candidate
        }
      }
    }
  }
  dict for {pair members} $plan {
    foreach term [list [lindex $inputs $pair] [lindex $outputs $pair]] inst [list [lindex $members 0] [lindex $members end]] {
      set x [expr {([free_track [lindex [centre $inst] 0]] * $m7_pitch + $m7_offset) / double($dbu)}]
      place_pin -pin_name [$term getName] -layer M7 -location [list $x 0] -force_to_die_boundary
    }
  }
}

# each chain enters through an AND with scan_en, so that in func mode, where scan_en is held at 0, a scan input
# has no timed path: its budget and the far side's would leave the top too little for the wire to a slice.
# The outputs are not gated, because scan_en would then reach scan_out through the AND in shift.
set enable [[$block findBTerm scan_en] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc scan_gate {block master enable name net near} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  set out [odb::dbNet_create $block ${name}_output]
  [$gate findITerm Y] connect $out
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
  return $out
}

set file [open $level_dir/reports/scan_chains.txt w]
puts $file "flops $count chains $chains longest $length"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [dict get $plan $chain]
  set input [lindex $inputs $chain]
  set output [lindex $outputs $chain]

  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set net [scan_gate $block $and_master $enable scan_in_gate_$chain $net [lindex $members 0]]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      $qn connect $net
    }
  }

  # the chain's last flop drives its scan output in place of the constant
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    set cone [tie_cone $tied]
    $output disconnect
    foreach inst $cone {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set out [$term getNet]
        }
      }
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        break
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
  }
  $output connect $net
  puts $file "[$input getName] [$output getName] [llength $members]"
}

# walk every chain back from its output, as a check of the stitching
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[lindex $outputs $chain] getNet]
  set walked 0
  while {$net ne "NULL" && [set flop [driver_of $net]] ne "NULL"} {
    if {[$flop getName] eq "scan_in_gate_$chain"} {
      set net [[$flop findITerm A] getNet]
      continue
    }
    if {![string match SDFH* [[$flop getMaster] getName]] || [incr walked] > 400} {
      error "scan stitch: chain $chain passes [$flop getName]"
    }
    set net [[$flop findITerm SI] getNet]
  }
  if {$net eq "NULL"} {
    error "scan stitch: chain $chain is open after $walked flops"
  }
  if {[lsearch -exact [$net getBTerms] [lindex $inputs $chain]] < 0} {
    error "scan stitch: chain $chain does not begin at [[lindex $inputs $chain] getName]"
  }
  puts $file "chain $chain walked $walked"
  incr total $walked
}
if {$total != $count} {
  error "scan stitch: the chains hold $total of $count flops"
}
close $file
puts "scan stitch: $count flops in $chains chains of at most $length"

global_connect

source flow/save.tcl
