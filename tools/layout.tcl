# Layout hooks: the commands and options of the layout steps that are the layout tool's own, not OpenROAD's.
# flow/open.tcl sources this file (LAYOUT_HOOKS in flow.mk) in every layout session; the flow's scripts call
# these procedures only. A flow on plain OpenROAD would define them with its own commands.

# Hold repair that pads no end that meets the margin: the tool's hold repair otherwise also pads ends that
# meet hold narrowly (its RSZ-9495), which at the slice came to about 5,300 of 9,600 hold buffers.
proc hook_repair_hold {args} {
  repair_timing -hold {*}$args -hold_missed_only
}

# Setup and hold repair on the extracted wires of a routed layout, with routing and extraction after each
# round, and rounds that lose taken back
proc hook_repair_routed {setup_margin hold_margin route_args} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -route_args $route_args
}

# a try on the database that can be taken back, wires and all
proc hook_trial_begin {} {
  begin_trial
}
proc hook_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
