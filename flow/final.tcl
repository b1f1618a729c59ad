source flow/open.tcl

set reports $level_dir/reports

# fill cells only: decap cells placed after routing can break spacing to the wires
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# supply vias beside the SRAMs' pin edges go once the route is done, so that the router works on the grid as
# pdngen drew it and the slice keeps its route
set macro_edge_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master getName] ni {agw_slice agw_req}} {
      lappend macro_edge_cells [$master getName]
    }
  }
}
source flow/macro_edge_vias.tcl

# the database and DEF go out before extraction, which drops the router's patches
source flow/save.tcl
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $level_dir/final.v

# routed timing at both corners, with extracted parasitics
extract_parasitics -for_timing
constraints_on_wires
write_spef $level_dir/final.spef
report_worst_slack -max -digits 1 > $reports/final_summary.txt
report_tns -digits 1 >> $reports/final_summary.txt
report_worst_slack -min -digits 1 >> $reports/final_summary.txt
report_tns -min -digits 1 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
foreach name $corners {
  report_checks -path_delay max -scene $name -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup_$name.txt
  report_checks -path_delay min -scene $name -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/final_hold_$name.txt
}
report_clock_latency > $reports/final_latency.txt
report_clock_skew > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
drt::check_drc -output_file $reports/final_drc.rpt
