# Clock insertion delay and skew at the port registers of a routed layout, at
# one corner, in functional mode. One corner is loaded per session, so each
# corner's arrivals come from its own libraries and parasitics.
#
# Environment: CLOCK_ODB (routed database), CLOCK_CELL_LIB and CLOCK_SRAM_LIB
# (Liberty of the corner), CLOCK_SPEF (parasitics of the corner), CLOCK_SDC
# (the block's SDC), CLOCK_CORNER (a label), CLOCK_REPORT (summary file) and
# CLOCK_DETAILS (one line per port register).
#
# A port register is a register that an input port reaches, or that reaches
# an output port, through logic alone. Its insertion delay is the arrival of
# the clock's rising edge at its clock pin, counted from the clock port, late
# (with the 5% derate of the SDC) and early. The spread of a group is the
# largest late insertion less the smallest late insertion in the group. The
# offset is the group's mean late insertion less the mean over every register
# of its clock, against which the port budgets are counted.
#
# The script fails (exit 1) when a data port reaches no register, when a
# group's registers are on more than one clock or on none, when a port
# register has no clock arrival or an insertion of zero or less (an ideal clock),
# when a register's clock pin is active on the falling edge (the rising
# arrival would then be the wrong one), or when an input is missing.

foreach name {CLOCK_ODB CLOCK_CELL_LIB CLOCK_SRAM_LIB CLOCK_SPEF CLOCK_SDC CLOCK_CORNER CLOCK_REPORT CLOCK_DETAILS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "port_clock_report: $name is not set"
    exit 1
  }
}
foreach name {CLOCK_ODB CLOCK_CELL_LIB CLOCK_SRAM_LIB CLOCK_SPEF CLOCK_SDC} {
  if {![file exists $::env($name)]} {
    puts stderr "port_clock_report: $name names a missing file: $::env($name)"
    exit 1
  }
}

read_db $::env(CLOCK_ODB)
read_liberty $::env(CLOCK_CELL_LIB)
read_liberty $::env(CLOCK_SRAM_LIB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Groups of data ports, by the interface's names. Clock ports, resets (which
# enter synchronizers), the scan ports (held or free in shift mode only) and
# the supply ports are not port registers' ports.
set clock_ports {}
foreach clk [all_clocks] {
  foreach source [get_property $clk sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
set skipped {}
set port_objects {}
foreach object [get_ports *] {
  dict set port_objects [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $port_objects]] {
  set object [dict get $port_objects $port]
  set base [regsub {\[[0-9]+\]$} $port ""]
  set direction [get_property $object direction]
  if {$direction ni {input output}} {
    lappend skipped "$base ($direction)"
    continue
  }
  if {$port in $clock_ports || [string match *_rst_n $base] || [string match scan_* $base] || $base eq "test_mode"} {
    lappend skipped $base
    continue
  }
  if {![regexp {^(tx_in|tx_out|obs|reg|ul_in|ul_out)_} $base -> prefix]} {
    fail "port $port belongs to no group"
    continue
  }
  dict lappend groups "$prefix $direction" $port
}

# The clock pins of the port registers of each group
proc clock_name {pin} {
  set names {}
  foreach clk [get_property $pin clocks] {
    lappend names [get_name $clk]
  }
  return [lsort -unique $names]
}

proc register_clock_pins {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set details [open $::env(CLOCK_DETAILS) w]
puts $details "# port register clock pins at $::env(CLOCK_CORNER): group, port, clock pin, clock, late and early insertion (ns)"
set group_pins {}
dict for {key ports} $groups {
  lassign $key prefix direction
  set seen {}
  foreach port $ports {
    set found 0
    if {$direction eq "input"} {
      set ends [get_fanout -from [dict get $port_objects $port] -endpoints_only -flat]
      foreach end $ends {
        if {[get_property $end is_port]} continue
        foreach pin [register_clock_pins [get_property $end instance]] {
          dict set seen [get_full_name $pin] $pin
          puts $details "$prefix $direction $port [get_full_name $pin]"
          incr found
        }
      }
    } else {
      set starts [get_fanin -to [dict get $port_objects $port] -startpoints_only -flat]
      foreach start $starts {
        if {[get_property $start is_port]} continue
        if {[get_property $start is_register_clock]} {
          dict set seen [get_full_name $start] $start
          puts $details "$prefix $direction $port [get_full_name $start]"
          incr found
        }
      }
    }
    if {$found == 0} {
      fail "$direction port $port reaches no register"
    }
  }
  dict set group_pins $key $seen
}

# No register may be clocked on the falling edge
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[regexp {_(dfn|dfbbn|sdfn|dlx|dlat|dlrt|dlrb)} $master]} {
    fail "[get_full_name $instance] ($master) is clocked on the falling edge or is a latch"
  }
}

proc arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return {}
  }
  return [list $late $early]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean late insertion over every register of each clock
set clock_means {}
set clock_lines {}
foreach clk [lsort [lmap c [all_clocks] {get_name $c}]] {
  set lates {}
  set earlies {}
  foreach pin [all_registers -clock_pins -clock $clk] {
    set values [arrivals $pin]
    if {$values eq ""} {
      fail "register clock pin [get_full_name $pin] of $clk has no arrival"
      continue
    }
    lappend lates [lindex $values 0]
    lappend earlies [lindex $values 1]
  }
  if {![llength $lates]} {
    fail "clock $clk reaches no register"
    continue
  }
  dict set clock_means $clk [mean $lates]
  lappend clock_lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clk [llength $lates] \
    [tcl::mathfunc::min {*}$lates] [mean $lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]]
}

