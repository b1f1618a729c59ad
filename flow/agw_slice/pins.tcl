source flow/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# clock on M5 at the middle of the slice, in the spine between the bands, where the top's tree drops onto it
set lower_top 0
set upper_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$bottom < $die_height / 4} {
      set lower_top [expr {max($lower_top, $top)}]
    } else {
      set upper_bottom [expr {min($upper_bottom, $bottom)}]
    }
  }
}
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] [expr {($lower_top + $upper_bottom) / 2}]] \
  -pin_size {0.024 0.48}

# every other pin on the north edge, by the slot controller and the result port; the scan ports at its two
# ends, above the channels through which the top takes them down to its bottom edge
set chains [llength [get_ports scan_in*]]
set west {}
set east {}
foreach port [get_ports {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} [get_name $port] -> bit
  if {$bit < $chains / 2} {
    lappend west [get_name $port]
  } else {
    lappend east [get_name $port]
  }
}
set others [lmap port [get_ports *] {
  set name [get_name $port]
  if {$name eq "clk" || $name in $west || $name in $east} continue
  set name
}]
set_io_pin_constraint -pin_names $others -region top:*
set_io_pin_constraint -pin_names $west -region top:5-30
set_io_pin_constraint -pin_names $east -region top:[expr {$die_width - 30}]-[expr {$die_width - 5}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5

source flow/save.tcl
