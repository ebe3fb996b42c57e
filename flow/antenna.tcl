# Antenna repair after global routing, with margin for the nets that reach the SRAMs

global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement

# The diodes load the nets they protect, so slews and timing are repaired again.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper

# Timing repair leaves a few long nets over the transition limit
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna.rpt

estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
