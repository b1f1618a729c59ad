source flow/open.tcl

set reports $level_dir/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
  -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1
check_antennas -report_file $reports/antenna_detail_route.txt

source flow/save.tcl
