# Hand-off views of a finished layout: one Liberty model per corner, and the LEF abstract once

read_db $::env(VIEW_ODB)
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)

# Functional mode, with the clock tree as built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name marshwort_dpd_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
