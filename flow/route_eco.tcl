source flow/open.tcl

set reports $level_dir/reports

# nets in the router's last violations; the supplies and fixed shapes stay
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
# left to a better placement.
file delete -force $reports/route_eco_timing_drc.rpt
extract_parasitics -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "route eco: setup %.1f ps, hold %.1f ps on the extracted wires" $setup $hold]
if {$setup < -60} {
  puts "route eco: setup too far off for an ECO, left as it is"
} elseif {$setup < 0 || $hold < 0} {
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 8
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
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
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
# macros' pin edges then stay, which a fresh route of their nets opens.
set report $reports/route_drc.rpt
if {[file exists $reports/route_eco_timing_drc.rpt]} {
  set report $reports/route_eco_timing_drc.rpt
}
for {set round 1} {$round <= 3} {incr round} {
  set names [violating_nets $report]
  puts "route eco: round $round, [llength $names] nets in violations"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set report $reports/route_eco_drc_$round.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
    -output_drc $report -droute_time_limit 1200 -verbose 1
}
if {[file exists $report]} {
  file copy -force $report $reports/route_eco_drc.rpt
}
check_antennas -report_file $reports/antenna_route_eco.txt

source flow/save.tcl
