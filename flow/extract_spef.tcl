# Parasitics of a routed stage (EXTRACT_STAGE) at the slow and fast corners,
# from the kit's extraction rules, and the limits and slacks they give. The
# platform's own rules read noticeably less capacitance on long nets, so a
# slew that meets with them can miss at sign-off. Extraction drops the
# router's patches from the database, so it runs in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(EXTRACT_STAGE)
load_design $stage.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(DESIGN_SDC)

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  puts [format "%s setup wns %.3f hold wns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
