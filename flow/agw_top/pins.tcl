source flow/open.tcl

# partitions and the scan ports that reach each of them
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {agw_req agw_slice}} {
    dict set partitions [$inst getName] $inst
  }
  if {$master eq "agw_req"} {
    set req $inst
  }
}
set scan_ports [dict create]
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} {
    continue
  }
  set owner top
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[dict exists $partitions [[$pin getInst] getName]]} {
        set owner [[$pin getInst] getName]
      }
    }
  }
  dict lappend scan_ports $owner [$term getName]
}

set req_height [expr {[[$req getMaster] getHeight] / double($dbu)}]
source flow/outline.tcl
set req_box [$req getBBox]
set req_bottom [expr {[$req_box yMin] / double($dbu)}]
set req_top [expr {[$req_box yMax] / double($dbu)}]
set req_middle [expr {($req_bottom + $req_top) / 2}]

proc ports {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

# clock in the middle of the bottom edge, where the trunk of the tree starts
place_pin -pin_name clk -layer M7 -location [list [expr {$top_width / 2}] 0] -force_to_die_boundary

# learn port on the bottom edge, centred on the channel between slices 0 and 1, at every second M7 track
set m7_pitch 0.064
set learn [lsort -dictionary [ports {learn_*}]]
set learn_centre [expr {$strip + $slice_width + $channel / 2}]
set x [expr {$learn_centre - [llength $learn] * $m7_pitch}]
foreach name $learn {
  place_pin -pin_name $name -layer M7 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 2 * $m7_pitch}]
}

# flood stream on the notch's vertical edge, beside the request partition's own flood pins
set m6_pitch 0.064
set flood [lsort -dictionary [ports {flood_*}]]
set step [expr {floor(($req_top - $req_bottom - 4.0) / [llength $flood] / $m6_pitch) * $m6_pitch}]
set y [expr {$req_bottom + 2.0}]
foreach name $flood {
  place_pin -pin_name $name -layer M6 -location [list $upright_width $y]
  set y [expr {$y + $step}]
}

# trap above reply on the left edge beside the request partition
set_io_pin_constraint -pin_names [ports {trap_*}] -region left:$req_middle-$req_top
# 579 reply pins at every second track need about 74 um, more than half the partition's height, so the
# reply region runs 30 um below the partition
set reply_bottom [expr {$req_bottom - 30.0}]
set_io_pin_constraint -pin_names [ports {reply_*}] -region left:$reply_bottom-$req_middle

# scan ports next to what they reach, since scan outputs keep the port budget in func mode: the request
# partition's on the left edge below the reply pins, each slice's on the bottom edge right under its own pin;
# the pairs of the top's own chains start spread along the bottom edge, and the stitching moves each below
# its chain
set_io_pin_constraint -pin_names [dict get $scan_ports [$req getName]] -region left:[expr {$strip + 10.0}]-[expr {$reply_bottom - 2.0}]
set own [lsort -dictionary [lsearch -all -inline [dict get $scan_ports top] scan_in*]]
set spacing [expr {($top_width - 2 * $strip - 40.0) / [llength $own]}]
set x [expr {$strip + 20.0 + $spacing / 2}]
foreach name $own {
  if {abs($x - $learn_centre) < 25.0} {
    set x [expr {$learn_centre + 25.0}]
  }
  place_pin -pin_name $name -layer M7 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name [string map {scan_in scan_out} $name] -layer M7 -location [list [expr {$x + 4 * $m7_pitch}] 0] \
    -force_to_die_boundary
  set x [expr {$x + $spacing}]
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {![regexp {^scan_(in|out)} [$term getName]] || $net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "agw_slice"} {
      set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$term getName] -layer M5 -location [list $x 0] -pin_size {0.024 0.48} -force_to_die_boundary
    }
  }
}

# reset and scan enable on the bottom, near the clock
set_io_pin_constraint -pin_names [ports {rst_n scan_en}] -region bottom:[expr {$top_width / 2 - 20.0}]-[expr {$top_width / 2 + 20.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 3

source flow/save.tcl
