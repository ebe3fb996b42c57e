# Worst setup and hold slack of each port bus and clock pair on the final layout, under one SDC and mode

foreach name {SLACK_NETLIST SLACK_SPEF SLACK_LIBS SLACK_SDC SLACK_MODE SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "port_slacks: $name is not set"
    exit 1
  }
}

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design marshwort_dpd
read_spef $::env(SLACK_SPEF)

# The block's SDC takes its mode and the built tree from these variables; a
# hand-off SDC ignores them. The markers bound what reading the SDC printed.
set ::SIGNOFF_MODE $::env(SLACK_MODE)
set ::clock_tree_built 1
puts "port_slacks: reading $::env(SLACK_SDC)"
read_sdc $::env(SLACK_SDC)
puts "port_slacks: SDC read"
set_propagated_clock [all_clocks]

# Ports by bus, clock sources and supplies left out
set clock_ports {}
foreach clk [all_clocks] {
  foreach source [get_property $clk sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  dict lappend buses [list [regsub {\[[0-9]+\]$} $name ""] $direction] $port
}

proc worst {side direction objects} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } elseif {$direction eq "output"} {
    set ends [find_timing_paths -to $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    lassign $objects from to
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set slacks {}
  foreach end $ends {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set out [open $::env(SLACK_OUT) w]
puts $out "# port or clock pair, kind, worst setup and hold slack (ns), mode $::env(SLACK_MODE), [file tail $::env(SLACK_SDC)]"
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key bus direction
  set ports [dict get $buses $key]
  puts $out "$bus $direction [worst max $direction $ports] [worst min $direction $ports]"
}

# Every pair of clocks as well, which also covers the crossing exceptions
foreach from [lsort [lmap clk [all_clocks] {get_name $clk}]] {
  foreach to [lsort [lmap clk [all_clocks] {get_name $clk}]] {
    set pair [list [get_clocks $from] [get_clocks $to]]
    puts $out "$from>$to clocks [worst max clocks $pair] [worst min clocks $pair]"
  }
}
close $out
puts "port_slacks: [dict size $buses] buses in $::env(SLACK_OUT)"
