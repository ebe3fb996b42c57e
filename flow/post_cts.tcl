# Timing repair after the tree, with port budgets taken from the built tree

set ::clock_tree_built 1
source $::env(DESIGN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
