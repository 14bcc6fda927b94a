# After the final report

source $::env(CROP_FLOW)/timing_report.tcl
source $::env(CROP_FLOW)/corner_report.tcl

report_stage_timing 6_final
report_corner_slack 6_final
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 \
    > $::env(REPORTS_DIR)/crop_6_final_hold_$scene.rpt
}
