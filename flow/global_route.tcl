source flow/open.tcl

set reports $level_dir/reports
set level $::env(LEVEL)
if {$level eq "agw_top"} {
  source flow/agw_top/htree.tcl
}

# the top's H-tree takes its parasitics from its drawn wires after every estimate
proc estimate {} {
  estimate_parasitics -global_routing
  if {$::level eq "agw_top"} {
    htree_parasitics
  }
}

set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.10
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

proc report_timing_at {name} {
  upvar reports reports corners corners
  report_worst_slack -max -digits 1 > $reports/${name}_summary.txt
  report_tns -digits 1 >> $reports/${name}_summary.txt
  report_worst_slack -min -digits 1 >> $reports/${name}_summary.txt
  report_tns -min -digits 1 >> $reports/${name}_summary.txt
  foreach corner $corners {
    report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${name}_setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${name}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
}

# timing on the global routes, before and after repair
estimate
report_timing_at global_route

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate

# The routes of the repaired nets, and of the cells that legalizing moved, left slews over the limit that the
# repair had met on the routes before it: at the request partition 271 pins, up to 812 ps (a second repair in
# the same session, before these routes, found only 26), and weak buffers on the flood outputs' new wires.
# A second round repairs slew, setup and hold on the new routes, with no hold margin: the first round's
# margin holds already. (Every hold repair pads no end that meets its margin, through repair_hold.) A level
# whose global routes overflow takes one round only (REPAIR_ROUNDS): at the request partition, the second
# round's routes left 793 gcell edges short of tracks, against 18, and detailed routing no longer converged.
if {$::env(REPAIR_ROUNDS) > 1} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5
  repair_hold -hold_margin 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  estimate
}
report_timing_at global_route_repaired

# the kit has no antenna rules, so the check is kept for a kit that has them
if {[check_antennas -report_file $reports/antenna_global_route.txt] > 0} {
  repair_antennas -jumper_only
}

# the tap report comes last, since it adds the typical scene to the session
if {$level eq "agw_top"} {
  htree_report $reports/htree_taps_global_route.txt -global_routing
}

source flow/save.tcl
