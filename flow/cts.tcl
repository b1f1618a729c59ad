source flow/open.tcl

set reports $level_dir/reports
set level $::env(LEVEL)
set_wire_rc -clock -layer M5

# the top's H-tree takes its parasitics from its drawn wires after every estimate
proc estimate {} {
  estimate_parasitics -placement
  if {$::level eq "agw_top"} {
    htree_parasitics
  }
}

# The top's clock starts on the H-tree, whose taps drive the partitions' clock pins and the clusters' entry
# buffers. The tree builder then takes the whole clock with the H-tree's nets left out, so that it
# builds from each cluster's entry buffer and balances the branches behind the clusters' clock gates. Given the tap
# nets and the gates' nets as its roots instead, it built each gate's branch as a tree of its own, and one
# cluster's registers spread over 460 ps.
set tree_roots [list [[$block findBTerm clk] getNet]]
if {$level eq "agw_top"} {
  source flow/agw_top/htree.tcl
  htree_build
  set tree_roots {}
  dict for {cluster prefixes} $htree_clusters {
    lappend tree_roots [$block findNet htree_entry_${cluster}_clk]
  }
  set_cts_config -skip_nets [lmap net [$block getNets] {
    expr {[$net getName] eq "clk" || ([string match htree_* [$net getName]] && $net ni $tree_roots) ? [$net getName] : [continue]}
  }]
}
estimate

# macro clock pins off the register tree; the partitions keep their taps on the H-tree
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in {agw_slice agw_req}} {
    continue
  }
  set term [$inst findITerm clk]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend macro_pins $term
    $term disconnect
  }
}

# The top's partitions are off the clock, and the data paths out of sight, while its register trees are built.
# Otherwise the builder balances the clusters against the partitions' latest registers and spends skew on the
# paths between them, which put some clusters after every partition register. The clusters are matched to the
# partitions afterwards.
set partition_pins {}
if {$level eq "agw_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {agw_slice agw_req}} {
      set term [$inst findITerm clk]
      lappend partition_pins [list $term [$term getNet]]
      unset_dont_touch [$term getNet]
      $term disconnect
    }
  }
}

# register tree
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 55 -apply_ndr none \
  {*}[expr {$level eq "agw_top" ? "-no_timing" : ""}]
foreach pair $partition_pins {
  lassign $pair term net
  $term connect $net
  set_dont_touch $net
}
estimate
if {$level eq "agw_top"} {
  htree_match $corner $reports/cluster_match.txt
}

# The macros are clocked ahead of the registers, about 30 ps early. That gives their inputs the macros' own
# hold time without a delay cell on each, and the read path the same time. A macro clock pin loads 25 fF and
# lies at the far end of its column's channel, so each group of nearby pins gets a strong buffer beside it,
# each column of these a driver midway between them, and the columns one trunk buffer. Only the trunk's
# input loads the register tree, on the net near the middle that arrives closest to the aim.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cluster {objects reach_x reach_y} {
  set groups {}
  foreach object $objects {
    lassign [centre $object] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) <= $reach_x && abs($gy - $y) <= $reach_y} {
        lset groups $index 2 [linsert $members end $object]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $object]]
    }
  }
  return $groups
}

proc add_buffer {master name x y loads} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $loads {
    $term connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# leaf buffers across a macro
# The builder clusters sinks by distance alone, so a leaf buffer can drive registers on both sides of an SRAM.
# Over the macro only M5 and M6 are free: at the request partition one such net took 109 um of wire across a PRQ
# macro, and six flood registers saw 82 ps of clock slew at TT against 60. The far sinks get a copy of the leaf
# buffer on the same input net, so that they keep their number of stages.
if {$::env(CTS_MACRO_COPIES)} {
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni {agw_slice agw_req}} {
      lappend blockages [$inst getBBox]
    }
  }
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        lappend sinks $term
      }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    set driver_x [lindex [centre $driver] 0]
    foreach box $blockages {
      set far {}
      foreach term $sinks {
        lassign [centre [$term getInst]] x y
        if {$y >= [$box yMin] && $y <= [$box yMax] &&
            ($driver_x < [$box xMin] && $x > [$box xMax] || $driver_x > [$box xMax] && $x < [$box xMin])} {
          lappend far $term
        }
      }
      if {![llength $far]} {
        continue
      }
      set xs [lmap term $far {lindex [centre [$term getInst]] 0}]
      set ys [lmap term $far {lindex [centre [$term getInst]] 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      foreach term $far {
        $term disconnect
      }
      set copy [add_buffer [$driver getMaster] [$driver getName]_across_$copies $x $y $far]
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set sinks [lmap term $sinks {expr {$term in $far ? [continue] : $term}}]
      incr copies
    }
  }
  puts "cts: $copies leaf buffers copied for sinks across a macro"
  estimate
}

