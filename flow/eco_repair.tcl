# Repair of the routed database: slews, loads and timing on parasitics that
# flow/extract_spef.tcl extracted from the routed metal, then routing of the
# nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC)

set block [ord::get_db_block]

# Parasitics of the routed metal, extracted by flow/extract_spef.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell_$corner.spef
}

# Cells and their places before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# In the late change, port nets and the cells on them stay as the base layout
# has them, so both revisions keep the same pins, antenna figures and port
# timing. The repair otherwise pads hold on ports that already meet it.
if {[info exists ::env(HOLD_PORT_NETS)] && $::env(HOLD_PORT_NETS)} {
  set port_cells 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      incr port_cells
    }
  }
  puts "eco: $port_cells cells on port nets held"
}

# Nets whose loads miss the slew limit on their routed wires. Such a net has
# been routed round a crowded channel, far longer than its pins are apart,
# and would be routed round it again, so a repeater is put at the far corner
# of its wires, where the detour turns, and splits it in two.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
puts $slew_report
set detours {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)/([^/\s]+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> load pin]} {
    set net [[[$block findInst $load] findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      lappend detours $net
    }
  }
}

set repeater 0
foreach net [lsort -unique $detours] {
  set wire [[$net getWire] getBBox]
  set length [microns [[$net getWire] getLength]]
  set best ""
  set farthest -1
  foreach x [list [$wire xMin] [$wire xMax]] {
    foreach y [list [$wire yMin] [$wire yMax]] {
      set nearest inf
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set best [list [microns $x] [microns $y]]
      }
    }
  }
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 -location $best \
    -buffer_name eco_repeater_$repeater -net_name eco_repeater_net_$repeater
  puts "eco: repeater $repeater on net [$net getName] at $best, $length um of wire"
  incr repeater
}

# The repair keeps 5% of each slew and capacitance limit in hand, because
# this extraction takes its via resistances from the technology LEF rather
# than from the kit's measurements.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup_margin 0 -hold_margin 0

# Only new and resized cells move in legalization
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed cells added, resized or moved"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