set group_lines {}
dict for {key seen} $group_pins {
  lassign $key prefix direction
  set lates {}
  set earlies {}
  set clocks {}
  dict for {name pin} $seen {
    set names [clock_name $pin]
    if {[llength $names] != 1} {
      fail "port register clock pin $name has clocks {$names}, not one"
      continue
    }
    lappend clocks $names
    set values [arrivals $pin]
    if {$values eq ""} {
      fail "port register clock pin $name has no arrival"
      continue
    }
    lassign $values late early
    if {$late <= 0.0 || $early <= 0.0} {
      fail "port register clock pin $name has an insertion of $late ns late, $early ns early: the clock is ideal there"
    }
    lappend lates $late
    lappend earlies $early
    puts $details [format "  %s %s %.4f %.4f" $name $names $late $early]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "group $prefix ($direction) has port registers on clocks {$clocks}"
    continue
  }
  if {![llength $lates]} continue
  set clk [lindex $clocks 0]
  set group_mean [mean $lates]
  lappend group_lines [format "%-7s %-6s %-9s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $prefix $direction $clk [dict size $seen] \
    [tcl::mathfunc::min {*}$lates] $group_mean [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies] \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}] \
    [expr {$group_mean - [dict get $clock_means $clk]}]]
}
close $details

set report [open $::env(CLOCK_REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "Port register clocks at $::env(CLOCK_CORNER), functional mode, from [file tail $::env(CLOCK_ODB)] and [file tail $::env(CLOCK_SPEF)]"
  puts $channel "Insertion delay from the clock port to the register's clock pin, rising edge, in ns"
  puts $channel ""
  puts $channel "group   dir    clock      regs  late min late mean late max  early min  spread   offset"
  foreach line $group_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "every register of a clock"
  puts $channel "clock        regs late min late mean late max early min  spread"
  foreach line $clock_lines {
    puts $channel $line
  }
  puts $channel ""
  puts $channel "not port registers' ports: [lsort -unique $skipped]"
  foreach message $failures {
    puts $channel "FAIL $message"
  }
  if {[llength $failures]} {
    puts $channel "PORT CLOCK REPORT FAIL: [llength $failures] item(s)"
  } else {
    puts $channel "PORT CLOCK REPORT PASS"
  }
}
close $report
if {[llength $failures]} {
  exit 1
}
