source flow/open.tcl

# one corner a session, so that each view keeps its own clock-to-output
set out $level_dir/abstract
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
# A routed layout is timed on the parasitics that sign-off extracts, a placed one on estimates. The layout
# sessions' own extraction gave the request partition's clock tree about 70 ps less insertion at FF than
# those parasitics, so that the top read hold at the trap pins as met where flat timing missed it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(ABSTRACT_SPEF)] || ![file exists $::env(ABSTRACT_SPEF)]} {
    error "abstract: a routed layout needs its sign-off parasitics (ABSTRACT_SPEF)"
  }
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$corner.lib
