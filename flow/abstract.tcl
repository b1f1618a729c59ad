source flow/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
set out $level_dir/abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
# a routed layout is timed on its extracted wires, a placed one on estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$corner.lib
