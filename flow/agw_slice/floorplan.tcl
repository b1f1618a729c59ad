source flow/open.tcl

# bucket array macros by group, way column and half, from their names
set sram [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} {
    lappend macros $inst
  }
}
set ways [expr {[llength $macros] / 4}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# core: two bands of macros, the spine and a north strip for the slot controller and the result port set the
# height; the width then gives 62%. Six way columns don't fit a square (columns of 41 um against 33.4 um of
# macros), so the slice widens with the ways and its channels stay near 16 um.
set utilization 0.62
set site_width 0.054
set row_height 0.270
set spine 10.8
set north_strip 21.6
set core_height [expr {ceil((2 * $macro_height + $spine + $north_strip) / $row_height) * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "slice: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# way columns side by side, group 0 in the upper band and group 1 in the lower one; in each band the low and
# high halves face their column's channel, and the lower band is flipped too so that all read data pins lie
# near the middle of the slice. A spine between the bands carries what crosses from column to column, since
# over the macros only M5, which runs north to south, is left for routing.
set column_width [expr {floor($core_width / $ways / $site_width) * $site_width}]
set high_half [expr {floor(($column_width - $macro_width) / $site_width) * $site_width}]
set channel [expr {$high_half - $macro_width}]
if {$channel < 10.0} {
  error "slice: way channels of [format %.1f $channel] um are too narrow for the merge and compare logic"
}
puts "slice: $ways way columns of [format %.2f $column_width] um, channels of [format %.2f $channel] um"

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {group\\?\[(\d)\\?\].*way\\?\[(\d)\\?\].*half\\?\[(\d)\\?\]} $name -> group way half]} {
    error "slice: no group, way and half in the macro name $name"
  }
  set x [expr {$margin + $way * $column_width + $half * $high_half}]
  set y [expr {$margin + (1 - $group) * ($macro_height + $spine)}]
  set orientation [lindex {{MY R0} {R180 MX}} $group $half]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep rows two microns off the macros, for pin access
cut_rows -halo_width_x 2 -halo_width_y 2

source flow/save.tcl
