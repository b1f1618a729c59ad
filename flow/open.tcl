# libraries, the design as the last stage left it, constraints and wire values
if {[string match *.v $::env(STAGE_IN)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

# slow corner unless a session names another; sessions that repair hold name the slow and fast corners together
set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners $corner
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}
set corner_files [dict create ss $::env(SS_LIBS) ff $::env(FF_LIBS) tt $::env(TT_LIBS)]
if {[llength $corners] == 1} {
  set block_libs [string map [list _ss.lib _$corner.lib] $::env(BLOCK_LIBS)]
  foreach lib [concat [dict get $corner_files $corner] $::env(MACRO_LIBS) $block_libs] {
    read_liberty $lib
  }
} else {
  define_corners {*}$corners
  foreach name $corners {
    set block_libs [string map [list _ss.lib _$name.lib] $::env(BLOCK_LIBS)]
    foreach lib [concat [dict get $corner_files $name] $::env(MACRO_LIBS) $block_libs] {
      read_liberty -corner $name $lib
    }
  }
}

if {[string match *.v $::env(STAGE_IN)]} {
  read_verilog $::env(STAGE_IN)
  link_design $::env(LEVEL)
} else {
  read_db $::env(STAGE_IN)
}

# Sign-off's parasitics, where the stage has them, are read before the constraints, because the port budgets'
# reference register is picked from the clock arrivals as the SDC is read. Picked on the unextracted top, it was
# a crossbar register 30 ps later at FF than sign-off's, and the hold ECO read the learn port's inputs 20 ps
# better than sign-off did.
if {[info exists session_spef]} {
  if {[llength $corners] == 1} {
    read_spef $session_spef
  } else {
    foreach name $corners {
      read_spef -corner $name $session_spef
    }
  }
}

# once the tree is built, port budgets count from its mean arrival at the registers
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "built"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# after a session's own extraction the constraints are read again, so that the port budgets' reference
# register is picked on its wires
proc constraints_on_wires {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's wire values end at M7, and the top's grid on M8 and M9 needs their resistance for drop
# analysis: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(LAYOUT_DONT_USE)

# the layout tool's own commands, behind procedures of the flow
source $::env(LAYOUT_HOOKS)

# Hold repair may use the kit's delay cells (HOLD_CELLS: HB1xp67 to HB4xp67 at RVT), which the platform's list
# bars with the other weak cells: at FF they give about 1.7 times a BUFx2's delay for its area.
proc with_hold_cells {script} {
  set cells [get_lib_cells [lmap name $::env(HOLD_CELLS) {string cat */ $name}]]
  unset_dont_use $cells
  uplevel 1 $script
  set_dont_use $cells
}
proc repair_hold {args} {
  with_hold_cells [list hook_repair_hold {*}$args]
}

# routing layers of the level, once the floorplan has made the tracks
if {![string match *.v $::env(STAGE_IN)]} {
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
}

set level_dir $::env(LEVEL_DIR)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
