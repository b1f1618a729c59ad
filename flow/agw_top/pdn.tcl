source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own rows: rails on M1 and M2, carried up by M5 straps between the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the mesh over everything, M6 to M9; the M6 straps stand clear of the slices' clock pins, which the H-tree
# reaches from M6 by a via onto the pin
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal, so their straps stand twice as dense as M7's pairs: at 21.6 um, the current
# of the request partition ran 10 um along M8 to the M7 straps (3.2% static drop in the sign-off run of
# commit d84eca2)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
# vias spaced apart from each other, as the deck's V6 and V8 spacing rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each partition is joined from the layer above its supply pins: the slices' M5 from M6, the request
# partition's M6 from M7
define_pdn_grid -name slices -macro -cells agw_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}
define_pdn_grid -name req -macro -cells agw_req -voltage_domains CORE
# Over the request partition, the macro grid draws M7 straps of its own at half the core grid's pitch; pdngen
# takes the core grid's M7 out over the instance and its halo. Each of the partition's M6 supply pins takes the
# current of its whole width, and at a pitch of 10.8 um that current ran up to 5 um along the pin to the
# nearest M7 strap (2.10% static drop in the sign-off run of commit fc563fd, against 1.7%).
set req_inst [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "agw_req" ? $inst : [continue]}
}] 0]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set req_x0 [expr {[[$req_inst getBBox] xMin] / double($dbu)}]
set req_m7_offset [expr {fmod($core_x0 + 2.0 - $req_x0 + 5.4 * 100, 5.4)}]
add_pdn_stripe -grid req -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $req_m7_offset -starts_with POWER
# M8 too stands at half the pitch over the partition. Its 94 mA reaches M9 over M8 alone, and near the worst
# node of the sign-off run of commit f4fbbab (VSS 13.64%, at the partition's centre) the largest currents ran
# along M8, 3.3 mA a strap. The drop analysed on the placed top with that run's instance powers fell from 13.6%
# to 12.1% on VSS and from 12.9% to 12.3% on VDD, the worst node then on slice 3.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set req_y0 [expr {[[$req_inst getBBox] yMin] / double($dbu)}]
set req_m8_offset [expr {fmod($core_y0 + 4.0 - $req_y0 + 5.4 * 100, 5.4)}]
add_pdn_stripe -grid req -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset $req_m8_offset -starts_with POWER
add_pdn_connect -grid req -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid req -layers {M7 M8}
add_pdn_connect -grid req -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Supply pins at the bump sites only: a flip-chip area array with VDD and VSS in a checkerboard, its first
# site half a pitch in from the die's lower left corner. Each site is drawn as pins on the M9 straps of its
# net under the pad, so that drop analysis feeds the grid where the bumps land and not along every strap.
set bump_pitch 130.0
set bump_pad 16.0

# bump sites whose whole pad lies over the die, none in the notch
set die_points [lmap point [[$block getDieAreaPolygon] getPoints] {
  lmap value $point {expr {$value / double($dbu)}}
}]
proc inside_die {x y} {
  global die_points
  set inside 0
  foreach first [lrange $die_points 0 end-1] second [lrange $die_points 1 end] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set die_box [$block getDieArea]
set die_x0 [expr {[$die_box xMin] / double($dbu)}]
set die_y0 [expr {[$die_box yMin] / double($dbu)}]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]
set half [expr {$bump_pad / 2}]
set sites {}
for {set column 0} {$die_x0 + ($column + 0.5) * $bump_pitch < $die_x1} {incr column} {
  for {set row 0} {$die_y0 + ($row + 0.5) * $bump_pitch < $die_y1} {incr row} {
    set x [expr {$die_x0 + ($column + 0.5) * $bump_pitch}]
    set y [expr {$die_y0 + ($row + 0.5) * $bump_pitch}]
    set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    lassign $pad x0 y0 x1 y1
    if {[inside_die $x0 $y0] && [inside_die $x1 $y0] && [inside_die $x0 $y1] && [inside_die $x1 $y1]} {
      lappend sites [list [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $pad]
    }
  }
}

# pin shapes where the pad covers a strap of its net
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set site_count 0
  set shape_count 0
  foreach site $sites {
    lassign $site site_net pad
    if {$site_net ne $name} {
      continue
    }
    lassign [lmap value $pad {expr {round($value * $dbu)}}] px0 py0 px1 py1
    set shapes 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set x0 [expr {max($sx0, $px0)}]
      set y0 [expr {max($sy0, $py0)}]
      set x1 [expr {min($sx1, $px1)}]
      set y1 [expr {min($sy1, $py1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        incr shapes
      }
    }
    if {$shapes == 0} {
      error "bumps: no M9 strap of $name under the pad at [lmap value $pad {format %.1f $value}] um"
    }
    incr site_count
    incr shape_count $shapes
  }
  puts "bumps: $name at $site_count sites, $shape_count pin shapes on M9"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

source flow/save.tcl
