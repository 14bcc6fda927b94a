# Stage timing report

# Write slack by clock and the worst endpoints by unit, so that a miss can be
# traced to its RTL stage.
proc report_stage_timing {stage} {
  set file $::env(REPORTS_DIR)/crop_${stage}_timing.rpt
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
  set units {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set hierarchy [lrange [split [file dirname $endpoint] .] 0 end-1]
    set unit [expr {[llength $hierarchy] ? [join [lrange $hierarchy 0 1] .] : "(top)"}]
    dict lappend units $unit [list $slack $startpoint $endpoint]
  }

  set out [open $file w]
  puts $out "$stage"
  puts $out [format "wns %.1f ps, tns %.1f ps, %d failing endpoints (first 1000)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength $paths]]
  foreach clock [all_clocks] {
    set worst [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1]
    if {[llength $worst]} {
      puts $out [format "clock %s: worst slack %.1f ps" [get_name $clock] [get_property [lindex $worst 0] slack]]
    }
  }
  puts $out "\nfailing endpoints by unit (count, worst slack, worst path)"
  dict for {unit entries} $units {
    set worst [lindex [lsort -real -index 0 $entries] 0]
    puts $out [format "%-40s %5d %8.1f  %s -> %s" $unit [llength $entries] \
      [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
  puts $out ""
  close $out
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  puts "timing_report: $stage, [exec head -2 $file | tail -1]"
}
