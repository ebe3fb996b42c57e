# The nine SRAMs in three tap columns, placed from the floorplan plan

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

foreach entry [floorplan_plan] {
  lassign $entry tap table x y orient
  set inst [find_sram $tap $table]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "macro %-28s %9.2f %9.2f %s" [$inst getName] $x $y $orient]
}
