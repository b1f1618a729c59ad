source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own rows: rails on M1 and M2, carried up by M5 straps between the partitions; the M9 straps
# are the supply pins, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9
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
add_pdn_connect -grid req -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid req -layers {M7 M8}

define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

source flow/save.tcl
