# Starting utilization: standard cells of the netlist with scan flops, plus
# macros, over the core. Taps, fill and physical-only cells are not counted.

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

lassign [netlist_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set report [open $::env(REPORTS_DIR)/utilization.rpt w]
foreach {label value} [list \
    "standard cells with scan (um2)" [format %.0f $cell_area] \
    "macros (um2)" [format %.0f $macro_area] \
    "core (um2)" [format %.0f $core_area] \
    "core width (um)" [format %.2f [microns [$core dx]]] \
    "core height (um)" [format %.2f [microns [$core dy]]] \
    "utilization (%)" [format %.2f $utilization]] {
  puts $report [format "%-32s %s" $label $value]
  puts [format "utilization report: %-32s %s" $label $value]
}
close $report
