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

# core: macros and cells at 62% of a square, on the site and row grid
set utilization 0.62
set site_width 0.054
set row_height 0.270
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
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
set spine 10.8
set column_width [expr {$core_width / $ways}]
set channel [expr {$column_width - 2 * $macro_width}]
if {$channel < 10.0} {
  error "slice: way channels of [format %.1f $channel] um are too narrow for the merge and compare logic"
}
set north [expr {$core_height - 2 * $macro_height - $spine}]
if {$north < 15.0} {
  error "slice: a north strip of [format %.1f $north] um is too low for the slot controller and the result port"
}
puts "slice: $ways way columns of [format %.2f $column_width] um, channels of [format %.2f $channel] um, north strip of [format %.2f $north] um"

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {group\\?\[(\d)\\?\].*way\\?\[(\d)\\?\].*half\\?\[(\d)\\?\]} $name -> group way half]} {
    error "slice: no group, way and half in the macro name $name"
  }
  set x [expr {$margin + $way * $column_width + $half * ($macro_width + $channel)}]
  set y [expr {$margin + (1 - $group) * ($macro_height + $spine)}]
  set orientation [lindex {{MY R0} {R180 MX}} $group $half]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep rows two microns off the macros, for pin access
cut_rows -halo_width_x 2 -halo_width_y 2

source flow/save.tcl
