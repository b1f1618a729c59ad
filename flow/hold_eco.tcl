# Hold ECO on the routed layout, timed on parasitics extracted as sign-off extracts them. At the top the route
# ECO's own extraction read hold at +1.1 ps where sign-off read -35.2 ps at FF (the learn queue into the reset
# block's scan input), since sign-off's parasitics clock the reset cluster 33 ps later. Every end under
# HOLD_ECO_MARGIN with the scan enable free, which times func's and shift's paths together, gets hold cells,
# and the nets of the new and moved cells are routed again.
# flow/open.tcl reads the parasitics ahead of the constraints. With both corners loaded the learn port's
# inputs then read within 0.6 ps of sign-off's fast corner alone (-9.2 against -9.8 ps), and the slow corner
# keeps guarding setup while the hold cells go in.
set session_spef $::env(STAGE_SPEF)
source flow/open.tcl

set reports $level_dir/reports
set margin $::env(HOLD_ECO_MARGIN)

proc summary {label} {
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min]
  set_case_analysis 0 [get_ports scan_en]
  set text [format "hold eco %s: setup %.1f ps, hold %.1f ps with the scan enable free" $label \
    [sta::worst_slack -max] $hold]
  puts $text
  return $text
}

set lines [list [summary "before"]]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion

# The hold cells that earlier stages put behind HOLD_ECO_REDO_PORTS come out, and the repair below puts back
# what these parasitics ask for. At the top of commit 7384132 the repair after the tree, on estimated wires,
# left three delay cells on each learn_data input (250 ps at SS), and sign-off read setup at -82.6 ps there.
set removed {}
if {[info exists ::env(HOLD_ECO_REDO_PORTS)] && $::env(HOLD_ECO_REDO_PORTS) ne ""} {
  foreach cell [get_fanout -from [get_ports $::env(HOLD_ECO_REDO_PORTS)] -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend removed [get_full_name $cell]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
lappend lines [format "hold eco: %d hold cells behind %s taken out" [llength $removed] \
  [expr {[info exists ::env(HOLD_ECO_REDO_PORTS)] ? $::env(HOLD_ECO_REDO_PORTS) : "no port"}]]
puts [lindex $lines end]

unset_case_analysis [get_ports scan_en]
repair_hold -hold_margin $margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# the wires of every net on a new, resized or moved cell are routed again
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
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) -droute_time_limit 1200 \
  -output_drc $reports/hold_eco_drc.rpt -verbose 1
lappend lines [summary "after, $changed cells new or changed, their nets not extracted again"]

set file [open $reports/hold_eco.txt w]
puts $file [join $lines "\n"]
close $file

source flow/save.tcl
