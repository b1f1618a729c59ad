# LVT buffers for the tree
set htree_tree_cell BUFx16f_ASAP7_75t_L
set htree_corner_cell BUFx24_ASAP7_75t_L
set htree_tap_cell BUFx16f_ASAP7_75t_L
# The request partition's tap drives its 5.1 fF clock pin, against 3.6 fF at a slice, over a leg that shares
# no run with its corner's other legs. A BUFx12f, whose smaller input loads the end of the corner's 1.9 kohm
# leg less, brings it 3.1 ps earlier at SS.
set htree_req_tap_cell BUFx12f_ASAP7_75t_L

# clusters by the prefix of their cells' names in the RTL's hierarchy, the longest match ruling; the learn queue,
# the install log and the frame counter stand in the hub, and each slice's crossbar register in its station's
# cluster. The reset block's second stage for the hub and learn port is clocked with the hub: in the reset
# cluster, whose tree reaches the stations all over the die, it launched 300 ps after the hub's clock gates,
# whose enables it drives (the top's sign-off run of commit d84eca2: -154.4 ps)
set htree_clusters {
  hub {u_hub. u_learn_queue. u_log. u_frame_counter. u_reset.reset$}
  learn_port {u_learn_port.}
  reset {u_reset.}
  station0 {g_station[0]. u_hub.u_dispatch.g_crossbar[0].}
  station1 {g_station[1]. u_hub.u_dispatch.g_crossbar[1].}
  station2 {g_station[2]. u_hub.u_dispatch.g_crossbar[2].}
  station3 {g_station[3]. u_hub.u_dispatch.g_crossbar[3].}
}

# the M7 step of every level-2 and level-3 leg, the M6 that each level-4 leg may spend to reach its tap, and
# the spare length that keeps hairpins from folding onto themselves
set htree_step 2.0
set htree_reach 8.0
set htree_spare 4.0

proc htree_dbu {value} {
  expr {round($value * $::dbu)}
}

proc htree_plain {name} {
  string map {\\ {}} $name
}

proc htree_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Access point of a cell pin: the centre of its tallest M1 shape, in design units. Rows are R0 or MX only.
proc htree_pin_point {inst pin} {
  set master [$inst getMaster]
  set best ""
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$best eq "" || $height > [lindex $best 0]} {
        set best [list $height [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  lassign [$inst getLocation] x y
  lassign $best height px py
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    MX { return [list [expr {$x + $px}] [expr {$y + [$master getHeight] - $py}]] }
  }
  error "htree: [$inst getName] stands in [$inst getOrient], and only R0 and MX rows are handled"
}

# supply straps and keep-outs
proc htree_read_straps {} {
  global htree_straps
  set htree_straps [dict create M5 {} M6 {} M7 {}]
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[dict exists $htree_straps $layer]} {
          dict lappend htree_straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc htree_strap_hit {layer x0 y0 x1 y1 gap} {
  foreach box [dict get $::htree_straps $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 + $gap && $x1 > $bx0 - $gap && $y0 < $by1 + $gap && $y1 > $by0 - $gap} {
      return 1
    }
  }
  return 0
}

# Track of a run: the free track nearest to the wanted coordinate, clear of straps and of the runs of other
# legs on the same layer. M6 runs along x at a y track, M7 runs along y at an x track.
proc htree_track {layer coordinate low high owner {reach 2}} {
  global htree_runs
  set pitch 64
  set offset 16
  set half 16
  set gap 100
  set base [expr {round(double($coordinate - $offset) / $pitch)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set track [expr {$offset + ($base + $sign * $step) * $pitch}]
      if {$layer eq "M6"} {
        set hit [htree_strap_hit M6 $low [expr {$track - $half}] $high [expr {$track + $half}] $gap]
      } else {
        set hit [htree_strap_hit M7 [expr {$track - $half}] $low [expr {$track + $half}] $high $gap]
      }
      if {!$hit} {
        foreach run $htree_runs {
          lassign $run run_layer run_track run_low run_high run_owner
          if {$run_layer eq $layer && $run_owner ne $owner && abs($run_track - $track) < $reach * $pitch
              && $low < $run_high + $gap && $high > $run_low - $gap} {
            set hit 1
            break
          }
        }
      }
      if {!$hit} {
        return $track
      }
    }
  }
  error "htree: no free $layer track near $coordinate for $owner"
}

# die outline and the request partition, where M6 is the partition's own
proc htree_inside {x0 y0 x1 y1} {
  set inside 0
  foreach box $::htree_die_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      set inside 1
    }
  }
  return $inside
}

proc htree_m6_clear {x0 y0 x1 y1} {
  lassign $::htree_m6_keepout bx0 by0 bx1 by1
  expr {!($x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0)}
}

# Pieces of a leg from (x0 y0) to (x1 y1) with a given M7 length and M6 length: a run out and a run back on
# each layer, in the order and directions that keep the leg inside the die, off the request partition's M6
# and clear of itself. A length that the distance nearly uses up is taken as the distance, and an offset under
# half a micron is left to the jogs at the ends.
proc htree_pieces {x0 y0 x1 y1 vertical horizontal} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set least [htree_dbu 0.5]
  if {abs($dx) < $least} {
    set dx 0
  }
  if {abs($dy) < $least} {
    set dy 0
  }
  if {$vertical < abs($dy) || $vertical - abs($dy) < 2 * $least} {
    set vertical [expr {abs($dy)}]
  }
  if {$horizontal < abs($dx) || $horizontal - abs($dx) < 2 * $least} {
    set horizontal [expr {abs($dx)}]
  }
  set vsign [expr {$dy >= 0 ? 1 : -1}]
  set hsign [expr {$dx >= 0 ? 1 : -1}]
  foreach order {vertical horizontal} {
    foreach vdir [list $vsign [expr {-$vsign}]] {
      foreach hdir [list $hsign [expr {-$hsign}]] {
        set v1 [expr {($vertical + $vdir * $dy) / 2}]
        set v2 [expr {$vdir * $dy - $v1}]
        set h1 [expr {($horizontal + $hdir * $dx) / 2}]
        set h2 [expr {$hdir * $dx - $h1}]
        if {$v1 < 0 || $h1 < 0 || ($v1 == 0 && $v2 != 0) || ($h1 == 0 && $h2 != 0)} {
          continue
        }
        set vfirst [list v [expr {$vdir * $v1}]]
        set vsecond [list v [expr {$vdir * $v2}]]
        set hfirst [list h [expr {$hdir * $h1}]]
        set hsecond [list h [expr {$hdir * $h2}]]
        if {$order eq "vertical"} {
          set pieces [list $vfirst $hfirst $vsecond $hsecond]
        } else {
          set pieces [list $hfirst $vfirst $hsecond $vsecond]
        }
        set pieces [lsearch -all -inline -not -index 1 $pieces 0]
        if {[htree_pieces_fit $x0 $y0 $pieces]} {
          return $pieces
        }
      }
    }
  }
  error "htree: no leg of M7 [expr {$vertical / $::dbu}] um and M6 [expr {$horizontal / $::dbu}] um fits from ($x0 $y0) to ($x1 $y1)"
}

