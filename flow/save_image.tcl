# Picture of a layout from its DEF: openroad -exit flow/save_image.tcl, with
# IMAGE_DEF, IMAGE_PNG and IMAGE_LEFS in the environment (QT_QPA_PLATFORM=offscreen).
# IMAGE_HEATMAP names an OpenROAD heat map to draw over the cells, such as
# "Estimated Congestion (RUDY)" or "Placement Density", and IMAGE_WIDTH the width
# in pixels (1600 unless given).

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros without the supply wiring, which would cover them
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]
if {[info exists ::env(IMAGE_HEATMAP)] && $::env(IMAGE_HEATMAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(IMAGE_HEATMAP)" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(IMAGE_PNG)
