# Soft placement blockages over the mouths of the channels between SRAMs, so
# that global placement leaves room for the wires that enter them

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

set block [ord::get_db_block]
set mouth [dbu 20.0]
foreach tap {2 1 0} {
  set live [[find_sram $tap live] getBBox]
  set shadow [[find_sram $tap shadow] getBBox]
  set count [[find_sram $tap count] getBBox]
  foreach {lower upper} [list $live $shadow $shadow $count] {
    foreach x [list [expr {[$lower xMin] - $mouth}] [$lower xMax]] {
      set blockage [odb::dbBlockage_create $block $x [$lower yMax] [expr {$x + $mouth}] [$upper yMin]]
      $blockage setSoft
    }
  }
}

# Over each column the middle and loop channels carry the wires that cross the
# column, so the placer may fill them only to CHANNEL_MAX_DENSITY percent.
if {$::env(CHANNEL_MAX_DENSITY) > 0} {
  foreach tap {2 1 0} {
    set live [[find_sram $tap live] getBBox]
    set shadow [[find_sram $tap shadow] getBBox]
    set count [[find_sram $tap count] getBBox]
    foreach {lower upper} [list $live $shadow $shadow $count] {
      set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
      $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
    }
  }
}
