# Release 1.1 ECO: timing of the changed paths

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set label $::env(CROP_ECO1_LABEL)
read_db $::env(CROP_ECO1_ODB)
read_sdc $::env(CROP_ECO1_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(CROP_ECO1_SPEF)
}

# Read the changed nets that this database holds
set stream [open $::env(CROP_ECO1_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set nets [get_nets -quiet $names]
if {[llength $nets] == 0} {
  error "eco1_report: none of the changed nets is in $::env(CROP_ECO1_ODB)"
}

# Report the worst path through them at each corner
set report [open $::env(CROP_ECO1_OUT) w]
foreach {delay scene label_corner} {max slow "setup SS" min fast "hold FF" max fast "setup FF" min slow "hold SS"} {
  set paths [find_timing_paths -through $nets -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco1_report: no $delay path through the changed nets at $scene"
  }
  set path [lindex $paths 0]
  set line [format "eco1_report: %s, %s %.1f ps to %s over %d nets" $label $label_corner \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [llength $nets]]
  puts $line
  puts $report $line
}
report_checks -through $nets -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $::env(CROP_ECO1_OUT).setup
report_checks -through $nets -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 > $::env(CROP_ECO1_OUT).hold
close $report
