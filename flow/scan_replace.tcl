# Every flop becomes its scan twin, with the scan enable on scan_en and the
# scan data left open until the chains are stitched after global placement

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set twin [scan_master_name [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set master [$db findMaster $twin]

  # The scan flop takes the flop's name and nets. Constraints name clocks and
  # ports only, so none is lost with the old instance.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}
puts "scan replace: $replaced flops"
