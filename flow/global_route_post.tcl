# After global routing

source $::env(CROP_FLOW)/timing_report.tcl
source $::env(CROP_FLOW)/corner_report.tcl

estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
report_corner_slack 5_1_global_route
