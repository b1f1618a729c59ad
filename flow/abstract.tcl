source flow/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
set out $level_dir/abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$corner.lib
