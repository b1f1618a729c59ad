source flow/open.tcl

proc insts_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set slices [insts_of $block agw_slice]
set req [insts_of $block agw_req]
set queue {}
set log {}
foreach inst [insts_of $block fakeram7_64x256] {
  if {[string match u_log.* [$inst getName]]} {
    lappend log $inst
  } else {
    lappend queue $inst
  }
}
if {[llength $slices] != 4 || [llength $req] != 1 || [llength $queue] != 1 || [llength $log] != 1} {
  error "top: [llength $slices] slices, [llength $req] request partitions, [llength $queue] learn queues and [llength $log] install logs"
}
set req_master [$req getMaster]
set req_height [expr {[$req_master getHeight] / double($dbu)}]
source flow/outline.tcl
set queue_master [$queue getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

# die: the L of five squares of side W/4, with the traffic manager's buffer in the notch
set margin 1.08
set notch_x $upright_width
set notch_y $bar_height
set die [list 0 0 $top_width 0 $top_width $notch_y $notch_x $notch_y $notch_x $top_height 0 $top_height]
set core [list $margin $margin [expr {$top_width - $margin}] $margin \
  [expr {$top_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$top_height - $margin}] $margin [expr {$top_height - $margin}]]
puts "top: W [format %.2f $top_width] um, H [format %.2f $top_height] um, slices [format %.2f $slice_width] x [format %.2f $slice_height] um"
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices along the bar, left to right; a pitch on the M5 and M7 track grid keeps every channel within 12 um
set track_grid 0.192
set pitch [expr {floor(($slice_width + $channel) / $track_grid) * $track_grid}]
set slice_x {}
foreach inst $slices index {0 1 2 3} {
  set x [expr {$strip + $index * $pitch}]
  lappend slice_x $x
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
}

# request partition across the upright square, against its top
set req_x $strip
set req_y [expr {$top_height - $strip - $req_height}]
place_macro -macro_name [$req getName] -location [list $req_x $req_y] -orientation R0

# learn queue in the hub, at the inner corner of the L
set queue_x [expr {$notch_x - $strip - $queue_width - 4.0}]
set queue_y [expr {$notch_y + 2.0}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0

# the request partition's install log below its south edge, under the pins of the log's read data and beside
# those of its write data, with a channel of 8 um to the partition
set req_width [expr {[$req_master getWidth] / double($dbu)}]
set log_x [expr {$req_x + floor(0.45 * $req_width / $track_grid) * $track_grid}]
set log_y [expr {$req_y - 8.0 - $queue_height}]
place_macro -macro_name [$log getName] -location [list $log_x $log_y] -orientation R0

foreach inst [concat $slices $req $queue $log] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x 1 -halo_width_y 1

# bus stations in the channels, each on the way from the hub to its slice and near the top of the channel,
# where the slices' pins are: stations 0 and 1 share the channel between slices 0 and 1; the learn port
# registers go to the bottom end of that channel
proc fence {block name box members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "top: [llength $members] cells in $name"
}

# cells by the hierarchy of the RTL, matched on their names without escapes
proc members {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc to_dbu {dbu values} {
  lmap value $values {expr {round($value * $dbu)}}
}

# Bus stations by distance. Each slice's command runs from the dispatch in the hub through its crossbar register
# and its command station to the slice's command pins, and its result from the slice's result pins through its
# result station to the response merge; each register stands where it splits its path into equal hops. They
# lie in the band between the slices' north edges, where all slice pins are, and the bar's upper edge, in three
# rows: result stations at the bottom, crossbar registers in the middle and command stations at the top.
set slice_top [expr {$strip + $slice_height}]
set band_low [expr {$slice_top + 1.5}]
set band_high [expr {$notch_y - $margin - 1.5}]
set band_row [expr {($band_high - $band_low) / 3}]
set band_middle [expr {$band_low + 1.5 * $band_row}]
set fence_width 24.0
# dispatch and response merge, near the inner corner of the L; pin spans of the slice abstract
set dispatch [list [expr {$notch_x - 62.0}] [expr {$notch_y + 16.0}]]
set merge [list [expr {$notch_x + 105.0}] $band_middle]
proc pin_span {inst prefixes} {
  set xs {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        foreach pin [[$term getMTerm] getMPins] {
          foreach box [$pin getGeometry] {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
  }
  lassign [$inst getLocation] x0
  list [expr {($x0 + [tcl::mathfunc::min {*}$xs]) / double($::dbu)}] [expr {($x0 + [tcl::mathfunc::max {*}$xs]) / double($::dbu)}]
}
proc fence_at {name x low high members} {
  global block dbu fence_width
  set half [expr {$fence_width / 2}]
  fence $block $name [to_dbu $dbu [list [expr {$x - $half}] $low [expr {$x + $half}] $high]] $members
  puts [format "top: %s at x %.1f um" $name $x]
}
foreach inst $slices station {0 1 2 3} {
  lassign [pin_span $inst {cmd_}] cmd_low cmd_high
  lassign [pin_span $inst {res_}] res_low res_high
  lassign $dispatch dx dy
  lassign $merge mx my
  # command: three hops from the dispatch to the farther end of the command pins
  set far [expr {abs($cmd_high - $dx) > abs($cmd_low - $dx) ? $cmd_high : $cmd_low}]
  set crossbar_x [expr {$dx + ($far - $dx) / 3.0}]
  set command_x [expr {$dx + 2.0 * ($far - $dx) / 3.0}]
  # result: two hops from the farther end of the result pins to the merge
  set far [expr {abs($res_high - $mx) > abs($res_low - $mx) ? $res_high : $res_low}]
  set result_x [expr {($far + $mx) / 2.0}]
  fence_at crossbar$station $crossbar_x [expr {$band_low + $band_row}] [expr {$band_low + 2 * $band_row}] \
    [members $block "^u_hub\\.u_dispatch\\.g_crossbar\\\[$station\\\]\\."]
  fence_at command$station $command_x [expr {$band_low + 2 * $band_row}] $band_high \
    [members $block "^g_station\\\[$station\\\]\\.u_command_station\\."]
  fence_at result$station $result_x $band_low [expr {$band_low + $band_row}] \
    [members $block "^g_station\\\[$station\\\]\\.u_result_station\\."]
}

set left [expr {[lindex $slice_x 0] + $slice_width}]
set right [lindex $slice_x 1]
set box [to_dbu $dbu [list $left $strip $right [expr {$strip + 60.0}]]]
fence $block learn_port $box [members $block {^u_learn_port\.}]

source flow/save.tcl
