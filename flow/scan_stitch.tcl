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

# flops split by location into as many groups as there are chains, halving the longer side of each group's
# box in turn, then each group in a serpentine through bands of 10 um
proc split_flops {flops chains} {
  if {$chains == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $flops]
  set first [expr {$chains / 2}]
  set cut [expr {([llength $flops] * $first + $chains / 2) / $chains}]
  concat [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_flops [lrange $sorted $cut end] [expr {$chains - $first}]]
}

proc serpentine {flops band} {
  set keyed [lmap flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  set keyed [lsort -integer -index 1 $keyed]
  lmap flop [lsort -integer -index 0 $keyed] {lindex $flop 2}
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [$inst getLocation] $inst]
  }
}
set count [llength $flops]
set segments [lmap group [split_flops $flops $chains] {serpentine $group [expr {10 * $dbu}]}]
set length [tcl::mathfunc::max {*}[lmap segment $segments {llength $segment}]]
if {$length > 400} {
  error "scan stitch: $count flops need chains of $length, over 400, with $chains chains"
}

# chains to port pairs, nearest first, each run in the direction that keeps both ends short
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set free_segments {}
for {set index 0} {$index < $chains} {incr index} {
  lappend free_segments $index
}
set free_pairs $free_segments
set plan {}
while {[llength $free_segments]} {
  set best {}
  foreach segment $free_segments {
    set first [centre [lindex $segments $segment 0]]
    set last [centre [lindex $segments $segment end]]
    foreach pair $free_pairs {
      set in [centre [lindex [[lindex $inputs $pair] getBPins] 0]]
      set out [centre [lindex [[lindex $outputs $pair] getBPins] 0]]
      foreach reverse {0 1} {
        set cost [expr {$reverse ? [distance $in $last] + [distance $out $first] : [distance $in $first] + [distance $out $last]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $segment $pair $reverse]
        }
      }
    }
  }
  lassign $best cost segment pair reverse
  set members [lindex $segments $segment]
  if {$reverse} {
    set members [lreverse $members]
  }
  dict set plan $pair $members
  set free_segments [lsearch -all -inline -not -exact $free_segments $segment]
  set free_pairs [lsearch -all -inline -not -exact $free_pairs $pair]
}

# where the ports of a level's own chains are free to move (the top's), each pair goes to the bottom edge
# below its chain's ends, so that its func mode paths, which keep the port budget, stay short
if {$::env(SCAN_PORTS) eq "follow"} {
  set m7_pitch 0.064
  dict for {pair members} $plan {
    set first [expr {[lindex [centre [lindex $members 0]] 0] / double($dbu)}]
    set last [expr {[lindex [centre [lindex $members end]] 0] / double($dbu)}]
    if {abs($last - $first) < 4 * $m7_pitch} {
      set last [expr {$first + 4 * $m7_pitch}]
    }
    place_pin -pin_name [[lindex $inputs $pair] getName] -layer M7 -location [list $first 0] -force_to_die_boundary
    place_pin -pin_name [[lindex $outputs $pair] getName] -layer M7 -location [list $last 0] -force_to_die_boundary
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
  set out [odb::dbNet_create $block $name]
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

source flow/save.tcl
