# libraries, the design as the last stage left it, constraints and wire values
if {[string match *.v $::env(STAGE_IN)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

# slow corner unless a session names another
set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_libs [dict get [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS) tt $::env(TT_LIBS)] $corner]
foreach lib [concat $corner_libs $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

if {[string match *.v $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(LEVEL)
} else {
  read_db $::env(STAGE_IN)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's wire values end at M7, and the top's grid on M8 and M9 needs their resistance for drop
# analysis: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(LAYOUT_DONT_USE)

# routing layers of the level, once the floorplan has made the tracks
if {![string match *.v $::env(STAGE_IN)]} {
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}

set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
