foreach lef $::env(LEF_FILES) { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(LEVEL_DIR)/detail.def

# cells, macros and pins; the supply grid and wires are left out
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} -display_option {Misc/Instances/names false} \
  $::env(PICTURE)
