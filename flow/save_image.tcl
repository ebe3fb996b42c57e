# Picture of a layout from its DEF: openroad -exit flow/save_image.tcl, with
# IMAGE_DEF, IMAGE_PNG and IMAGE_LEFS in the environment (QT_QPA_PLATFORM=offscreen)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/met5" visible false
save_image -resolution 2.0 $::env(IMAGE_PNG)
