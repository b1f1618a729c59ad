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

# Rounds of rerouting: the wires of every net in a violation are taken out and routed again, with the rest of
# the layout in place. The router's own rounds end where its count stops falling, and a few knots at the
# macros' pin edges then stay, which a fresh route of their nets opens. A round can also end with more
# violations than it began with, so each round is a trial that is taken back unless it gains, and the rounds
# stop at the first that does not.
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc reroute_rounds {report label} {
  global block reports
  set best_count [violation_count $report]
  if {[file exists $report]} {
    file copy -force $report $reports/route_eco_drc.rpt
  } else {
    close [open $reports/route_eco_drc.rpt w]
  }
  for {set round 1} {$round <= 3 && $best_count > 0} {incr round} {
    set names [violating_nets $report]
    puts "route eco: $label round $round, $best_count violations on [llength $names] nets"
    hook_trial_begin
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
      hook_trial_end 0
      puts "route eco: $label round $round left $count violations and was taken back"
      break
    }
    hook_trial_end 1
    set best_count $count
    file copy -force $report $reports/route_eco_drc.rpt
  }
  puts "route eco: $best_count violations after the $label rounds"
  return $best_count
}

# The repair on extracted wires takes back any round whose route leaves violations, so the route is cleaned
# first, then timing is repaired, and the wires that the repair touched are cleaned again.
set count [reroute_rounds $reports/route_drc.rpt first]

file delete -force $reports/route_eco_timing_drc.rpt
# Timing: the routed layout's extracted wires, then setup and hold repair on them. Where setup misses by no
# more than 200 ps (a slice routed once came to -75.7 ps, which three rounds took to -1.2 ps, and the request
# partition with the install log's ports came to -116.9 ps, which it took to -19.7 ps with no router
# violation left), the router's own routed-timing repair takes both: it repairs on extracted wires, routes
# and extracts again, and takes back a round that loses. On the slice it closed a miss of 6.8 ps that a single
# repair and route had left. It aims ROUTE_SETUP_MARGIN past zero (25 ps unless the level sets another): sign-off
# read the slice's setup 21 ps worse than this session's extraction does (-15.7 ps against +5.6 ps at a margin
# of 5 ps). A larger setup miss is left to a better placement, but hold is still repaired by
# one round of repair and route: at the top the worst setup paths run through a partition's view, which no
# repair at the top can reach.
# One round of hold repair on the routed layout: the repaired and moved cells' nets are routed again. With
# scan_free, the scan enable is left free for the repair, so that its paths to the scan flops' SE pins, which
# only shift mode times, are repaired too; that round repairs hold alone, since a slew repair on the request
# partition's routed layout (172 buffers) left the router with 653 violations over the PRQ's macros.
proc repair_hold_routed {scan_free} {
  global block reports
  set before [cell_states]
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports scan_en]
  if {!$scan_free} {
    repair_design -slew_margin 15 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_hold -hold_margin $::hold_margin
  set_case_analysis 0 [get_ports scan_en]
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
  detailed_route {*}$::route_args -output_drc $reports/route_eco_timing_drc.rpt -verbose 1
}

# The routed hold margin covers the gap to sign-off's parasitics, and a round runs when an end is under the
# trigger. On the request partition of commit 5538232 sign-off read hold at FF up to 6.8 ps worse than this
# session's extraction (3,531 ends under 40 ps, the egress's pend registers behind a 90 um leaf clock net the
# worst), and a round that ran only below zero left one of them at +4.6 ps here and -0.5 ps in sign-off.
set hold_margin $::env(ROUTE_HOLD_MARGIN)
set hold_trigger $::env(ROUTE_HOLD_TRIGGER)
extract_parasitics -for_timing
constraints_on_wires

# more hold margin at the capture registers of the named input ports, in this session only
if {$::env(ROUTE_INPUT_HOLD_PORTS) ne ""} {
  set input_hold $::env(ROUTE_INPUT_HOLD_UNCERTAINTY)
  set clock_pins {}
  foreach cell [get_fanout -from [get_ports $::env(ROUTE_INPUT_HOLD_PORTS)] -endpoints_only -only_cells] {
    if {[get_full_name $cell] ne ""} {
      lappend clock_pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
    }
  }
  set_clock_uncertainty -hold $input_hold $clock_pins
  puts [format "route eco: %d capture registers of %s take %.0f ps of hold uncertainty" [llength $clock_pins] \
    $::env(ROUTE_INPUT_HOLD_PORTS) $input_hold]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "route eco: setup %.1f ps, hold %.1f ps on the extracted wires" $setup $hold]
set route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -droute_time_limit 1200]
if {$setup < 0 && $setup >= -200 || $setup >= 0 && $hold < $hold_trigger} {
  with_hold_cells {
    hook_repair_routed $::env(ROUTE_SETUP_MARGIN) $hold_margin $route_args
  }
  drt::check_drc -output_file $reports/route_eco_timing_drc.rpt
  extract_parasitics -for_timing
  puts [format "route eco: setup %.1f ps, hold %.1f ps after the routed-timing repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
} elseif {$hold < $hold_trigger} {
  puts "route eco: setup too far off for a setup repair"
  repair_hold_routed 0
} elseif {$setup < -200} {
  puts "route eco: setup too far off for a setup repair"
}

# Shift: func holds the scan enable at 0, so the repairs above never time its paths to the SE pins. Its hold
# is timed here with the enable free, as shift mode times it (the same input delays), and repaired where it
# misses.
extract_parasitics -for_timing
unset_case_analysis [get_ports scan_en]
set shift_hold [sta::worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
puts [format "route eco: hold %.1f ps with the scan enable free" $shift_hold]
if {$shift_hold < $hold_trigger} {
  repair_hold_routed 1
  extract_parasitics -for_timing
  unset_case_analysis [get_ports scan_en]
  puts [format "route eco: hold %.1f ps with the scan enable free, after its repair" [sta::worst_slack -min]]
  set_case_analysis 0 [get_ports scan_en]
}

if {[file exists $reports/route_eco_timing_drc.rpt]} {
  set count [reroute_rounds $reports/route_eco_timing_drc.rpt second]
}
check_antennas -report_file $reports/antenna_route_eco.txt
puts "route eco: the layout leaves the stage with $count violations"

source flow/save.tcl
