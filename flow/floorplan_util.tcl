# Shared queries and geometry of the floorplan

# Scan twin of a flip-flop master, or "" for any other cell
proc scan_master_name {name} {
  if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+|edf[a-z]+)(_[0-9]+)$} $name -> prefix kind size]} {
    return "${prefix}s${kind}${size}"
  }
  return ""
}

proc is_scan_master {name} {
  return [regexp {^sky130_fd_sc_hd__s(df|edf)[a-z]+_[0-9]+$} $name]
}

proc is_sram {inst} {
  return [string equal [[$inst getMaster] getName] sky130_sram_1kbyte_1rw1r_32x256_8]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard-cell area with every flop counted as its scan twin, and macro area.
# Taps, fill and physical-only cells are left out.
proc netlist_areas {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    if {![$master isCore] || [string match *tap* [$master getName]] || [string match *fill* [$master getName]]} {
      continue
    }
    set twin [scan_master_name [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $macros]
}

# SRAM of one table of one tap
proc find_sram {tap table} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_sram $inst] && [string match "*u_tap${tap}?u_${table}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM for tap $tap, table $table"
}

# Floorplan plan in microns, from the core box alone. Each column holds the
# live, shadow and count tables of one tap from south to north.
proc floorplan_plan {} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set height [expr {[microns [$core yMax]] - $y0}]
  set site 0.46
  set row 2.72
  set macro_width 479.78
  set macro_height 397.5

  # West to east: west strip, tap 2, channel, tap 1, uplink channel, tap 0,
  # east strip. Each channel between columns takes CHANNEL_WIDTH_SHARE of the
  # width left by the strip and the columns, and the east strip the rest. The
  # uplink channel takes UPLINK_CHANNEL_EXTRA microns more from the east strip.
  # The west strip holds the west pins and little logic: at 550 um it stayed
  # mostly empty while the channels overflowed (runs 051, 058 and 059).
  set west_strip 250.0
  set spare [expr {$width - $west_strip - 3 * $macro_width}]
  set channel [expr {max(60.0, $::env(CHANNEL_WIDTH_SHARE) * $spare)}]
  set columns [dict create \
    2 [expr {$x0 + $west_strip}] \
    1 [expr {$x0 + $west_strip + $macro_width + $channel}] \
    0 [expr {$x0 + $west_strip + 2 * ($macro_width + $channel) + $::env(UPLINK_CHANNEL_EXTRA)}]]

  # South to north: tap engine band, live, channel, shadow, loop channel, count,
  # north band. STACK_SHARES splits the height left by the SRAMs between the
  # south band, the middle channel, the loop channel and the north band.
  set spare [expr {$height - 3 * $macro_height}]
  lassign $::env(STACK_SHARES) south_share middle_share loop_share
  set south_band [expr {$south_share * $spare}]
  set middle_channel [expr {max(60.0, $middle_share * $spare)}]
  set loop_channel [expr {max(60.0, $loop_share * $spare)}]
  set rows [dict create \
    live [expr {$y0 + $south_band}] \
    shadow [expr {$y0 + $south_band + $macro_height + $middle_channel}] \
    count [expr {$y0 + $south_band + 2 * $macro_height + $middle_channel + $loop_channel}]]

  # The live and shadow tables are mirrored, so that live port 1 faces the tap
  # engine and the port 0 edges of shadow and count face across the loop channel.
  set orients [dict create live MX shadow MX count R0]

  set plan {}
  dict for {tap x} $columns {
    foreach table {live shadow count} {
      set snapped_x [expr {$x0 + round(([dict get $columns $tap] - $x0) / $site) * $site}]
      set snapped_y [expr {$y0 + round(([dict get $rows $table] - $y0) / $row) * $row}]
      lappend plan [list $tap $table $snapped_x $snapped_y [dict get $orients $table]]
    }
  }
  return $plan
}

# Channel between two placed macros' columns, as {x_min x_max} in microns
proc column_gap {west_tap east_tap} {
  set west_edge [microns [[[find_sram $west_tap live] getBBox] xMax]]
  set east_edge [microns [[[find_sram $east_tap live] getBBox] xMin]]
  return [list $west_edge $east_edge]
}