proc htree_pieces_fit {x y pieces} {
  set runs {}
  set least [htree_dbu 0.5]
  foreach piece $pieces {
    lassign $piece direction length
    if {abs($length) < $least} {
      return 0
    }
    if {$direction eq "v"} {
      set next_x $x
      set next_y [expr {$y + $length}]
    } else {
      set next_x [expr {$x + $length}]
      set next_y $y
    }
    set box [list [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]]
    if {![htree_inside {*}$box]} {
      return 0
    }
    if {$direction eq "h" && ![htree_m6_clear {*}$box]} {
      return 0
    }
    foreach run $runs {
      lassign $run run_direction run_box
      if {$run_direction eq $direction} {
        lassign $run_box rx0 ry0 rx1 ry1
        lassign $box bx0 by0 bx1 by1
        set apart [expr {$direction eq "v" ? abs($rx0 - $bx0) : abs($ry0 - $by0)}]
        if {$apart < [htree_dbu 1.0] && $bx0 <= $rx1 && $bx1 >= $rx0 && $by0 <= $ry1 && $by1 >= $ry0} {
          return 0
        }
      }
    }
    lappend runs [list $direction $box]
    set x $next_x
    set y $next_y
  }
  return 1
}

# Points of a leg, {layer x y} each, from the driver's access point over the pieces to the load's pin. The
# start rises to M5 at the pin and steps on M5 and M6 to the first run's track; the end comes down the same
# way, or stops on M5 at a partition's pin. A load on a macro's edge is reached from below its edge.
proc htree_leg_points {start pieces end owner} {
  global htree_runs
  lassign $start start_layer x0 y0 run_y
  lassign $end end_layer x1 y1 approach
  if {$run_y eq ""} {
    set run_y $y0
  }
  set corners [list [list $x0 $run_y]]
  set x $x0
  set y $run_y
  foreach piece $pieces {
    lassign $piece direction length
    if {$direction eq "v"} {
      set y [expr {$y + $length}]
    } else {
      set x [expr {$x + $length}]
    }
    lappend corners [list $x $y]
  }

  # A last run on M6 to a slice's M5 pin takes the track nearest the pin, so that its via lands on the pin: the
  # slice's view blocks M5 everywhere else, and a drop on M5 from a track 0.4 um off the pin made the router
  # take the slices' tap wires out. Beside the pin the run keeps one free track from other runs, not two.
  set tracks {}
  set index 0
  foreach piece $pieces from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from fx fy
    lassign $to tx ty
    incr index
    set reach 2
    if {[lindex $piece 0] eq "h" && $index == [llength $pieces] && $end_layer eq "M5" && $approach == $y1} {
      set fy $y1
      set reach 1
    }
    if {[lindex $piece 0] eq "v"} {
      set track [htree_track M7 $fx [expr {min($fy, $ty)}] [expr {max($fy, $ty)}] $owner]
      lappend htree_runs [list M7 $track [expr {min($fy, $ty)}] [expr {max($fy, $ty)}] $owner]
    } else {
      set track [htree_track M6 $fy [expr {min($fx, $tx)}] [expr {max($fx, $tx)}] $owner $reach]
      lappend htree_runs [list M6 $track [expr {min($fx, $tx)}] [expr {max($fx, $tx)}] $owner]
    }
    lappend tracks $track
  }

  set points [list [list $start_layer $x0 $y0]]
  set first [lindex $pieces 0 0]
  if {$start_layer eq "M7"} {
    if {$first ne "v" || [lindex $tracks 0] != $x0} {
      error "htree: the leg from the clk pin leaves its M7 track"
    }
  } elseif {$first eq "h"} {
    lappend points [list M5 $x0 $y0] [list M5 $x0 [lindex $tracks 0]] [list M6 $x0 [lindex $tracks 0]]
  } else {
    set jog [htree_track M6 $y0 [expr {min($x0, [lindex $tracks 0])}] [expr {max($x0, [lindex $tracks 0])}] $owner]
    lappend htree_runs [list M6 $jog [expr {min($x0, [lindex $tracks 0])}] [expr {max($x0, [lindex $tracks 0])}] $owner]
    lappend points [list M5 $x0 $y0] [list M5 $x0 $jog] [list M6 $x0 $jog] [list M6 [lindex $tracks 0] $jog] \
      [list M7 [lindex $tracks 0] $jog]
  }
  for {set index 0} {$index < [llength $pieces] - 1} {incr index} {
    set here [lindex $tracks $index]
    set next [lindex $tracks [expr {$index + 1}]]
    if {[lindex $pieces $index 0] eq "h"} {
      lappend points [list M6 $next $here] [list M7 $next $here]
    } else {
      lappend points [list M7 $here $next] [list M6 $here $next]
    }
  }
  set last [lindex $tracks end]
  if {[lindex $pieces end 0] eq "h"} {
    if {$end_layer eq "M5" && $approach == $y1 && abs($last - $y1) > [htree_dbu 0.2]} {
      error "htree: the leg to the pin at [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] ends on M6 [expr {abs($last - $y1) / 1000.0}] um off it"
    }
    lappend points [list M6 $x1 $last] [list M5 $x1 $last]
  } else {
    set jog [htree_track M6 $approach [expr {min($x1, $last)}] [expr {max($x1, $last)}] $owner]
    lappend htree_runs [list M6 $jog [expr {min($x1, $last)}] [expr {max($x1, $last)}] $owner]
    lappend points [list M7 $last $jog] [list M6 $last $jog] [list M6 $x1 $jog] [list M5 $x1 $jog]
  }
  lappend points [list M5 $x1 $y1] [list $end_layer $x1 $y1]

  set kept {}
  foreach point $points {
    if {$kept eq "" || $point ne [lindex $kept end]} {
      lappend kept $point
    }
  }
  return $kept
}

# writes the points of a leg into the wire, with a via at each change of layer; returns the junction at the
# top of the driver's via stack, from which the next leg of the net starts
proc htree_encode {encoder points junction} {
  set tech [[ord::get_db] getTech]
  set order {M1 M2 M3 M4 M5 M6 M7}
  lassign [lindex $points 0] layer x y
  set rest [lrange $points 1 end]
  if {$junction eq ""} {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
  } else {
    if {[lindex $points 1] ne [list M5 $x $y]} {
      error "htree: a second leg from ($x $y) does not start at the driver's via stack"
    }
    $encoder newPath $junction ROUTED
    set layer M5
    set rest [lrange $points 2 end]
  }
  set top ""
  foreach point $rest {
    lassign $point next_layer next_x next_y
    if {$next_layer eq $layer} {
      $encoder addPoint $next_x $next_y
      set x $next_x
      set y $next_y
      continue
    }
    if {$next_x != $x || $next_y != $y} {
      error "htree: a change of layer from $layer to $next_layer moves from ($x $y) to ($next_x $next_y)"
    }
    set from [lsearch $order $layer]
    set to [lsearch $order $next_layer]
    set step [expr {$to > $from ? 1 : -1}]
    for {set index $from} {$index != $to} {incr index $step} {
      set low [expr {min($index, $index + $step) + 1}]
      set via [$tech findVia VIA$low[expr {$low + 1}]]
      set id [$encoder addTechVia $via]
      if {$top eq "" && $junction eq "" && $next_layer eq "M5" && $index + $step == 4} {
        set top $id
      }
    }
    set layer $next_layer
  }
  if {$junction ne ""} {
    return $junction
  }
  return $top
}

