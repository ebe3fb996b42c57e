# Timing of a saved stage (TIMING_STAGE, such as 3_place) at both corners

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc

# After the tree, port budgets count from the built tree, as in sign-off
set routed [string match 5* $stage]
if {[string match 4* $stage] || $routed} {
  set ::clock_tree_built 1
  source $::env(DESIGN_SDC)
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/timing_$stage.rpt
set channel [open $report w]
foreach corner {slow fast} {
  puts $channel [format "%-5s setup wns %8.3f tns %10.3f  hold wns %8.3f tns %10.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $channel
report_checks -path_delay max -group_path_count 25 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing report: $report"
