# Hand-off SDC of one mode, from the block's SDC as OpenSTA resolves it on the final layout

foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_REVISION HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_handoff_sdc: $name is not set"
    exit 1
  }
}
set sdc_path [file normalize $::env(HANDOFF_SDC)]
set mode $::env(HANDOFF_MODE)

# Design at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design marshwort_dpd
read_spef $::env(HANDOFF_SPEF)

namespace eval ::handoff {
  variable queries {}
  variable calls {}
}

# Object queries keep the words that made each result, so that a result
# passed to a constraint is written back as the same query.
proc ::handoff::remember {result words} {
  variable queries
  if {[llength $result]} {
    dict set queries $result $words
  }
  return $result
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                 all_inputs all_outputs all_clocks all_registers current_design} {
  rename ::$command {}
  proc ::$command {args} [format {
    set result [uplevel 1 [linsert $args 0 ::sta::%1$s]]
    ::handoff::remember $result [linsert $args 0 %1$s]
  } $command]
}

# The line of the block's SDC that led to a call. The outermost frame in that
# file is taken, so that a call inside one of its procs counts from the line
# that called the proc.
proc ::handoff::sdc_line {} {
  global sdc_path
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_path} {
      return [dict get $frame line]
    }
  }
  return 0
}

# Constraints are recorded with their line and then applied. OpenSTA reads
# every calling frame's command as a list, so no wrapper body uses {*}.
set ::handoff::exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                           set_disable_timing set_clock_groups set_logic_zero set_logic_one}
foreach command [concat $::handoff::exceptions {create_clock create_generated_clock set_clock_uncertainty
                 set_clock_latency set_clock_transition set_propagated_clock set_timing_derate set_driving_cell
                 set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
                 set_input_delay set_output_delay group_path set_sense}] {
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::handoff::calls [list [::handoff::sdc_line] %1$s $args]
    uplevel 1 [linsert $args 0 ::sta::%1$s]
  } $command]
}

# Block SDC, with the clock tree built as on the final layout
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc_path

# Words as plain SDC
proc ::handoff::object_query {handle} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type]} {
    return ""
  }
  switch $type {
    Pin { return get_pins }
    Port { return get_ports }
    Instance { return get_cells }
    Net { return get_nets }
    Clock { return get_clocks }
    LibertyCell { return get_lib_cells }
    LibertyPort { return get_lib_pins }
  }
  error "write_handoff_sdc: no query for an object of type $type"
}

proc ::handoff::word {word} {
  variable queries
  if {[dict exists $queries $word]} {
    return "\[[dict get $queries $word]\]"
  }
  if {[llength $word] && [::handoff::object_query [lindex $word 0]] ne ""} {
    set by_query {}
    foreach handle $word {
      set query [::handoff::object_query $handle]
      if {$query eq ""} {
        error "write_handoff_sdc: a list mixes objects and words: $word"
      }
      dict lappend by_query $query [get_full_name $handle]
    }
    set parts {}
    dict for {query names} $by_query {
      if {[llength $names] == 1} {
        set names [lindex $names 0]
      }
      lappend parts "\[[list $query $names]\]"
    }
    return [join $parts " "]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    set number [string trimright [format %.6f $word] 0]
    if {[string index $number end] eq "."} {
      append number 0
    }
    return $number
  }
  return [list $word]
}

# Comment blocks of the block's SDC: first line, last line, and whether they start in column 0
set sdc_in [open $sdc_path]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set blocks {}
set start 0
set line_number 0
foreach line $sdc_lines {
  incr line_number
  if {[regexp {^\s*#} $line]} {
    if {!$start} {
      set start $line_number
      set left [expr {[string index $line 0] eq "#"}]
    }
    continue
  }
  if {$start} {
    lappend blocks [list $start [expr {$line_number - 1}] $left]
    set start 0
  }
}

proc ::handoff::comment_text {first last} {
  global sdc_lines
  set text {}
  foreach line [lrange $sdc_lines [expr {$first - 1}] [expr {$last - 1}]] {
    lappend text [string trim $line]
  }
  return $text
}

# Written lines. Before a call go the section comments of the block's SDC
# since the previous call (only the nearest before the first call), and the
# comment right above the call's own line. An exception without a comment
# right above it stops the script.
set output {}
set written {}
set previous 0
set missing {}
foreach call $::handoff::calls {
  lassign $call line command words
  if {$line == 0} {
    puts stderr "write_handoff_sdc: $command was not called from $sdc_path"
    exit 1
  }
  set comments {}
  set above {}
  foreach block $blocks {
    lassign $block first last left
    if {$last == $line - 1} {
      set above $block
    }
    if {$left && $first > $previous && $last < $line} {
      if {$previous == 0} {
        set comments [list $block]
      } else {
        lappend comments $block
      }
    }
  }
  if {$above ne "" && $above ni $comments} {
    lappend comments $above
  }
  set fresh {}
  foreach block $comments {
    if {$block ni $written} {
      lappend fresh $block
      lappend written $block
    }
  }
  if {$command in $::handoff::exceptions && $above eq "" && $line != $previous} {
    lappend missing "$command at line $line"
  }
  foreach block $fresh {
    lappend output "" {*}[::handoff::comment_text {*}[lrange $block 0 1]]
  }
  set text $command
  foreach word $words {
    append text " " [::handoff::word $word]
  }
  lappend output $text
  set previous $line
}
if {[llength $missing]} {
  puts stderr "write_handoff_sdc: exceptions without a reason above them: [join $missing {, }]"
  exit 1
}

# Insertion delay of each reference register at this corner, for the header
set references {}
foreach call $::handoff::calls {
  lassign $call line command words
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} continue
  set pin [lindex $words $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  dict set references [get_name [get_clocks $clock]] [get_full_name $pin] [get_property $pin arrival_max_rise]
}

set header [list \
  "# Generated by flow/write_handoff_sdc.tcl from constraints/[file tail $sdc_path], mode $mode" \
  "# Resolved on the $::env(HANDOFF_REVISION) revision's final layout at $::env(HANDOFF_CORNER), with the clock tree built." \
  "# Clocks are propagated in the layout. Each port budget counts from the clock" \
  "# at the named register, the one nearest its clock's mean arrival:"]
dict for {clock pins} $references {
  dict for {pin arrival} $pins {
    lappend header [format "#   %s at %s, %.3f ns late at %s" $clock $pin $arrival $::env(HANDOFF_CORNER)]
  }
}
set text [join [concat $header $output] "\n"]
foreach path {/opt/ /var/ /work/ /tmp/ /home/ /root/} {
  if {[string first $path $text] >= 0} {
    puts stderr "write_handoff_sdc: the output names a path under $path"
    exit 1
  }
}
set sdc_out [open $::env(HANDOFF_OUT) w]
puts $sdc_out $text
close $sdc_out
puts "write_handoff_sdc: [llength $::handoff::calls] constraints in $::env(HANDOFF_OUT)"
