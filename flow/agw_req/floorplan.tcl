source flow/open.tcl

# macros by kind, in name order
proc macros_of {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set header [macros_of $block fakeram7_64x256]
set prq [macros_of $block fakeram_256x128]
set header_master [[ord::get_db] findMaster fakeram7_64x256]
set prq_master [[ord::get_db] findMaster fakeram_256x128]
set header_width [expr {[$header_master getWidth] / double($dbu)}]
set header_height [expr {[$header_master getHeight] / double($dbu)}]
set prq_width [expr {[$prq_master getWidth] / double($dbu)}]
set prq_height [expr {[$prq_master getHeight] / double($dbu)}]
if {[llength $header] != 4 || [llength $prq] != 3} {
  error "request partition: [llength $header] header buffer and [llength $prq] PRQ macros, against 4 and 3"
}

set req_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set req_area [expr {$req_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
source flow/outline.tcl

# core: the width of the upright square less its strips, and the height that gives 64%
set site_width 0.054
set row_height 0.270
set margin $req_margin
set core_width [expr {floor(($req_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil($req_area / $req_utilization / $core_width / $row_height) * $row_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "request partition: [format %.0f $req_area] um2 of cells and macros, core [format %.2f $core_width] x [format %.2f $core_height] um, W [format %.2f $top_width] um"
if {$core_height < $header_height + 40 || $core_height < $prq_height + 10} {
  error "request partition: a core of [format %.1f $core_height] um is too low for its macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# header buffer: against the north edge, each macro with a channel of its own on its pin edge.
# The 512 data pins of a macro lie on 24 um of its edge at every M4 track, and over the macros only M5 and M6
# are free, so two macros facing one channel left it twice the wires that its vertical tracks could take. The
# macros stand in one row where the core is wide enough beside the PRQ, else in two rows of two.
set header_channel 12.0
set east_strip 3.0
set prq_channel 10.0
set prq_span [expr {3 * ($prq_width + $prq_channel) + $east_strip}]
set header_columns 4
while {$header_columns > 1 && $header_columns * ($header_width + $header_channel) + 10 + $prq_span > $core_width} {
  set header_columns [expr {$header_columns / 2}]
}
set header_rows [expr {4 / $header_columns}]

# The macros are mirrored so that their pins face east, toward the logic that reads and writes them, and
# each channel lies between a macro and the back of the next. The trap pins enter the west edge beside the
# header buffer: facing west, macro 0 shared its channel with them, and the router left nearly all its
# violations there. The west strip takes what the core leaves beside the PRQ, less 3 um before the PRQ's
# own channel.
set header_span [expr {$header_columns * ($header_width + $header_channel)}]
set prq_gap 3.0
set header_west [expr {$margin + floor(($core_width - $prq_span - $header_span - $prq_gap) / $site_width) * $site_width}]
if {$header_west - $margin < 10.0} {
  error "request partition: a west strip of [format %.1f [expr {$header_west - $margin}]] um is too narrow for the trap pins' wires"
}
if {$core_height < $header_rows * ($header_height + 2.0) + 10} {
  error "request partition: a core of [format %.1f $core_height] um is too low for $header_rows rows of header macros"
}
foreach inst $header index {0 1 2 3} {
  set column [expr {$index % $header_columns}]
  set row [expr {$index / $header_columns}]
  set x [expr {$header_west + $column * ($header_width + $header_channel)}]
  set y [expr {$margin + $core_height - ($row + 1) * $header_height - $row * 2.0}]
  set y [expr {floor(($y - $margin) / $row_height) * $row_height + $margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}
set header_east [expr {$header_west + $header_span}]

# PRQ: on the south edge, toward the hub, east of the header buffer, each macro with a channel of its own on
# its pin edge for the same reason
set prq_x [expr {$margin + $core_width - $prq_span}]
if {$prq_x < $header_east + $prq_gap - 0.01} {
  error "request partition: the PRQ and the header buffer overlap"
}
foreach inst $prq index {0 1 2} {
  set x [expr {$prq_x + $prq_channel + $index * ($prq_width + $prq_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
}

foreach inst [concat $header $prq] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 2 -halo_width_y 2

source flow/save.tcl
