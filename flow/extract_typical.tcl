# Typical parasitics of a routed stage, from the kit's nominal rules, for the tt timing model.
# The flow extracts the same stage with the max and min rules (flow/extract_spef.tcl).

foreach name {EXTRACT_ODB EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
    puts stderr "extract_typical: $name is not set or names a missing folder"
    exit 1
  }
}

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
