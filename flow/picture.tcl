source flow/config.tcl
source flow/lib.tcl

read_physical
read_def $build/final/$top.def

# the supply mesh would hide the cells and signal wires
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $build/final/layout.png
