# Routed timing of the update loops and of the whole block at one corner, from sign-off's extraction

foreach name {LOOP_NETLIST LOOP_CELL_LIB LOOP_SRAM_LIB LOOP_SPEF LOOP_SDC LOOP_CORNER LOOP_CHECK LOOP_REPORT LOOP_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "loop_timing: $name is not set"
    exit 1
  }
}
foreach name {LOOP_NETLIST LOOP_CELL_LIB LOOP_SRAM_LIB LOOP_SPEF LOOP_SDC} {
  if {![file exists $::env($name)]} {
    puts stderr "loop_timing: $name names a missing file: $::env($name)"
    exit 1
  }
}
set check $::env(LOOP_CHECK)
if {$check ni {setup hold}} {
  puts stderr "loop_timing: LOOP_CHECK must be setup or hold, not $check"
  exit 1
}

# Design and parasitics
read_liberty $::env(LOOP_CELL_LIB)
read_liberty $::env(LOOP_SRAM_LIB)
read_verilog $::env(LOOP_NETLIST)
link_design marshwort_dpd
read_spef $::env(LOOP_SPEF)

# Unloaded outputs and tie cells leave a few hundred drivers without
# parasitics. Thousands mean that the SPEF is of another layout.
set annotation [file rootname $::env(LOOP_REPORT)]_annotation.txt
report_parasitic_annotation > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  puts stderr "loop_timing: no parasitic annotation count in $annotation"
  exit 1
}
if {$unannotated > 1000} {
  puts stderr "loop_timing: $unannotated drivers have no parasitics in $::env(LOOP_SPEF)"
  exit 1
}

# Functional constraints
# The SPEF is read first because the port budgets count from the mean clock
# arrival of the extracted tree, which the SDC measures as it is read.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# On-chip variation of the specification, also set by the SDC with 10% on the SRAM's typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_cmd_units -time ns
set report [open $::env(LOOP_REPORT) w]
set paths $::env(LOOP_PATHS)
close [open $paths w]

proc heading {text} {
  global paths
  set channel [open $paths a]
  puts $channel "== $text"
  close $channel
}

proc ns {value} {
  format %.3f $value
}

proc path_line {section rank path_end} {
  global report
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  puts $report [format "path %s %d %s %s %s %s %s" $section $rank [ns $slack] [ns $arrival] [ns [expr {$arrival + $slack}]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts $report "corner $::env(LOOP_CORNER) mode func check $check"
puts $report "netlist [file normalize $::env(LOOP_NETLIST)]"
puts $report "spef [file normalize $::env(LOOP_SPEF)]"
puts $report "unannotated $unannotated"
puts $report "worst setup [format %.4f [worst_slack -max]]"
puts $report "worst hold [format %.4f [worst_slack -min]]"

if {$check eq "setup"} {
  # Loop of each tap
  set taps {}
  foreach cell [get_cells *.u_update.u_loop.*] {
    regexp {^(.*)\.u_update\.u_loop\.} [get_full_name $cell] -> tap
    lappend taps $tap
  }
  set keyed [lmap tap [lsort -unique $taps] {list [lindex [split $tap .] end] $tap}]
  set taps [lmap pair [lsort -dictionary -index 0 $keyed] {lindex $pair 1}]
  if {![llength $taps]} {
    puts stderr "loop_timing: the netlist has no update loop"
    exit 1
  }
  puts $report "taps $taps"

  foreach tap $taps {
    set loop_registers [get_cells $tap.u_update.u_loop.*]
    set write_pins {}
    foreach table {u_shadow u_count} {
      foreach pin {din0[*] addr0[*] csb0 web0} {
        set found [get_pins -quiet $tap.$table.u_macro/$pin]
        if {![llength $found]} {
          puts stderr "loop_timing: no pin $tap.$table.u_macro/$pin"
          exit 1
        }
        lappend write_pins {*}$found
      }
    }
    set loop_data_pins [get_pins $tap.u_update.u_loop.*/D]

    foreach {section ends} [list write $write_pins registers $loop_data_pins] {
      set found [find_timing_paths -path_delay max -from $loop_registers -to $ends -sort_by_slack]
      if {![llength $found]} {
        puts stderr "loop_timing: no path from the loop of $tap to its $section"
        exit 1
      }
      path_line "loop_$section.$tap" 1 [lindex $found 0]
      heading "loop $section $tap"
      report_checks -path_delay max -from $loop_registers -to $ends -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $paths
    }
  }

  # Ten worst endpoints of the block
  set found [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path_end [lrange $found 0 9] {
    path_line setup [incr rank] $path_end
  }
  heading "block setup"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 >> $paths
} else {
  # Five worst hold endpoints of the block
  set found [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path_end [lrange $found 0 4] {
    path_line hold [incr rank] $path_end
  }
  heading "block hold"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 >> $paths
}

puts $report "end"
close $report
