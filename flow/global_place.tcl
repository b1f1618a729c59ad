source flow/open.tcl

# congestion may swell cells by half at most: with the default, the slice's cells were spread over all its
# channels now and then, which doubled the wire length and cost 100 ps
global_placement -timing_driven -routability_max_inflation_ratio 1.5 -density $::env(PLACE_DENSITY)
report_design_area

source flow/save.tcl
