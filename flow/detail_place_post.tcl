# After detailed placement

source $::env(CROP_FLOW)/timing_report.tcl

report_stage_timing 3_5_detail_place
