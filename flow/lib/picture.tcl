source flow/lib/openroad.tcl

load_stage $::env(STAGE) SS

# The M1 and M2 rails and the supply straps would hide the cells and wires, so they are left out of the picture.
save_image -width 380 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} $::env(PICTURE)
