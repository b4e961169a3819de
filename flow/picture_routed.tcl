# Pictures of the routed block, drawn from its final DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $results_dir/final.def

# Cells, macros and signal wiring
# Fillers, the supply grid and the layers above M5 (the clock trunks, the reserved M7 stripes
# and the mesh) are left out, so that the cells and the lower routes show.
save_image -width 1600 \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $results_dir/routed.png
save_image -width 800 \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $results_dir/routed_small.png
