# Pictures of the placed block, drawn from its DEF
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $results_dir/6_place.def

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# Cells and macros
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option {{Misc/Instances/Names} false} \
  $results_dir/placed.png

# A small copy for the documents
# The detailed view draws cells that are narrower than a pixel.
save_image -width 800 \
  -display_option {Layers/* false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Detailed view} true} \
  $results_dir/placed_small.png

# Pins and the M7 reservation
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/* false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Misc/Instances/Names} false} \
  $results_dir/floorplan.png

# Wire density estimate
save_image -width $width \
  -display_option {Layers/* false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $results_dir/placed_rudy.png
