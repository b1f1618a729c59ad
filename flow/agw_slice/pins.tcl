source flow/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# clock on M5 at the middle of the slice, in the spine between the bands, where the top's tree drops onto it;
# on an M5 track, since the router faults a pin off the grid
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
set m5_pitch 0.048
set x [expr {round($die_width / 2 / $m5_pitch) * $m5_pitch + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $x [expr {($lower_top + $upper_bottom) / 2}]] -pin_size {0.024 0.48}

# scan ports along the south edge, which lies on the die's bottom edge below the top's scan ports for these
# chains; each chain's pair shares a gap between the M5 strap pairs (1.0 um into the core, every 2.16 um) so
# that its pins sit clear of the straps
set margin 1.08
set strap_pitch 2.16
set chains [llength [get_ports scan_in*]]
set gaps [expr {int(($die_width - 2 * $margin - 1.0) / $strap_pitch)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set gap [expr {int(($chain + 0.5) * $gaps / $chains)}]
  set x [expr {$margin + 1.0 + $strap_pitch / 2 + $gap * $strap_pitch}]
  set x [expr {round($x / $m5_pitch) * $m5_pitch + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 2 * $m5_pitch}] 0] \
    -pin_size {0.024 0.48} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 2 * $m5_pitch}] 0] \
    -pin_size {0.024 0.48} -force_to_die_boundary
}

# every other pin on the north edge, by the slot controller and the result port, spread over the whole edge:
# gathered in its middle, their wires down to the spine overfilled M5 over the upper band's middle macros
set others [lmap port [get_ports *] {
  set name [get_name $port]
  if {$name eq "clk" || [string match scan_in* $name] || [string match scan_out* $name]} continue
  set name
}]
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 -min_distance 0.384

source flow/save.tcl
