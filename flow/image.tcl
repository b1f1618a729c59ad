read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros only: the grid and the taps would cover them
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
  [file rootname $::env(STAGE_DEF)].png
