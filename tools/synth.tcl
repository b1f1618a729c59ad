set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries: the first Vt named gives the flops, macros come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# registers stay as written, so that the register-level checks pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# register files such as the sideband file are built from flops
set_memory_limit 65536

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes $::env(SYNTH_SOURCES)
set_reset_inputs rst_n
link_design

# clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# the inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/netlist.v

# counts for the floorplan and the scan plan
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 partitions 0 R 0 L 0 SL 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set size [get_property $cell area]
  dict incr counts cells
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
    dict set area cells [expr {[dict get $area cells] + $size}]
  } elseif {$size eq ""} {
    dict incr counts partitions
  } else {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $size}]
  }
}
set file [open $out/counts.txt w]
dict for {name value} $counts {
  puts $file "$name $value"
}
dict for {name value} $area {
  puts $file "${name}_area_um2 [format %.1f $value]"
}
close $file
