source flow/config.tcl
source flow/lib.tcl

read_physical
read_def $build/final/$top.def

# macros, rows and the m7 stripes; wires would hide the floorplan at this size
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $build/final/layout.png
