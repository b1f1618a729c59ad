# The top's outline: a 2:1 bounding box of width W, whose bar holds the four slices with three channels and a
# strip along the die edge, and whose upright square of side W/4 holds the request partition against its top
# and the hub below it. Either the slices or the upright set W. The request partition's floorplan gives its
# area (req_area), from which its height follows at 64%; the top gives its height (req_height).
set slice_def [file dirname $level_dir]/agw_slice/1_floorplan.def
set file [open $slice_def]
set text [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slice_units
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> slice_x slice_y
set slice_width [expr {$slice_x / double($slice_units)}]
set slice_height [expr {$slice_y / double($slice_units)}]

set channel 12.0
set strip 6.0
set hub_height 60.0
set req_margin 1.08
set req_utilization 0.64
set grid 0.432

proc req_height_at {width} {
  upvar req_area area req_margin margin req_utilization utilization strip strip
  set core_width [expr {$width / 4 - 2 * $strip - 2 * $margin}]
  expr {$area / $utilization / $core_width + 2 * $margin}
}

set bar_length [expr {4 * $slice_width + 3 * $channel + 2 * $strip}]
set top_width [expr {max($bar_length, 4 * ($slice_height + 2 * $strip))}]
if {[info exists req_height]} {
  set top_width [expr {max($top_width, 4 * ($req_height + $strip + $hub_height))}]
} elseif {[info exists req_area] && $top_width / 4 < [req_height_at $top_width] + $strip + $hub_height} {
  set low $top_width
  set high [expr {2 * $top_width}]
  for {set step 0} {$step < 40} {incr step} {
    set top_width [expr {($low + $high) / 2}]
    if {$top_width / 4 < [req_height_at $top_width] + $strip + $hub_height} {
      set low $top_width
    } else {
      set high $top_width
    }
  }
  set top_width $high
}
set top_width [expr {ceil($top_width / (4 * $grid)) * 4 * $grid}]
set top_height [expr {$top_width / 2}]
set bar_height [expr {$top_height / 2}]
set upright_width [expr {$top_width / 4}]
set req_width [expr {$upright_width - 2 * $strip}]
