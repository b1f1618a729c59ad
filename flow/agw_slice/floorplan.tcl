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

# core: the channels are set first, near 11 um, and the height then gives 62%. What is left over the two
# bands and the north strip goes to the spine, whose horizontal tracks carry the buses that cross the slice,
# since over the macros only M5, which runs north to south, is free for routing.
set utilization 0.62
set site_width 0.054
set row_height 0.270
set north_strip 16.2
set channel_target 13.26
set core_width [expr {ceil($ways * (2 * $macro_width + $channel_target) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
set spine [expr {$core_height - 2 * $macro_height - $north_strip}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "slice: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the low halves of all ways fill the west half of the slice and the high halves the east half, so that
# each half's write data, correction, key compare and result stay on its own side, and only syndromes and
# partial matches cross the middle. Macros stand in pairs of ways 2k and 2k+1 facing a shared channel,
# group 0 in the upper band and group 1 in the lower one, flipped so that all read data pins lie by the spine.
# Neighbouring pairs stand half a micron apart, since the macros' supply pins on M4 reach their edges and two
# abutting macros broke the M4 spacing rule along their whole height.
set column_width [expr {floor($core_width / $ways / $site_width) * $site_width}]
set pair_gap 0.54
set east_macro [expr {floor(($column_width - $macro_width - $pair_gap) / $site_width) * $site_width}]
set channel [expr {$east_macro - $macro_width}]
if {$channel < 10.0} {
  error "slice: channels of [format %.1f $channel] um are too narrow for the merge and compare logic"
}
puts "slice: $ways macro pairs of [format %.2f $column_width] um, channels of [format %.2f $channel] um,\
  spine of [format %.2f $spine] um"

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {group\\?\[(\d)\\?\].*way\\?\[(\d)\\?\].*half\\?\[(\d)\\?\]} $name -> group way half]} {
    error "slice: no group, way and half in the macro name $name"
  }
  set pair [expr {$half * $ways / 2 + $way / 2}]
  set side [expr {$way % 2}]
  set x [expr {$margin + $pair_gap / 2 + $pair * $column_width + $side * $east_macro}]
  set y [expr {$margin + (1 - $group) * ($macro_height + $spine)}]
  set orientation [lindex {{MY R0} {R180 MX}} $group $side]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep rows two microns off the macros, for pin access
cut_rows -halo_width_x 2 -halo_width_y 2

# no cells in the channels or in the spine between them: the read data of four macros comes down each channel
# and the write data goes up it, on M3 and M5, and cells at a channel's mouth left those wires no room. The
# rows there are cut away, so that no tap or cell stands in them.
set gaps {}
for {set pair 0} {$pair < $ways} {incr pair} {
  set west [expr {$margin + $pair_gap / 2 + $pair * $column_width}]
  lappend gaps [list [expr {round(($west + $macro_width) * $dbu)}] [expr {round(($west + $east_macro) * $dbu)}]]
}
set gap_top [expr {round(($margin + 2 * $macro_height + $spine) * $dbu)}]
# The lower band's macros are turned so that their read data lies by the spine, which puts their clock pins
# at the channels' south ends, far from any row: their clock buffers were legalized into the spine, 85 um
# away, and these macros were clocked 90 ps after the upper band's, which cost about 2,000 hold buffers at
# their write data. A pocket of rows stays at each channel's south end, a dead end that no bus runs through.
set pocket_top [expr {round(($margin + 4.32) * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $gap_top || [$box yMax] <= $pocket_top} {
    continue
  }
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach gap $gaps {
    lassign $gap west east
    set next {}
    foreach piece $pieces {
      lassign $piece left right
      if {$east <= $left || $west >= $right} {
        lappend next $piece
        continue
      }
      if {$west > $left} {
        lappend next [list $left [expr {$left + ($west - $left) / $site_dbu * $site_dbu}]]
      }
      if {$east < $right} {
        lappend next [list [expr {$right - ($right - $east) / $site_dbu * $site_dbu}] $right]
      }
    }
    set pieces $next
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces index [lsearch -all $pieces *] {
    lassign $piece left right
    set sites [expr {($right - $left) / $site_dbu}]
    if {$sites >= 10} {
      odb::dbRow_create $block ${name}_$index $site $left $y $orientation HORIZONTAL $sites $site_dbu
    }
  }
  incr cut
}
puts "slice: rows cut at the channels: $cut"

source flow/save.tcl
