source flow/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2}]

proc ports {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

# clock at the east end of the south edge, nearest the top's trunk
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width - 3.0}] 0] -force_to_die_boundary

# west edge from the top: trap, reply, then scan below them, where the top's scan ports for these chains lie
# on the die's left edge; flood on the east edge
set scan_top 14.0
set_io_pin_constraint -pin_names [ports {trap_*}] -region left:$middle-$die_height
set_io_pin_constraint -pin_names [ports {reply_*}] -region left:$scan_top-$middle
set_io_pin_constraint -pin_names [ports {scan_in* scan_out*}] -region left:0-$scan_top

# flood pins on M6 alone, at every second track and centred on the east edge, so that their wires pass over
# the PRQ macros, which take the edge's lower 85 um on M4; on M4 as well, the pins below the macros' top drew
# their wires down the 3 um strip east of the macros
set m6_pitch 0.064
set flood [lsort -dictionary [ports {flood_*}]]
set flood_span [expr {2 * $m6_pitch * ([llength $flood] - 1)}]
set y [expr {round(($die_height - $flood_span) / 2 / $m6_pitch) * $m6_pitch}]
foreach name $flood {
  place_pin -pin_name $name -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + 2 * $m6_pitch}]
}

# hub ports, the install log's ports, reset and scan enable on the south edge, toward the hub and the log
set_io_pin_constraint -pin_names [ports {lkp_* cfg_* rsp_* log_* rst_n scan_en}] -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 3

source flow/save.tcl