proc htree_leg_lengths {points} {
  set lengths [dict create M5 0 M6 0 M7 0]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from layer x0 y0
    lassign $to next_layer x1 y1
    if {$layer eq $next_layer && [dict exists $lengths $layer]} {
      dict set lengths $layer [expr {[dict get $lengths $layer] + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return $lengths
}

# Legal site for a tree buffer with its input near (x y): in a row, clear of locked and firm cells, with its
# pins clear of the M5 and M7 straps and its row clear of the M6 straps, so that the via stacks at its pins
# stand free.
proc htree_site {master x y} {
  global htree_rows htree_fixed
  set width [$master getWidth]
  set height [$master getHeight]
  set site_width 54
  set candidates {}
  foreach row $htree_rows {
    lassign $row row_x0 row_y row_x1 orient
    set distance [expr {abs($row_y - $y)}]
    if {$distance < [htree_dbu 12.0] && $x >= $row_x0 - [htree_dbu 12.0] && $x <= $row_x1 + [htree_dbu 12.0]} {
      lappend candidates [list $distance $row_x0 $row_y $row_x1 $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_x0 row_y row_x1 orient
    set base [expr {$row_x0 + round(double($x - 27 - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$base + $sign * $step * $site_width}]
        if {$left < $row_x0 || $left + $width > $row_x1} {
          continue
        }
        set free 1
        if {[dict exists $htree_fixed $row_y]} {
          foreach span [dict get $htree_fixed $row_y] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set mid [expr {$row_y + $height / 2}]
        if {[htree_strap_hit M6 [expr {$left - 100}] [expr {$mid - 100}] [expr {$left + $width + 100}] [expr {$mid + 100}] 50]} {
          continue
        }
        foreach offset [list 27 [expr {$width - 27}]] {
          set px [expr {$left + $offset}]
          if {[htree_strap_hit M5 [expr {$px - 12}] [expr {$mid - 200}] [expr {$px + 12}] [expr {$mid + 200}] 60]
              || [htree_strap_hit M7 [expr {$px - 40}] [expr {$mid - 200}] [expr {$px + 40}] [expr {$mid + 200}] 100]} {
            set free 0
          }
        }
        if {$free} {
          dict lappend htree_fixed $row_y [list $left [expr {$left + $width}]]
          return [list $left $row_y $orient]
        }
      }
    }
  }
  error "htree: no free site for [$master getName] near ([expr {$x / $::dbu}] [expr {$y / $::dbu}]) um"
}

proc htree_buffer {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  lassign [htree_site $master $x $y] left bottom orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  $inst setSourceType TIMING
  return $inst
}

proc htree_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# sinks under a net, through the clock gates
proc htree_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        lappend sinks {*}[htree_sinks [$out getNet]]
      }
      continue
    }
    lappend sinks $term
  }
  return $sinks
}

proc htree_build {} {
  global block dbu htree_runs htree_rows htree_fixed htree_die_boxes htree_m6_keepout
  global htree_tree_cell htree_corner_cell htree_tap_cell htree_req_tap_cell htree_clusters htree_step htree_reach htree_spare

  # partitions and the clusters of the clock's sinks
  set slices {}
  set req ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      agw_slice { lappend slices [list [[$inst getBBox] xMin] $inst] }
      agw_req { set req $inst }
    }
  }
  set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
  if {[llength $slices] != 4 || $req eq ""} {
    error "htree: [llength $slices] slices and [expr {$req eq "" ? 0 : 1}] request partitions"
  }
  set clk [[$block findBTerm clk] getNet]
  set members [dict create]
  foreach term [$clk getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master in {agw_slice agw_req}} {
      continue
    }
    set name [htree_plain [$inst getName]]
    # the longest prefix that matches names the cluster
    set owner ""
    set matched 0
    dict for {cluster prefixes} $htree_clusters {
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0 && [string length $prefix] > $matched} {
          set owner $cluster
          set matched [string length $prefix]
        }
      }
    }
    if {$owner eq ""} {
      error "htree: clock sink $name belongs to no cluster"
    }
    dict lappend members $owner $term
  }
  set centres [dict create]
  dict for {cluster terms} $members {
    set xs {}
    set ys {}
    foreach term $terms {
      set inst [$term getInst]
      set sinks [list $term]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set sinks [htree_sinks [[$inst findITerm GCLK] getNet]]
      }
      foreach sink $sinks {
        lassign [htree_centre [[$sink getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    puts [format "htree: cluster %-10s %5d sinks about (%.1f %.1f) um" $cluster [llength $xs] \
      [expr {[lindex [dict get $centres $cluster] 0] / double($dbu)}] [expr {[lindex [dict get $centres $cluster] 1] / double($dbu)}]]
  }
  foreach cluster [dict keys $htree_clusters] {
    if {![dict exists $members $cluster]} {
      error "htree: cluster $cluster has no clock sinks"
    }
  }

  # outline, rows, fixed cells and straps
  set htree_die_boxes {}
  set points [[$block getDieAreaPolygon] getPoints]
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      if {[htree_in_polygon $points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
        lappend htree_die_boxes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set htree_die_boxes [htree_merge_boxes $htree_die_boxes]
  set box [$req getBBox]
  set htree_m6_keepout [list [expr {[$box xMin] - 200}] [expr {[$box yMin] - 200}] [expr {[$box xMax] + 200}] [expr {[$box yMax] + 200}]]
  set htree_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend htree_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
  set htree_fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
        dict lappend htree_fixed $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  htree_read_straps
  set htree_runs {}

  # channels, pins and the levels' lengths
  set channels {}
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    lappend channels [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
  }
  lassign $channels outer_left trunk_x outer_right
  set slice_pins [lmap slice $slices {htree_centre [[$slice findITerm clk] getBBox]}]
  set req_pin [htree_centre [[$req findITerm clk] getBBox]]
  set req_bottom [[$req getBBox] yMin]
  set half_left [expr {($trunk_x - $outer_left) / 2}]
  set half_right [expr {($outer_right - $trunk_x) / 2}]
  set output [expr {$outer_left - [lindex $slice_pins 0 0]}]
  set output [expr {$output + [htree_dbu [expr {$htree_step + $htree_spare}]]}]
  set slice_y [lindex $slice_pins 0 1]
  set strip_y [[[lindex $slices 0] getBBox] yMax]

  # the request partition's tap stands the slices' output length from its pin, in the upright square beside
  # the outer channel; the corners stand midway between it and the slice taps
  set req_tap_x [expr {min($outer_left - [htree_dbu 5.0], [htree_upright_right] - [htree_dbu 3.0])}]
  set req_tap_y [expr {$req_bottom - ($output - abs($req_tap_x - [lindex $req_pin 0]))}]
  set step [htree_dbu $htree_step]
  set corner_y [expr {max(($slice_y + $req_tap_y) / 2, $strip_y + [htree_dbu 8.0])}]
  set half_y [expr {$corner_y + $step}]
  set trunk_y [expr {$half_y + $step}]

  # clusters by their centres from left to right: the rightmost shares the right outer corner with slices 2
  # and 3, the three leftmost take the left middle corner and the other three the right one
  set order [lsort -integer -index 1 [lmap {name centre} $centres {list $name [lindex $centre 0]}]]
  set order [lmap pair $order {lindex $pair 0}]
  set left_middle [lrange $order 0 2]
  set right_middle [lrange $order 3 5]
  set right_outer [lindex $order 6]

  # Nominal places of the buffers' inputs: name, cell, x, y, parent, level, target. Level 1 climbs the channel
  # between slices 1 and 2 on M7, level 2 runs along the strip above the slices on M6 to the halves, level 3
  # on M6 to an outer corner at the top of an outer channel and, by a hairpin, a middle corner, and level 4
  # from each corner to three taps. Each tap then drives its target over a leg of the same length.
  set clk_pin [htree_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
  set nodes {}
  lappend nodes [list htree_root $htree_tree_cell [lindex $clk_pin 0] [expr {[lindex $clk_pin 1] + [htree_dbu 4.0]}] "" 0 ""]
  set lower_y [expr {([lindex $clk_pin 1] + $trunk_y) / 2}]
  lappend nodes [list htree_trunk_lower $htree_tree_cell $trunk_x $lower_y htree_root 1 ""]
  lappend nodes [list htree_trunk $htree_tree_cell $trunk_x $trunk_y htree_trunk_lower 1 ""]
  lappend nodes [list htree_half_left $htree_tree_cell [expr {$trunk_x - $half_left}] $half_y htree_trunk 2 ""]
  lappend nodes [list htree_half_right $htree_tree_cell [expr {$trunk_x + $half_right}] $half_y htree_trunk 2 ""]
  lappend nodes [list htree_corner_left $htree_corner_cell $outer_left $corner_y htree_half_left 3 ""]
  lappend nodes [list htree_corner_right $htree_corner_cell $outer_right $corner_y htree_half_right 3 ""]
  # A middle corner stays 30 um inside its half. Clamped 10 um from the outer channel, the left one stood beside
  # the outer corner, the two corners' legs ran down that channel two tracks apart (4.0 fF between them), and its
  # taps came 4 ps after the right middle corner's.
  foreach side {left right} clusters [list $left_middle $right_middle] half [list $half_left $half_right] {
    set x [expr {[tcl::mathop::+ {*}[lmap name $clusters {lindex [dict get $centres $name] 0}]] / 3}]
    set centre [expr {$side eq "left" ? $trunk_x - $half : $trunk_x + $half}]
    set x [expr {min(max($x, $centre - $half + [htree_dbu 30.0]), $centre + $half - [htree_dbu 30.0])}]
    lappend nodes [list htree_middle_$side $htree_corner_cell $x [expr {$half_y + $step}] htree_half_$side 3 ""]
  }

  # taps: slices beside their outer corner at the height of their pins, the request partition in the upright
  # square, clusters beside their corner; a cluster's entry buffer stands at the cluster's centre, as far as
  # the tap's leg reaches
  set level4_m7 [expr {max(abs($slice_y - $corner_y), abs($req_tap_y - $corner_y)) + [htree_dbu $htree_spare]}]
  set level4_m6 [htree_dbu $htree_reach]
  set pitch [htree_dbu 2.5]
  foreach slice $slices pin $slice_pins index {0 1 2 3} {
    set corner [expr {$index < 2 ? "htree_corner_left" : "htree_corner_right"}]
    set x [expr {($index < 2 ? $outer_left : $outer_right) + ($index % 2 ? $pitch : -$pitch)}]
    lappend nodes [list htree_tap_[$slice getName] $htree_tap_cell $x [lindex $pin 1] $corner 4 [$slice getName]]
  }
  lappend nodes [list htree_tap_[$req getName] $htree_req_tap_cell $req_tap_x $req_tap_y htree_corner_left 4 [$req getName]]
  set reach_x [expr {$level4_m6 - [htree_dbu $htree_spare]}]
  set reach_y [expr {$level4_m7 - [htree_dbu $htree_spare]}]
  set reach_output [expr {$output - [htree_dbu [expr {2 * $htree_spare}]]}]
  # A corner's cluster taps stand one row apart at the height of the cluster farthest from it, so that its three
  # legs take the same hairpin on neighbouring tracks, where the extraction counts no coupling between wires of
  # one net. At the clusters' own heights (223 to 294 um) the left middle corner's legs shared less of their runs
  # and carried 40.1 fF against 36.1 fF on the right (36.6 against 34.9 fF stacked), and its taps came 2 to 4 ps
  # later.
  foreach {parent clusters} [list htree_middle_left $left_middle htree_middle_right $right_middle htree_corner_right [list $right_outer]] {
    lassign [lsearch -inline -index 0 $nodes $parent] name cell px py
    set farthest [lindex [lsort -integer -decreasing -index 1 [lmap cluster $clusters {
      list $cluster [expr {abs([lindex [dict get $centres $cluster] 0] - $px)}]
    }]] 0 0]
    set tap_row [expr {max(min([lindex [dict get $centres $farthest] 1], $strip_y + [htree_dbu 90.0]), $strip_y + [htree_dbu 3.0])}]
    set row 0
    foreach cluster $clusters {
      lassign [dict get $centres $cluster] x y
      set y [expr {max(min($y, $strip_y + [htree_dbu 90.0]), $strip_y + [htree_dbu 3.0])}]
      set tap_x [expr {min(max($x, $px - $reach_x), $px + $reach_x)}]
      set tap_y [expr {min(max($tap_row + $row * [htree_dbu 0.27], $py - $reach_y), $py + $reach_y)}]
      incr row
      set reach [expr {max($reach_output - abs($y - $tap_y), 0)}]
      set x [expr {min(max($x, $tap_x - $reach), $tap_x + $reach)}]
      lappend nodes [list htree_tap_$cluster $htree_tap_cell $tap_x $tap_y $parent 4 $cluster]
      lappend nodes [list htree_entry_$cluster $htree_tree_cell $x $y htree_tap_$cluster 5 $cluster]
    }
  }
  set level_lengths [dict create 2 [list $step [expr {max($half_left, $half_right)}]] \
    3 [list $step [expr {max($half_left, $half_right)}]] 4 [list $level4_m7 $level4_m6]]

  # buffers, then the cells that they overlap move aside
  set insts [dict create]
  foreach node $nodes {
    lassign $node name cell x y
    dict set insts $name [htree_buffer $name $cell $x $y]
  }
  detailed_placement

  # nets: the clk port drives the root, each buffer its children, each tap its partition or entry buffer
  set nets [dict create]
  foreach node $nodes {
    lassign $node name
    dict set nets $name [htree_net ${name}_clk]
    [[dict get $insts $name] findITerm Y] connect [dict get $nets $name]
  }
  foreach node $nodes {
    lassign $node name cell x y parent
    if {$parent ne ""} {
      [[dict get $insts $name] findITerm A] connect [dict get $nets $parent]
    }
  }
  foreach term [$clk getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master in {agw_slice agw_req}} {
      set target [$inst getName]
    } else {
      set target ""
      dict for {cluster terms} $members {
        if {$term in $terms} {
          set target $cluster
        }
      }
    }
    $term disconnect
    if {[dict exists $htree_clusters $target]} {
      $term connect [dict get $nets htree_entry_$target]
    } else {
      $term connect [dict get $nets htree_tap_$target]
    }
  }
  [[dict get $insts htree_root] findITerm A] connect $clk

  # Wires, leg by leg, written as ROUTED wires. On a trial block the router kept such runs on their tracks and
  # redid only the vias into the pins, while FIXED wires kept drawn vias that break the rules and left
  # violations that the router could not clear.
  set legs {}
  lassign $clk_pin cx cy
  set root [dict get $insts htree_root]
  lassign [htree_pin_point $root A] ax ay
  lappend legs [list $clk [list M7 $cx $cy] [list M1 $ax $ay $ay] [list $cx $cy $ax $ay] [expr {abs($ay - $cy)}] 0 htree_root 0]

  # Each level's legs take the same M7 and M6 length: the nominal one, or more where the buffers' places make
  # a leg longer, with room for a hairpin in the others. The single leg up the trunk takes its distance.
  set ends [dict create]
  foreach node $nodes {
    lassign $node name cell x y parent level
    if {$parent ne ""} {
      dict set ends $name [concat [htree_pin_point [dict get $insts $parent] Y] [htree_pin_point [dict get $insts $name] A]]
    }
  }
  set spare [htree_dbu $htree_spare]
  dict for {level lengths} $level_lengths {
    lassign $lengths vertical horizontal
    foreach node $nodes {
      if {[lindex $node 5] == $level} {
        lassign [dict get $ends [lindex $node 0]] x0 y0 x1 y1
        set vertical [expr {max($vertical, abs($y1 - $y0) + $spare)}]
        set horizontal [expr {max($horizontal, abs($x1 - $x0) + $spare)}]
      }
    }
    dict set level_lengths $level [list $vertical $horizontal]
  }
  foreach node $nodes {
    lassign $node name cell x y parent level target
    if {$parent eq "" || $level == 5} {
      continue
    }
    lassign [dict get $ends $name] x0 y0 x1 y1
    if {$level == 1} {
      set lengths [list [expr {abs($y1 - $y0)}] [expr {abs($x1 - $x0)}] 0]
    } else {
      set lengths [concat [dict get $level_lengths $level] 1]
    }
    lappend legs [list [dict get $nets $parent] [list M1 $x0 $y0] [list M1 $x1 $y1 $y1] [list $x0 $y0 $x1 $y1] {*}[lrange $lengths 0 1] \
      $name [lindex $lengths 2]]
  }
  # Target legs, from each tap to its partition's clock pin or its cluster's entry buffer, all of one length:
  # a slice's leg runs on M6 and comes in on the height of its pin after a step, so that the via comes down
  # inside the pin; the request partition's leg rises on M7 to just below the partition's edge, where M6 is
  # free, and the pin is reached on M5; a cluster's leg runs on M6 to the entry buffer at the middle of the
  # cluster, from which the cluster's tree is built.
  set target_ends [dict create]
  set output 0
  foreach node $nodes {
    lassign $node name cell x y parent level target
    if {$level != 4} {
      continue
    }
    lassign [htree_pin_point [dict get $insts $name] Y] x0 y0
    if {[dict exists $htree_clusters $target]} {
      lassign [htree_pin_point [dict get $insts htree_entry_$target] A] x1 y1
      set approach $y1
      set run_y $y0
      set end_layer M1
    } else {
      set inst [$block findInst $target]
      lassign [htree_centre [[$inst findITerm clk] getBBox]] x1 y1
      set end_layer M5
      if {$inst eq $req} {
        set approach [expr {$req_bottom - [htree_dbu 0.3]}]
        set run_y $y0
      } else {
        set approach $y1
        set run_y [expr {$y1 + $step}]
      }
    }
    dict set target_ends $target [list $name $x0 $y0 $x1 $y1 $approach $run_y $end_layer]
    set output [expr {max($output, abs($x1 - $x0) + abs($approach - $run_y) + $spare)}]
  }
  dict for {target end} $target_ends {
    lassign $end name x0 y0 x1 y1 approach run_y end_layer
    set vertical [expr {abs($approach - $run_y)}]
    if {$target eq [$req getName] || [dict exists $htree_clusters $target]} {
      set vertical [expr {$vertical + $step}]
    }
    set load $target
    if {[dict exists $htree_clusters $target]} {
      set load htree_entry_$target
    }
    lappend legs [list [dict get $nets $name] [list M1 $x0 $y0 $run_y] [list $end_layer $x1 $y1 $approach] \
      [list $x0 $run_y $x1 $approach] $vertical [expr {$output - $vertical}] $load 1]
  }

  # Snapping runs to free tracks can lengthen a leg by a track or more at each turn, so a leg that comes out
  # off its lengths is drawn again with its lengths short by the miss. A shortened leg that no longer fits,
  # such as a hairpin left without its M7 step, ends the tries with the best so far; a tap's leg, of which only
  # the whole length is matched, first tries once more with a step of its M6 moved to M7.
  set encoders [dict create]
  set junctions [dict create]
  foreach leg $legs {
    lassign $leg net start end ends vertical horizontal load matched
    set goal_vertical $vertical
    set goal_horizontal $horizontal
    set runs $htree_runs
    set best ""
    set traded 0
    for {set attempt 0} {$attempt < 6} {incr attempt} {
      set htree_runs $runs
      if {$attempt == 0} {
        set pieces [htree_pieces {*}$ends $vertical $horizontal]
      } elseif {[catch {htree_pieces {*}$ends $vertical $horizontal} pieces]} {
        if {$traded || ![string match htree_tap_* [$net getName]]} {
          break
        }
        set traded 1
        set shift [htree_dbu $htree_step]
        set goal_vertical [expr {$goal_vertical + $shift}]
        set goal_horizontal [expr {$goal_horizontal - $shift}]
        set vertical $goal_vertical
        set horizontal $goal_horizontal
        set fallback $best
        set best ""
        continue
      }
      set points [htree_leg_points $start $pieces $end "[$net getName] $load"]
      set lengths [htree_leg_lengths $points]
      set miss_vertical [expr {[dict get $lengths M7] - $goal_vertical}]
      set miss_horizontal [expr {[dict get $lengths M6] - $goal_horizontal}]
      set miss [expr {abs($miss_vertical) + abs($miss_horizontal)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $points $lengths $htree_runs]
      }
      if {!$matched || $miss <= [htree_dbu 0.3]} {
        break
      }
      set vertical [expr {$vertical - $miss_vertical}]
      set horizontal [expr {$horizontal - $miss_horizontal}]
    }
    if {$best eq ""} {
      set best $fallback
    }
    lassign $best miss points lengths htree_runs
    if {![dict exists $encoders [$net getName]]} {
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      dict set encoders [$net getName] $encoder
      dict set junctions [$net getName] ""
    }
    set encoder [dict get $encoders [$net getName]]
    set junction [htree_encode $encoder $points [dict get $junctions [$net getName]]]
    dict set junctions [$net getName] $junction
    foreach layer {M5 M6 M7} {
      odb::dbDoubleProperty_create $net "htree $layer $load" [expr {[dict get $lengths $layer] / double($dbu)}]
    }
    lappend htree_legs [list [$net getName] $load $lengths]
  }
  dict for {name encoder} $encoders {
    $encoder end
  }

  # The track on each side of every run on M6 and M7 is blocked, since the router keeps no more than the least
  # space from wires drawn before it, even under a non-default rule. With signal wires on both sides, the
  # long runs doubled their capacitance, and the taps came about 95 ps later at SS than at global route and
  # spread over 32 ps.
  # A side that runs beside a supply strap is left open: the strap already keeps signal wires off that
  # track, and a blockage there stands closer to the strap than the layer's spacing.
  set pitch 64
  set blocked 0
  set beside_strap 0
  set strap_gap [htree_dbu 0.08]
  dict for {name encoder} $encoders {
    set iterator [odb::dbWireShapeItr]
    $iterator begin [[$block findNet $name] getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set sides {}
      if {[$layer getName] eq "M6" && $x1 - $x0 > [htree_dbu 5.0]} {
        foreach side {-1 1} {
          lappend sides [list $x0 [expr {$y0 + $side * $pitch}] $x1 [expr {$y1 + $side * $pitch}]]
        }
      } elseif {[$layer getName] eq "M7" && $y1 - $y0 > [htree_dbu 5.0]} {
        foreach side {-1 1} {
          lappend sides [list [expr {$x0 + $side * $pitch}] $y0 [expr {$x1 + $side * $pitch}] $y1]
        }
      }
      foreach box $sides {
        if {[htree_strap_hit [$layer getName] {*}$box $strap_gap]} {
          incr beside_strap
          continue
        }
        odb::dbObstruction_create $block $layer {*}$box
        incr blocked
      }
    }
  }

  # repair and later trees leave the tree as it is; the entry buffers' nets are left free for the clusters'
  # trees
  foreach node $nodes {
    lassign $node name cell x y parent level target
    set_dont_touch [$block findInst $name]
    if {![string match htree_entry_* $name]} {
      set_dont_touch [$block findNet ${name}_clk]
    }
  }
  set_dont_touch $clk
  puts "htree: [llength $nodes] buffers, [llength $legs] legs, $blocked blockages beside the runs, $beside_strap sides beside\
    a strap left open"
  return [lmap node $nodes {lindex $node 0}]
}

proc htree_in_polygon {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lindex $points $i] xi yi
    lassign [lindex $points $j] xj yj
    if {(($yi > $y) != ($yj > $y)) && ($x < ($xj - $xi) * double($y - $yi) / ($yj - $yi) + $xi)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# the die's rectangles joined into the largest boxes that lie wholly inside it
proc htree_merge_boxes {boxes} {
  set merged {}
  set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
  set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
  foreach x0 $xs {
    foreach x1 $xs {
      foreach y0 $ys {
        foreach y1 $ys {
          if {$x1 <= $x0 || $y1 <= $y0} {
            continue
          }
          set area 0
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set h [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$w > 0 && $h > 0} {
              set area [expr {$area + double($w) * $h}]
            }
          }
          if {$area >= double($x1 - $x0) * ($y1 - $y0)} {
            lappend merged [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  return $merged
}

# right end of the rows in the upright square, above the bar
proc htree_upright_right {} {
  set right 0
  set top 0
  foreach row $::htree_rows {
    set top [expr {max($top, [lindex $row 1])}]
  }
  foreach row $::htree_rows {
    if {[lindex $row 1] == $top} {
      set right [expr {max($right, [lindex $row 2])}]
    }
  }
  return $right
}

# Parasitics of the tree's nets from their drawn wires; the other nets keep their estimates. Extraction warns
# of every unrouted net, so that warning is held back while it runs.
proc htree_parasitics {} {
  set nets [lsearch -all -inline [lmap net [$::block getNets] {$net getName}] htree_*]
  lappend nets clk
  set nets [lmap name $nets {expr {[[$::block findNet $name] getWire] ne "NULL" ? $name : [continue]}}]
  suppress_message RCX 570
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  unsuppress_message RCX 570
  set file $::level_dir/$::stage.htree.spef
  write_spef -nets [get_nets $nets] $file
  read_spef $file
}

# late rising arrival at a pin in one scene; a pin without a clock arrival stops the report
proc htree_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "htree: no clock arrival at $pin in scene $scene: $text"
  }
  return $late
}

# Insertion of a partition's own tree, earliest and latest register, from the clock tree paths of its view at
# the scene's corner. The slew on its clock pin is the worst of the session's corners, so the scene should be
# the slow one.
proc htree_view_insertion {inst scene} {
  set master [[$inst getMaster] getName]
  set path ""
  foreach lib [string map [list _ss.lib _$scene.lib] $::env(BLOCK_LIBS)] {
    if {[file tail $lib] eq "${master}_$scene.lib"} {
      set path $lib
    }
  }
  if {$path eq ""} {
    error "htree: no $scene view of $master among $::env(BLOCK_LIBS)"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set slew [get_property [get_pins [$inst getName]/clk] slew_max_rise]
  set insertion {}
  foreach type {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]+)"\)} $type]
    if {![regexp $pattern $text -> template values]} {
      error "htree: $path has no ${type}_clock_tree_path on its clock pin"
    }
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)} $template] $text -> index]} {
      error "htree: $path has no template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
        lassign [lrange $slews [expr {$i - 1}] $i] s0 s1
        lassign [lrange $delays [expr {$i - 1}] $i] d0 d1
        set value [expr {$d0 + ($d1 - $d0) * (min(max($slew, $s0), $s1) - $s0) / ($s1 - $s0)}]
        break
      }
    }
    lappend insertion $value
  }
  return $insertion
}

# nominal arrival, midway between early and late, which with symmetric derates is the delay without them
proc htree_nominal {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "htree: no clock arrival at $pin in scene $scene: $text"
  }
  expr {($early + $late) / 2.0}
}

# register clock pins under a cluster's entry buffer, through its tree's buffers and clock gates
proc htree_cluster_sinks {cluster} {
  set pins {}
  set nets [list [[[$::block findInst htree_entry_$cluster] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            lappend nets [$candidate getNet]
          }
        }
      } else {
        lappend pins [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  return $pins
}

proc htree_cluster_span {scene cluster} {
  set arrivals [lmap pin [htree_cluster_sinks $cluster] {htree_nominal $scene $pin}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# The learn port's registers are timed against the top's mean clock arrival (port skew), and the tree builder
# leaves the branch behind its clock gate and the free branch apart: 29 ps between the gated leaves and 50 ps
# more to the free ones (the top of commit d84eca2; 49.7 ps of port skew at sign-off). In the clusters named,
# each leaf net whose registers arrive early gets small buffers ahead of its driver, one for each 20 ps short
# of the latest leaf, in one round timed by the estimate proc of the calling stage. Three rounds chased a
# latest leaf that every round made later, and put the clock gate, which the learn_valid port's enable
# reaches with 45% of the period, 45 ps further ahead of the registers once the cluster was matched.
proc htree_balance {scene clusters report} {
  global block
  set cell BUFx2_ASAP7_75t_L
  set step 20.0
  set buffers {}
  set out [open $report w]
  puts $out "Leaf nets of the balanced clusters, nominal arrival in ps at $scene"
  foreach cluster $clusters {
    for {set round 0} {$round < 1} {incr round} {
      # register clock pins by the net that drives them
      set leaves [dict create]
      foreach pin [htree_cluster_sinks $cluster] {
        set inst [$block findInst [file dirname $pin]]
        set term [$inst findITerm [file tail $pin]]
        dict lappend leaves [[$term getNet] getName] $pin
      }
      set means [dict create]
      dict for {name pins} $leaves {
        set arrivals [lmap pin $pins {htree_nominal $scene $pin}]
        dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      }
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      set added 0
      dict for {name mean} $means {
        set count [expr {int(floor(($latest - $mean) / $step + 0.5))}]
        puts $out [format "%-12s round %d %-48s %3d pins %8.1f %3d buffers" $cluster $round $name \
          [llength [dict get $leaves $name]] $mean $count]
        if {$count <= 0} {
          continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        # ahead of a leaf buffer, or else ahead of the registers themselves
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set loads [list [get_pins [htree_plain [$inst getName]]/A]]
        } else {
          set loads [lmap pin [dict get $leaves $name] {get_pins [htree_plain $pin]}]
        }
        lassign [htree_centre [$inst getBBox]] x y
        set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        for {set index 0} {$index < $count} {incr index} {
          set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
            -buffer_name leaf_delay_$cluster -net_name leaf_delay_${cluster}_clk]
          lappend buffers $buffer
          set loads [list [get_pins [get_full_name $buffer]/A]]
          incr added
        }
      }
      if {$added == 0} {
        break
      }
      estimate
    }
  }
  close $out
  # repairs leave the delays as they are
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}

# Each cluster's registers are centred on the span of the partitions' registers: tap arrival plus the
# insertion of the partition's view, nominal, at the slow corner. A cluster that arrives early gets a chain of
# LVT buffers behind its entry buffer, the first strong enough for the cluster's tree and the others small;
# one that arrives late is left as it stands. The estimate proc of the calling stage times each round.
proc htree_match {scene report} {
  global block
  htree_balance $scene {learn_port} [file rootname $report]_balance.txt
  set low ""
  set high ""
  set lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {agw_slice agw_req}} {
      continue
    }
    set tap [htree_nominal $scene [$inst getName]/clk]
    lassign [htree_view_insertion $inst $scene] early late
    set low [expr {$low eq "" ? $tap + $early : min($low, $tap + $early)}]
    set high [expr {$high eq "" ? $tap + $late : max($high, $tap + $late)}]
    lappend lines [format "%-12s %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $tap $early $late [expr {$tap + $early}] [expr {$tap + $late}]]
  }
  set aim [expr {($low + $high) / 2}]

  # a small buffer of the chain adds about 25 ps at the slow corner
  set strong BUFx16f_ASAP7_75t_L
  set small BUFx4_ASAP7_75t_L
  set step 25.0
  set clusters [dict keys $::htree_clusters]
  set before [dict create]
  foreach cluster $clusters {
    dict set before $cluster [htree_cluster_span $scene $cluster]
  }
  set added [dict create]
  set buffers {}
  set spans $before
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach cluster $clusters {
      lassign [dict get $spans $cluster] first last
      set short [expr {$aim - ($first + $last) / 2}]
      set count [expr {int(floor($short / $step + 0.5))}]
      if {$count <= 0} {
        continue
      }
      set entry [$block findInst htree_entry_$cluster]
      lassign [htree_centre [$entry getBBox]] x y
      set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
      set net [[$entry findITerm Y] getNet]
      for {set index 0} {$index < $count} {incr index} {
        set chain [expr {[dict exists $added $cluster] ? [dict get $added $cluster] : 0}]
        set cell [expr {$chain == 0 ? $strong : $small}]
        set loads [lmap term [$net getITerms] {
          expr {[$term isInputSignal] ? [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] : [continue]}
        }]
        set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
          -buffer_name cluster_delay_$cluster -net_name cluster_delay_${cluster}_clk]
        lappend buffers $buffer
        dict incr added $cluster
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate
    foreach cluster $clusters {
      dict set spans $cluster [htree_cluster_span $scene $cluster]
    }
  }

  # repairs leave the chains as they are
  foreach buffer $buffers {
    set_dont_touch $buffer
  }

  set out [open $report w]
  puts $out "Cluster trees against the partitions, nominal arrival in ps at $scene"
  puts $out ""
  puts $out [format "%-12s %8s %8s %8s %8s %8s" partition pin view_min view_max first last]
  puts $out [join $lines \n]
  puts $out [format "register span %.1f to %.1f ps, aim %.1f ps" $low $high $aim]
  puts $out ""
  puts $out [format "%-12s %8s %8s %8s %8s %8s %8s" cluster first last centre buffers off was]
  foreach cluster $clusters {
    lassign [dict get $spans $cluster] first last
    lassign [dict get $before $cluster] was_first was_last
    set count [expr {[dict exists $added $cluster] ? [dict get $added $cluster] : 0}]
    puts $out [format "%-12s %8.1f %8.1f %8.1f %8d %8.1f %8.1f" $cluster $first $last [expr {($first + $last) / 2}] $count \
      [expr {($first + $last) / 2 - $aim}] [expr {($was_first + $was_last) / 2 - $aim}]]
  }
  close $out
  puts "htree: clusters matched to $aim ps, [tcl::mathop::+ 0 {*}[dict values $added]] delay buffers"
}

# The typical scene is added to a session that times the slow and fast corners, from libraries read for it
# here, for the report alone. A scene can take only libraries already read, and read_liberty takes only a
# scene that exists, so the typical libraries are read into a stand-in scene of the slow ones first; that
# scene stays in the session.
proc htree_typical_scene {} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {"tt" in $scenes} {
    return
  }
  set slow [lsort -unique [lmap lib [get_libs *] {get_name $lib}]]
  define_scene tt_libraries -liberty [lsearch -all -inline -not -regexp $slow {_FF_|_ff$}]
  foreach lib [concat $::env(TT_LIBS) $::env(MACRO_LIBS) [string map {_ss.lib _tt.lib} $::env(BLOCK_LIBS)]] {
    read_liberty -corner tt_libraries $lib
  }
  set typical [lsearch -all -inline -regexp [lmap lib [get_libs *] {get_name $lib}] {_TT_|_tt$}]
  define_scene tt -liberty [concat $typical [lmap lib $::env(MACRO_LIBS) {file rootname [file tail $lib]}]]
}

# per-layer length of a net's wire as it stands, from its shapes
proc htree_wire_lengths {net} {
  set lengths [dict create M5 0.0 M6 0.0 M7 0.0]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {[dict exists $lengths $layer]} {
      set width [[$shape getTechLayer] getWidth]
      set long [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) - $width}]
      dict set lengths $layer [expr {[dict get $lengths $layer] + max($long, 0) / double($::dbu)}]
    }
  }
  return $lengths
}

