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

# the header buffer block sets a floor on the height; where it binds, the width gives way to keep 64%
set least_height [expr {ceil((2 * $header_height + 10.2) / $row_height) * $row_height}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {ceil($req_area / $req_utilization / $core_height / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "request partition: [format %.0f $req_area] um2 of cells and macros, core [format %.2f $core_width] x [format %.2f $core_height] um, W [format %.2f $top_width] um"
if {$core_height < 2 * $header_height + 10 || $core_height < $prq_height + 10} {
  error "request partition: a core of [format %.1f $core_height] um is too low for its macros"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# header buffer: a 2 x 2 block near the west edge, between ingress and egress; the two columns face a channel
# and the lower row is flipped so that all read data pins lie along the block's middle
set west_strip 6.0
set header_channel 16.0
set row_gap 0.48
set header_y [expr {$margin + ($core_height - 2 * $header_height - $row_gap) / 2}]
foreach inst $header index {0 1 2 3} {
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$margin + $west_strip + $column * ($header_width + $header_channel)}]
  set y [expr {$header_y + $row * ($header_height + $row_gap)}]
  set orientation [lindex {{R180 MX} {MY R0}} $row $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
set header_east [expr {$margin + $west_strip + 2 * $header_width + $header_channel}]

# PRQ: on the south edge, toward the hub, east of the header buffer; the first two face a shared channel and
# the third stands back to back with the second and faces one of its own
set east_strip 12.0
set prq_channel 12.0
set prq_x [expr {$margin + $core_width - $east_strip - 3 * $prq_width - 2 * $prq_channel}]
if {$prq_x < $header_east + 10} {
  error "request partition: the PRQ and the header buffer overlap"
}
set offsets [list 0 [expr {$prq_width + $prq_channel}] [expr {2 * $prq_width + $prq_channel}]]
foreach inst $prq offset $offsets orientation {MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list [expr {$prq_x + $offset}] $margin] -orientation $orientation
}

foreach inst [concat $header $prq] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 2 -halo_width_y 2

source flow/save.tcl
