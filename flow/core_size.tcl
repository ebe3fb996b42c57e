# Core sized from the netlist's area with scan flops, at the target utilization

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

lassign [netlist_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_area / $core_width}]

# Whole sites and rows, and a margin that holds the supply straps' feed ends
set site 0.46
set row 2.72
set core_width [expr {round($core_width / $site) * $site}]
set core_height [expr {round($core_height / $row) * $row}]
set margin_x [expr {22 * $site}]
set margin_y [expr {4 * $row}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" \
  [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core size: cells with scan %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height]
