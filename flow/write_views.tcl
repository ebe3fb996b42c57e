# Hand-off views of a finished layout: one Liberty model per corner, each
# written in a session of its own (several corners loaded at once give the
# fast model the slow delays), and the LEF abstract and netlists once

read_db $::env(VIEW_ODB)
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)

# Functional mode, with the clock tree as built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
# The block's SDC drives every input, clock ports included, with a buffer.
# A timing model written with that driver counts its delay into every arc
# (about 25 ps on the clock port), which makes the chip's hold look better
# than flat timing gives. The chip supplies its own drivers, so the views
# are written from a copy of the SDC without set_driving_cell.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts stderr "write_views: no set_driving_cell line found in $::env(VIEW_SDC)"
  exit 1
}
set view_sdc [file join $::env(VIEW_WORK) view_$::env(VIEW_CORNER).sdc]
set sdc_out [open $view_sdc w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out
puts "write_views: $dropped set_driving_cell line(s) left out, in $view_sdc"
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name marshwort_dpd_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Netlists without fill and tap cells, which hold no devices; the antenna
# diodes stay, since the parasitics and LVS see them
if {[info exists ::env(VIEW_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|tapvpwrvgnd)_[0-9]+$} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_PG_NETLIST)
}
