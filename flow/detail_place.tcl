source flow/open.tcl

# new cells of the swap, the stitch and the repair onto the supply
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at SS in func, ideal clock
estimate_parasitics -placement
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 3 -digits 1 > $reports/scan_out_paths.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# cells by kind and Vt; utilization above counts cells and macros over the core, density below only cells
# over the rows left beside the macros
set counts [dict create cells 0 flops 0 R 0 L 0 SL 0]
set area [dict create cells 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set file [open $reports/summary.txt a]
dict for {name value} $counts {
  puts $file "$name $value"
}
puts $file [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts $file [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $file [format "macro_area_um2 %.1f" [dict get $area macros]]
puts $file [format "cell_density %.1f%%" [expr {100.0 * [dict get $area cells] / $row_area}]]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_cell_usage > $reports/cells.txt

# the last netlist of the flow, for the equivalence check; taps have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $level_dir/$stage.v

source flow/save.tcl
