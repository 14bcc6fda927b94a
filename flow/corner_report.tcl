# Slack by corner

# Print setup and hold slack at each corner, and the share of SLVT cells.
proc report_corner_slack {stage} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts [format "corner_report: %s %s, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" $stage $name $setup $tns $hold]
  }
  set cells 0
  set slvt 0
  set rvt 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_R [$master getName]]} {
      incr rvt
    }
  }
  puts [format "corner_report: %s %d cells, %.1f um2, SLVT %d (%.1f%%), RVT %d" $stage $cells $area $slvt \
    [expr {100.0 * $slvt / $cells}] $rvt]
}
