# ECO on a copy of the base database: apply the patch, legalize the new cells,
# route the touched nets and write the database for the finishing steps

source $::env(SCRIPTS_DIR)/load.tcl
# The start's own constraints, written after its clock tree, so the port budgets
# count from the built tree as in the base flow's reports
load_design eco_start.odb eco_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set detailed [expr {$::env(ECO_ROUTE) eq "detailed"}]
set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/eco_summary.txt w]

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc timing_lines {label} {
  foreach corner {slow fast} {
    puts $::summary [format "%-7s %-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  flush $::summary
}

# Timing before, from the start's own parasitics. Extraction drops the router's
# patches from the database, so this session extracts only after it has written
# its result.
if {$detailed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start_$corner.spef
  }
} else {
  estimate_parasitics -global_routing
}
timing_lines before

# Patch commands
set touched [dict create]
set added {}
set removed {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# New names are escaped as the database holds the base's, or the parasitics of
# a new register's pins match no instance.
proc eco_cell {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [expr {round($x * [$::block getDbUnitsPerMicron])}] [expr {round($y * [$::block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# A new flop joins the chain just ahead of its neighbour
proc eco_scan {name neighbour} {
  set flop [find_inst $name]
  set next [find_inst $neighbour]
  set next_scan [$next findITerm SCD]
  set chain [$next_scan getNet]
  $next_scan disconnect
  [$flop findITerm SCD] connect $chain
  $next_scan connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  touch $chain
  touch [[$flop findITerm Q] getNet]
  touch [[$next findITerm SCE] getNet]
}

# A new flop starts on its first leaf and takes the nearest one once it is legal
set clock_leaves {}

proc eco_clock {name pin leaves} {
  eco_connect $name $pin [lindex $leaves 0]
  lappend ::clock_leaves [list $name $pin $leaves]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::removed $name
  odb::dbInst_destroy $inst
}

global_route -start_incremental
source $::env(ECO_PATCH)

# Nets that lost every pin
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr nets_removed
  }
}
global_connect

# Fill leaves for the ECO and comes back at the end. A new filler with the
# master and place of an old one takes its name, so only the fill around the
# new cells and diodes changes.
set fill_masters $::env(FILL_CELLS)
set fill_names [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    dict set fill_names "[[$inst getMaster] getName] [$inst getLocation]" [$inst getName]
  }
}
remove_fillers

# Unchanged cells stay LOCKED until the end, so legalization and antenna repair
# move only the new cells and diodes.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set locked {}
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Clock leaves before legalization. Many leaves are driven by a buf_1 or buf_2
# sized for a few flops close by, and one more branch broke the clock slew limit
# there, so a new flop takes a leaf driven by a buf_4 or stronger whose slew at
# the slow corner is at most leaf_slew_limit, with at most two new flops on a
# leaf. Of those leaves it takes the one whose sinks are centred nearest to it,
# and it is put on the sink closest to that centre before legalization. Its
# clock branch then stays short, and its data nets take the added length.
set leaf_slew_limit 0.18

proc leaf_drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> drive]} {
      return $drive
    }
  }
  return 0
}

proc leaf_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc leaf_sinks {net flop} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop} {
      continue
    }
    lappend sinks [[$iterm getInst] getLocation]
  }
  return $sinks
}

proc nearest_sink {net flop x y} {
  set best_distance inf
  set best_point {}
  foreach point [leaf_sinks $net $flop] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_point $point
    }
  }
  return [list $best_distance $best_point]
}

# Reset branches. The patch puts a new flop's reset on a branch of the reset
# buffer tree, which can end far from the place that its clock leaf gives
# it, and the repair then rebuilt that whole branch (about 60 buffers in run
# 069). A moved flop takes the branch of the nearest flop with the same
# reset, found through buffers only, so the polarity stays.
set buffer_pattern {__(buf|clkbuf)_[0-9]+$}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc reset_branch {flop point} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return
  }
  set root [reset_root [$reset getNet]]
  lassign $point x y
  set best_net ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance >= $best_distance || [lsearch -exact $::added $inst] >= 0} {
      continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    if {[reset_root [$pin getNet]] eq $root} {
      set best_distance $distance
      set best_net [[$pin getNet] getName]
    }
  }
  if {$best_net ne "" && $best_net ne [[$reset getNet] getName]} {
    eco_connect [$flop getName] RESET_B $best_net
    puts "eco: [$flop getName] reset on $best_net, from the flop [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
}

