# Block supply pins at the west and east ends of every met5 strap, where the
# chip feeds the grid, so that the static drop is taken from those points

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set pin_length [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_length}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
      if {[$box xMax] == [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [expr {[$box xMax] - $pin_length}] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "supply pins: $net_name fed at $ends strap ends"
  if {$ends == 0} {
    error "no met5 strap of $net_name reaches the die edge"
  }
}
