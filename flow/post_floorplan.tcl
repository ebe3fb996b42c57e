# Scan flops first, then the utilization they give
source $::env(PROJECT_ROOT)/flow/scan_replace.tcl
source $::env(PROJECT_ROOT)/flow/report_utilization.tcl