set leaf_fit [dict create]
set leaf_use [dict create]
foreach item $clock_leaves {
  lassign $item name pin leaves
  set flop [find_inst $name]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance inf
  set best_point {}
  foreach leaf $leaves {
    if {[dict exists $leaf_use $leaf] && [dict get $leaf_use $leaf] >= 2} {
      continue
    }
    set net [find_net $leaf]
    if {![dict exists $leaf_fit $leaf]} {
      dict set leaf_fit $leaf [expr {[leaf_drive $net] >= 4 && [leaf_slew $net] <= $leaf_slew_limit}]
    }
    set sinks [leaf_sinks $net $flop]
    if {![dict get $leaf_fit $leaf] || [llength $sinks] == 0} {
      continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_point [lindex [nearest_sink $net $flop $centre_x $centre_y] 1]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf with a buf_4 or stronger and slew in hand for $name"
  }
  eco_connect $name $pin $best
  dict incr leaf_use $best
  $flop setLocation {*}$best_point
  puts "eco: $name on $best (drive [leaf_drive [find_net $best]]), its sinks centred [format %.1f [expr {$best_distance / 1000.0}]] um away"
  reset_branch $flop $best_point
}

# The patched netlist, before legalization and repair: the netlist that this
# layout is made from, which the sign-off of the ECO revision takes as its
# synthesized netlist. The later steps only place, size, buffer and route.
write_verilog $::env(RESULTS_DIR)/eco_patched.v

# Legalize the new cells. The tie cells' padding holds for locked and new cells
# alike, and the check reads it too, so no new cell ends beside a tie cell.
source $::env(PROJECT_ROOT)/flow/placement_padding.tcl
detailed_placement -report_file_name $report_dir/eco_unplaced.rpt
check_placement -verbose

foreach item $clock_leaves {
  lassign $item name pin leaves
  set flop [find_inst $name]
  set leaf [[[$flop findITerm $pin] getNet] getName]
  lassign [$flop getLocation] x y
  lassign [nearest_sink [find_net $leaf] $flop $x $y] distance
  puts "eco: $name legal [format %.1f [expr {$distance / 1000.0}]] um from the nearest pin of $leaf"
}

# Repair of the patch's own nets. A new cell that the legalizer put far from
# its inputs loads a base driver with a long branch, so the repair sizes the
# new cells and buffers the nets that the patch touched. Every base cell, every
# other net and every clock net is dont_touch meanwhile.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
set added_names [lmap inst $added {$inst getName}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
# Timing repair only sizes here. With the new flops among their leaves' sinks,
# its buffering for margin on paths that had met added about 70 cells and took
# the ECO past the limit of 300 instances added or moved.
repair_timing -setup -setup_margin 0.3 -skip_buffering
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}
set repair_added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend added $inst
    dict set new_cells [$inst getName] 1
    incr repair_added
  }
}
detailed_placement -report_file_name $report_dir/eco_unplaced.rpt
check_placement -verbose
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Reroute what was touched
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

if {$detailed} {
  set route_args [list -output_drc $report_dir/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/eco_antennas.log
}

# Fill closes the gaps, under the old names where master and place agree
filler_placement -prefix ECO_FILLER_ $fill_masters
set fill_added 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]]} {
    continue
  }
  set key "[[$inst getMaster] getName] [$inst getLocation]"
  if {[dict exists $fill_names $key]} {
    $inst rename [dict get $fill_names $key]
    dict unset fill_names $key
  } else {
    incr fill_added
  }
}
set fill_removed [dict size $fill_names]
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set stage [expr {$detailed ? "5_route" : "5_1_grt"}]
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
orfs_write_sdc $::env(RESULTS_DIR)/$stage.sdc
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v

# Timing after, with the kit's extraction rules, and the worst paths through the new cells
if {$detailed} {
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/eco_${corner}.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${corner}.spef
  }
} else {
  estimate_parasitics -global_routing
}
timing_lines after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
set new_names [lmap inst $added {$inst getName}]
report_checks -path_delay max -through [get_cells $new_names] -group_path_count 5 -format end > $report_dir/eco_new_paths.rpt
report_checks -path_delay min -through [get_cells $new_names] -group_path_count 5 -format end >> $report_dir/eco_new_paths.rpt
report_checks -path_delay max -through [get_cells $new_names] -digits 3 >> $report_dir/eco_new_paths.rpt
foreach {delay check} {max setup min hold} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -through [get_cells $new_names] -path_delay $delay -corner $corner] 0]
    puts $summary [format "through new cells %-5s %-5s slack %8.3f" $corner $check [get_property $path slack]]
  }
}

puts $summary "cells added [llength $added], $repair_added of them by the repair"
puts $summary "cells removed [llength $removed]"
puts $summary "nets removed $nets_removed"
puts $summary "fill cells removed $fill_removed"
puts $summary "fill cells added $fill_added"
puts $summary "nets rerouted $rerouted"
close $summary