proc htree_property {net name} {
  set property [odb::dbDoubleProperty_find $net $name]
  if {$property eq "NULL"} {
    error "htree: net [$net getName] has no property '$name'"
  }
  $property getValue
}

# Tap report: arrival at each tap at SS, TT and FF, at the tap buffer's input and output and at the end of its
# leg (the partition's clock pin, or the cluster's entry buffer), the spread over the taps, and per branch the
# buffers and the wire per layer as built; each net's wire as it stands against the wire as built; and the
# arrivals at the registers of each cluster. Other nets' parasitics are estimated from the placement, or from
# the global routes when the report is run on a later stage. Returns the count of failures.
proc htree_report {file {estimate -placement}} {
  global block
  htree_typical_scene
  estimate_parasitics $estimate
  htree_parasitics
  set scenes {ss tt ff}
  set limit_spread 15.0
  set limit_insertion 300.0
  set failures {}

  set taps [lsort [lmap inst [$block getInsts] {expr {[string match htree_tap_* [$inst getName]] ? [$inst getName] : [continue]}}]]
  if {[llength $taps] == 0} {
    error "htree: no taps in the design"
  }
  set rows {}
  foreach tap $taps {
    set inst [$block findInst $tap]
    set target [string range $tap 10 end]
    set entry htree_entry_$target/A
    set leg_load htree_entry_$target
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$term getInst] getMaster] getName] in {agw_slice agw_req}} {
        set entry [[$term getInst] getName]/clk
        set leg_load $target
      }
    }

    # branch from the root: buffers and the wire of each leg as built, and the partition's own leg apart
    set output [dict create M5 0.0 M6 0.0 M7 0.0]
    set net [[$inst findITerm Y] getNet]
    foreach layer {M5 M6 M7} {
      dict set output $layer [htree_property $net "htree $layer $leg_load"]
    }
    set buffers 0
    set wire [dict create M5 0.0 M6 0.0 M7 0.0]
    set current $inst
    while {1} {
      incr buffers
      set net [[$current findITerm A] getNet]
      foreach layer {M5 M6 M7} {
        dict set wire $layer [expr {[dict get $wire $layer] + [htree_property $net "htree $layer [$current getName]"]}]
      }
      if {[$net getName] eq "clk"} {
        break
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match htree_* [$driver getName]]} {
        error "htree: the branch of $tap leaves the tree at net [$net getName]"
      }
      set current $driver
    }
    set arrivals {}
    foreach scene $scenes {
      lappend arrivals [htree_arrival $scene $tap/A] [htree_arrival $scene $tap/Y] [htree_arrival $scene $entry]
    }
    lappend rows [list $target $entry $buffers $wire $arrivals $output]
  }

  set out [open $file w]
  puts $out "Clock H-tree taps"
  puts $out ""
  puts $out "Late rising arrival from the clk pin in ps, derates included, with parasitics of the tree extracted from its"
  puts $out "wires and estimated elsewhere. 'in' and 'out' are the tap buffer's input and output, 'tap' the end of"
  puts $out "the tap's leg: the partition's clock pin, or the input of the entry buffer from which a cluster's tree is"
  puts $out "built. The branch's buffers and wire, as built in um, reach from the clk pin to the tap buffer's input; the"
  puts $out "tap's leg stands apart."
  puts $out ""
  puts $out [format "%-12s %-20s %6s %6s %6s %6s %6s %6s %6s %6s %6s %3s %5s %6s %6s %6s %6s" target tap \
    ss_in ss_out ss_tap tt_in tt_out tt_tap ff_in ff_out ff_tap buf M5 M6 M7 leg_M6 leg_M7]
  foreach row $rows {
    lassign $row target entry buffers wire arrivals output
    puts $out [format "%-12s %-20s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %3d %5.1f %6.1f %6.1f %6.1f %6.1f" \
      $target $entry {*}$arrivals $buffers [dict get $wire M5] [dict get $wire M6] [dict get $wire M7] [dict get $output M6] \
      [dict get $output M7]]
  }
  puts $out ""

  # spread and insertion
  puts $out [format "%-24s %8s %8s %8s %8s" figure ss tt ff limit]
  foreach {label column limit} [list "spread at tap inputs" 0 "" "spread at tap outputs" 1 "" "spread at taps" 2 $limit_spread \
    "latest tap" 2 $limit_insertion] {
    set values {}
    foreach index {0 1 2} {
      set arrivals [lmap row $rows {lindex $row 4 [expr {3 * $index + $column}]}]
      if {[string match spread* $label]} {
        lappend values [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      } else {
        lappend values [tcl::mathfunc::max {*}$arrivals]
      }
    }
    puts $out [format "%-24s %8.1f %8.1f %8.1f %8s" $label {*}$values $limit]
    if {$label eq "spread at taps"} {
      foreach scene $scenes value $values {
        if {$value > $limit} {
          lappend failures [format "tap spread %.1f ps at %s, over %.0f" $value $scene $limit]
        }
      }
    }
    if {$label eq "latest tap" && [lindex $values 0] > $limit} {
      lappend failures [format "latest tap %.1f ps at ss, over %.0f" [lindex $values 0] $limit]
    }
  }
  puts $out ""

  # Branches alike: buffers, and each layer's wire within 2 um. A run that a strap pushes off its track
  # lengthens its leg by about twice the shift, which no redraw can take back.
  set counts [lsort -unique [lmap row $rows {lindex $row 2}]]
  if {[llength $counts] != 1} {
    lappend failures "branches have [join $counts {, }] buffers"
  }
  foreach layer {M6 M7} {
    set lengths [lmap row $rows {dict get [lindex $row 3] $layer}]
    set range [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    puts $out [format "branch %s from %.1f to %.1f um" $layer [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    if {$range > 2.0} {
      lappend failures [format "branches differ by %.1f um on %s" $range $layer]
    }
  }
  set legs [lmap row $rows {expr {[dict get [lindex $row 5] M6] + [dict get [lindex $row 5] M7]}}]
  set range [expr {[tcl::mathfunc::max {*}$legs] - [tcl::mathfunc::min {*}$legs]}]
  puts $out [format "tap legs from %.1f to %.1f um of M6 and M7" [tcl::mathfunc::min {*}$legs] [tcl::mathfunc::max {*}$legs]]
  if {$range > 2.0} {
    lappend failures [format "tap legs differ by %.1f um" $range]
  }
  puts $out ""

  # wire of each net as it stands against the wire as built
  puts $out [format "%-28s %9s %9s %9s %9s %s" net M6_built M6_now M7_built M7_now state]
  foreach net [lsort [lmap net [$block getNets] {expr {[$net getName] eq "clk" || [string match htree_* [$net getName]] ? $net : [continue]}}] ] {
    set built [dict create M6 0.0 M7 0.0]
    foreach property [odb::dbProperty_getProperties $net] {
      if {[regexp {^htree (M6|M7) } [$property getName] -> layer]} {
        dict set built $layer [expr {[dict get $built $layer] + [$property getValue]}]
      }
    }
    if {[dict get $built M6] + [dict get $built M7] == 0} {
      continue
    }
    set now [htree_wire_lengths $net]
    set state kept
    foreach layer {M6 M7} {
      if {abs([dict get $now $layer] - [dict get $built $layer]) > max(2.0, 0.02 * [dict get $built $layer])} {
        set state changed
      }
    }
    if {$state ne "kept"} {
      lappend failures "wire of [$net getName] changed"
    }
    puts $out [format "%-28s %9.1f %9.1f %9.1f %9.1f %s" [$net getName] [dict get $built M6] [dict get $now M6] \
      [dict get $built M7] [dict get $now M7] $state]
  }
  puts $out ""

  # registers of each cluster, and the partitions' pins
  puts $out "Late rising arrival at the clock pins of each cluster's registers and macros, and at each partition's pin."
  puts $out [format "%-12s %6s %8s %8s %8s %8s %8s %8s" target sinks ss_min ss_max tt_min tt_max ff_min ff_max]
  foreach row $rows {
    lassign $row target entry
    if {[string match */clk $entry]} {
      set pins [list $entry]
    } else {
      set pins {}
      set nets [list [[[$block findInst htree_tap_$target] findITerm Y] getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} {
            continue
          }
          set inst [$term getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|ICG)} $master]} {
            foreach candidate [$inst getITerms] {
              if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                lappend nets [$candidate getNet]
              }
            }
          } else {
            lappend pins [$inst getName]/[[$term getMTerm] getName]
          }
        }
      }
    }
    set figures {}
    foreach scene $scenes {
      set values [lmap pin $pins {htree_arrival $scene $pin}]
      lappend figures [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    puts $out [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $target [llength $pins] {*}$figures]
  }
  puts $out ""

  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL $failure"
    }
  } else {
    puts $out "PASS"
  }
  close $out
  puts "htree: tap report in $file, [llength $failures] failures"
  return [llength $failures]
}
