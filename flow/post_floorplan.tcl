# Scan flops first, then the utilization they give
source $::env(PROJECT_ROOT)/flow/scan_replace.tcl
source $::env(PROJECT_ROOT)/flow/report_utilization.tcl

# The swap makes new flop instances, and the crossings name their registers,
# so the constraints are read again to find them.
read_sdc $::env(DESIGN_SDC)
