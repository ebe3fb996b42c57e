# Placement regions for the west strip's units and for each tap's logic beside its
# own SRAM column, used by global placement when PLACEMENT_REGIONS names them

source $::env(PROJECT_ROOT)/flow/floorplan_util.tcl

set block [ord::get_db_block]

# Group of a register, clock gate or macro from its hierarchical name, or ""
# for the output buffer, which stays free. The uplink's first stage belongs
# by its south pins and its second by its north pins.
proc group_of {name} {
  if {[string match u_uplink.stage_south_* $name]} {
    return uplink_south
  }
  if {[string match u_uplink.stage_north_* $name]} {
    return uplink_north
  }
  if {[regexp {^(?:g_tap\d\.)?u_tap(\d)\.} $name -> tap]} {
    return tap$tap
  }
  if {[regexp {^u_(aligner|estimator|regs|input|index|refq|core_rst_sync|obs_rst_sync|reg_rst_sync)\.} $name]} {
    return west
  }
  return ""
}

# Drivers and loads of every signal net
set driver_of [dict create]
set loads_of [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set driver_of $net [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      dict lappend loads_of $net [$iterm getInst]
    }
  }
}

# The netlist is flat, so a logic cell takes the group of the nearest register
# that it feeds, found breadth first backwards from every register. Wide nets
# (reset and select trees) are not followed.
set wide 25
set group [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [is_scan_master $master_name] || [string match *__df* $master_name] || [string match *clkp* $master_name]} {
    dict set group $inst [group_of [$inst getName]]
    lappend frontier $inst
  }
}
set seeds $frontier

while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set owner [dict get $group $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $driver_of $net] || [llength [dict get $loads_of $net]] > $wide} {
        continue
      }
      set source [dict get $driver_of $net]
      if {![dict exists $group $source]} {
        dict set group $source $owner
        lappend next $source
      }
    }
  }
  set frontier $next
}

# Logic that a tap alone feeds and the west strip reads, such as the read
# multiplexers of its tables, stays with the tap, so that only its results
# travel west. Select lines are wide nets and do not count.
set registers [dict create]
foreach inst $seeds {
  dict set registers $inst 1
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst owner} $group {
    if {$owner ne "west" || [dict exists $registers $inst]} {
      continue
    }
    set sources {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $driver_of $net]
          || [llength [dict get $loads_of $net]] > $wide} {
        continue
      }
      set source [dict get $driver_of $net]
      lappend sources [expr {[dict exists $group $source] ? [dict get $group $source] : ""}]
    }
    set sources [lsort -unique $sources]
    if {[llength $sources] == 1 && [string match tap* [lindex $sources 0]]} {
      dict set group $inst [lindex $sources 0]
      set changed 1
    }
  }
}

# A driver of a wide net joins the group that holds most of its loads, from
# the leaves of a tree towards its root.
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {net source} $driver_of {
    if {[dict exists $group $source] || ![dict exists $loads_of $net]} {
      continue
    }
    set votes [dict create]
    foreach load [dict get $loads_of $net] {
      if {[dict exists $group $load]} {
        dict incr votes [dict get $group $load]
      }
    }
    set best ""
    set most 0
    dict for {name count} $votes {
      if {$count > $most} {
        set best $name
        set most $count
      }
    }
    if {$most > 0} {
      dict set group $source $best
    }
  }
}

# Boxes from the SRAM columns and the core, in microns
proc bbox_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
lassign [bbox_um [find_sram 2 live]] tap2_x0 - tap2_x1 -
lassign [bbox_um [find_sram 1 live]] tap1_x0 - tap1_x1 -
lassign [bbox_um [find_sram 0 live]] tap0_x0 - tap0_x1 -

# Each tap's logic sits in the channel west of its own column, and the
# channels over the columns are left to the wires that cross them and to the
# SRAM pins. A block of logic placed over a column spreads across it, and its
# own wires then take most of the tracks of the channel. Tap 2 takes the east
# part of the west strip. The placer keeps cells without a group out of every
# region, so free strips are left for them: one along the west edge for the
# port buffers, one down the middle of the tap 1 to tap 0 channel for the
# uplink, and the east strip for the output buffer. Rows stop 10.12 um beside
# an SRAM, and each region keeps 4 um more.
set pin_strip 20.0
set uplink_strip 30.0
set tap2_width 200.0
set side 14.0
set middle_10 [expr {($tap1_x1 + $tap0_x0) / 2}]

set boxes [dict create \
  west [list [list [expr {$core_x0 + $pin_strip}] $core_y0 [expr {$tap2_x0 - $tap2_width}] $core_y1]] \
  tap2 [list [list [expr {$tap2_x0 - $tap2_width}] $core_y0 [expr {$tap2_x0 - $side}] $core_y1]] \
  tap1 [list [list [expr {$tap2_x1 + $side}] $core_y0 [expr {$tap1_x0 - $side}] $core_y1]] \
  tap0 [list \
    [list [expr {$tap1_x1 + $side}] $core_y0 [expr {$middle_10 - $uplink_strip / 2}] $core_y1] \
    [list [expr {$middle_10 + $uplink_strip / 2}] $core_y0 [expr {$tap0_x0 - $side}] $core_y1]]]

# The uplink's register stages sit in bands along the south and north core
# edges, across the pins' stretch of the tap 1 to tap 0 channel (the same
# stretch as flow/pins.tcl gives the pins), so that each bit's wire runs from
# its south pin to its first stage, across the die to its second stage and
# on to its north pin.
set uplink_band 30.0
set pin_margin 20.0
lassign [column_gap 1 0] channel_west channel_east
dict set boxes uplink_south [list [list [expr {$channel_west + $pin_margin}] $core_y0 [expr {$channel_east - $pin_margin}] [expr {$core_y0 + $uplink_band}]]]
dict set boxes uplink_north [list [list [expr {$channel_west + $pin_margin}] [expr {$core_y1 - $uplink_band}] [expr {$channel_east - $pin_margin}] $core_y1]]

# Regions and groups. They serve global placement only and are taken away
# before repair and legalization (flow/release_regions.tcl), so that the
# buffers of the tree and of repair can go anywhere.
set members [dict create]
dict for {inst owner} $group {
  if {$owner ne "" && ![[$inst getMaster] isBlock]} {
    dict lappend members $owner $inst
  }
}

# PLACEMENT_REGIONS names the groups that get a region
dict for {name box} $boxes {
  if {$name ni $::env(PLACEMENT_REGIONS)} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  foreach part $box {
    lassign $part x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set cell_group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $cell_group addInst $inst
  }
  puts [format "region %-5s %6d cells in %s" $name [llength [dict get $members $name]] $box]
}

# Nets between groups, the demand that crosses the SRAM columns
set between [dict create]
dict for {net source} $driver_of {
  if {![dict exists $group $source] || [dict get $group $source] eq "" || ![dict exists $loads_of $net]} {
    continue
  }
  set from [dict get $group $source]
  set targets {}
  foreach load [dict get $loads_of $net] {
    if {[dict exists $group $load] && [dict get $group $load] ni [list "" $from $targets]} {
      lappend targets [dict get $group $load]
    }
  }
  foreach target $targets {
    dict incr between "$from -> $target"
  }
}
dict for {pair count} $between {
  puts [format "nets %-14s %5d" $pair $count]
}
