# model SDC
# The view is timed without port drivers and derates, which the level above sets itself: a BUFx2 on the slice's
# clock port adds 8.2 ps to clk to scan_out[12] at FF. set_drive 0 does not take a driving cell back, so the
# lines are dropped from the level's SDC before it is read.
set model_sdc $::env(LEVEL_DIR)/abstract/model_$::env(CORNER).sdc
set file [open $::env(SDC)]
set lines [split [string map [list "\\\n" " "] [read -nonewline $file]] "\n"]
close $file
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}] "\n"]
close $file
set ::env(SDC) $model_sdc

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
