# Parasitics of a routed layout, extracted as for sign-off: OpenROAD's extractor with the kit's rules file,
# and the cut resistances of the platform's wire values (setRC.tcl, in ohms). The layout sessions' own
# extraction reads the slice's setup some 25 ps better than these parasitics do; with them, a layout
# session timed the slice within 0.2 ps of sign-off.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
