# After global placement

source $::env(CROP_FLOW)/scan_stitch.tcl
source $::env(CROP_FLOW)/timing_report.tcl

estimate_parasitics -placement
report_stage_timing 3_3_global_place