# the tree stands from here on, for the mean arrival and for the port budgets
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk $corner]
set macro_lead 30.0
set aim [expr {$register_mean - $macro_lead}]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

set leaves {}
set index 0
foreach group [cluster $macro_pins [expr {30 * $dbu}] [expr {30 * $dbu}]] {
  lassign $group x y members
  set buffer [add_buffer $leaf_buffer macro_clock_leaf_$index $x $y $members]
  lappend leaves [$buffer findITerm A]
  incr index
}
set drivers {}
set index 0
foreach group [cluster $leaves [expr {30 * $dbu}] [[$block getDieArea] dy]] {
  lassign $group x y members
  set ys [lmap term $members {lindex [centre $term] 1}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set driver [add_buffer $macro_buffer macro_clock_column_$index $x $y $members]
  lappend drivers [$driver findITerm A]
  incr index
}
set xs [lmap term $drivers {lindex [centre $term] 0}]
set ys [lmap term $drivers {lindex [centre $term] 1}]
set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set trunk [add_buffer $leaf_buffer macro_clock_trunk $x $y $drivers]

# the tree's buffers, walked from the roots of the register trees through the top's cluster delay chains;
# clock gates end the walk, so gated branches offer no tap
proc tree_taps {} {
  set taps {}
  set nets $::tree_roots
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name [$inst getName]
      if {![$term isInputSignal] || !([string match clkbuf* $name] || [string match cluster_delay_* $name])} {
        continue
      }
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} {
        continue
      }
      lappend nets [$out getNet]
      if {![string match clkbuf* $name]} {
        continue
      }
      set arrival [clock_arrival [get_pins [$inst getName]/Y]]
      if {$arrival ne ""} {
        lappend taps [list [$out getNet] $arrival {*}[centre $out]]
      }
    }
  }
  return $taps
}

proc pick_tap {taps x y aim} {
  foreach reach {30 60 120 1000} {
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {abs($tx - $x) + abs($ty - $y) > $reach * $::dbu} {
        continue
      }
      set miss [expr {abs($arrival - $aim)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss]
      }
    }
    if {$best ne "" && [lindex $best 1] < 12.0} {
      break
    }
  }
  return [lindex $best 0]
}

# first pick on a guess of the macro branch's delay, then two more on what it measures
global_connect
detailed_placement
estimate
set taps [tree_taps]
set branch 130.0
set input [$trunk findITerm A]
lassign [centre $trunk] x y
proc connect_trunk {input net} {
  if {[$input getNet] ne $net} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
}
# a round's new branch figure can pick a tap that misses by more than the last, so the best round's tap stays
set best {}
for {set round 0} {$round < 3} {incr round} {
  set net [pick_tap $taps $x $y [expr {$aim - $branch}]]
  connect_trunk $input $net
  estimate
  set ends [lmap term $macro_pins {clock_arrival [get_pins [[$term getInst] getName]/clk]}]
  set mean [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}]
  set branch [expr {$mean - [clock_arrival [get_pins [$trunk getName]/A]]}]
  puts [format "macro clock: tap %s, macro arrivals %.1f to %.1f ps, aim %.1f ps" [$net getName] \
    [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] $aim]
  if {$best eq "" || abs($mean - $aim) < [lindex $best 1]} {
    set best [list $net [expr {abs($mean - $aim)}]]
  }
}
connect_trunk $input [lindex $best 0]
estimate
puts [format "macro clock: tap %s kept, its mean arrival %.1f ps off the aim" [[lindex $best 0] getName] [lindex $best 1]]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate
report_clock_latency > $reports/cts_latency_built.txt

# scan_en is held by case analysis in func, so the repair would leave its tree as it is; its SE pins keep their
# slew limit all the same
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 8
detailed_placement
check_placement -verbose
estimate

# tree and timing figures
set file [open $reports/macro_clock.txt w]
puts $file [format "register mean arrival %.1f ps at %s, macro aim %.1f ps" $register_mean $corner $aim]
foreach term $macro_pins {
  set name [[$term getInst] getName]
  puts $file [format "%-60s %s %.1f" $name [[$term getNet] getName] [clock_arrival [get_pins $name/clk]]]
}
close $file
report_clock_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
foreach name $corners {
  report_checks -path_delay max -scene $name -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup_$name.txt
  report_checks -path_delay min -scene $name -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold_$name.txt
}
report_worst_slack -max -digits 1 > $reports/cts_summary.txt
report_tns -digits 1 >> $reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# the tap report comes last, since it adds the typical scene to the session
if {$level eq "agw_top"} {
  htree_report $reports/htree_taps.txt
}

source flow/save.tcl
