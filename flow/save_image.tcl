# Picture of a layout from its DEF: openroad -exit flow/save_image.tcl, with
# IMAGE_DEF, IMAGE_PNG and IMAGE_LEFS in the environment (QT_QPA_PLATFORM=offscreen)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply wiring, which would cover them
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_PNG)
