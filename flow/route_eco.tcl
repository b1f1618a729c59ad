source flow/open.tcl

set reports $level_dir/reports

# nets in the router's last violations; the supplies, fixed shapes and the nets kept as drawn (the top's
# H-tree) stay
proc violating_nets {report} {
  set names {}
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $names]
}

# The ECO is for a route that is nearly closed: a layout that the router left with thousands of violations
# needs another floorplan, and a repair on it only moves the knots, so it goes through unchanged.
set left 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$left > 2000} {
  puts "route eco: $left router violations, left as they are"
  file copy -force $reports/route_drc.rpt $reports/route_eco_drc.rpt
  check_antennas -report_file $reports/antenna_route_eco.txt
  source flow/save.tcl
  return
}

# cells by name, with their master and place, to find what a repair changed
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Timing: the routed layout's extracted wires, then setup and hold repair, whose new and changed cells are
# placed and their nets routed again. Routing left the slice a few ps short of setup or hold at SS, and the
# flow's final stage reads within a few ps of the repair's own figures. A setup miss of more than 60 ps is
# left to a better placement, but hold is still repaired: at the top the worst setup paths run through a
# partition's view, which no repair at the top can reach.
file delete -force $reports/route_eco_timing_drc.rpt
extract_parasitics -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "route eco: setup %.1f ps, hold %.1f ps on the extracted wires" $setup $hold]
set repair_setup [expr {$setup < 0 && $setup >= -60}]
if {$setup < -60} {
  puts "route eco: setup too far off for a setup repair"
}
if {$repair_setup || $hold < 0} {
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {$repair_setup} {
    repair_timing -setup -setup_margin 8
  }
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "route eco: $changed cells new or changed by the repair"
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
    -output_drc $reports/route_eco_timing_drc.rpt -droute_time_limit 1200 -verbose 1
}

# Up to three rounds: the wires of every net in a violation are taken out and routed again, with the rest of
# the layout in place. The router's own rounds end where its count stops falling, and a few knots at the
# macros' pin edges then stay, which a fresh route of their nets opens. A round can also end with more
# violations than it began with, so each round's layout is kept, the rounds stop at the first that does not
# gain, and the best layout leaves the stage.
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set report $reports/route_drc.rpt
if {[file exists $reports/route_eco_timing_drc.rpt]} {
  set report $reports/route_eco_timing_drc.rpt
}
set best_round 0
set best_count [violation_count $report]
check_antennas -report_file $reports/antenna_route_eco.txt
proc keep_round {round report} {
  upvar level_dir level_dir reports reports
  if {[file exists $report]} {
    file copy -force $report $reports/route_eco_drc_$round.rpt
  } else {
    close [open $reports/route_eco_drc_$round.rpt w]
  }
  write_db $level_dir/route_eco_$round.odb
  write_def $level_dir/route_eco_$round.def
}
keep_round 0 $report
for {set round 1} {$round <= 3 && $best_count > 0} {incr round} {
  set names [violating_nets $report]
  puts "route eco: round $round, $best_count violations on [llength $names] nets"
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set report $reports/route_eco_drc_round.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
    -output_drc $report -droute_time_limit 1200 -verbose 1
  set count [violation_count $report]
  if {$count >= $best_count} {
    puts "route eco: round $round left $count violations, no fewer than round $best_round"
    break
  }
  set best_round $round
  set best_count $count
  keep_round $round $report
}

# the best round's layout and report leave the stage
puts "route eco: the layout of round $best_round leaves the stage, with $best_count violations"
file copy -force $reports/route_eco_drc_$best_round.rpt $reports/route_eco_drc.rpt
file copy -force $level_dir/route_eco_$best_round.odb $level_dir/$stage.odb
file copy -force $level_dir/route_eco_$best_round.def $level_dir/$stage.def
