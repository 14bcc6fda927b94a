# Hand-off views

set corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}

# Check the request
foreach name {CROP_VIEWS_CORNER CROP_VIEWS_ODB CROP_VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CROP_VIEWS_CORNER)
if {![dict exists $corners $corner]} {
  puts "views: FAIL, unknown corner $corner, expected one of [dict keys $corners]"
  exit 1
}
set database $::env(CROP_VIEWS_ODB)
if {![file exists $database]} {
  puts "views: FAIL, no database $database"
  exit 1
}
set spef [expr {[info exists ::env(CROP_VIEWS_SPEF)] ? $::env(CROP_VIEWS_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  puts "views: FAIL, no SPEF $spef"
  exit 1
}
set views $::env(CROP_VIEWS_DIR)
file mkdir $views
puts "views: $corner corner of $database"

# Load this corner's libraries alone
# With both corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which hides hold at the top.
source $::env(PLATFORM_TCL)
foreach library [concat $::env([dict get $corners $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
source $::env(CROP_ROOT)/flow/parasitics.tcl

# Read the functional constraints without the input drive
# write_timing_model counts the clock port's driving cell into every arc, and
# a later set_drive 0 does not remove a driving cell in OpenSTA. So
# set_driving_cell is skipped while the constraints are read.
set ::clock_tree_built 1
rename ::set_driving_cell ::crop_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::crop_skipped_drives
}
set ::crop_skipped_drives 0
read_sdc $::env(CROP_ROOT)/constraints/crop_func.sdc
rename ::set_driving_cell {}
rename ::crop_set_driving_cell ::set_driving_cell
puts "views: $corner skipped $::crop_skipped_drives set_driving_cell commands"

# Propagate the clocks from the ports, without source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Clear the output loads and derates, which write_timing_model sets aside
# Do it before the parasitics are read. Once a SPEF has been timed, OpenSTA
# ignores a later change of load, and a report ahead of write_timing_model then
# put the 5 fF into every clock-to-output arc on top of its load table.
set_load 0 [all_outputs]
unset_timing_derate

# Annotate the final SPEF, or estimate an unrouted database
if {$spef ne ""} {
  read_spef $spef
  puts "views: $corner parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "views: $corner parasitics estimated from placement, no SPEF given"
}

# Stop if a clock port still sees a driver
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set slew [get_property $source slew_max]
    if {$slew > 0.0} {
      puts [format "views: FAIL, %s port %s has a %.1f ps slew, so a drive is still set" $corner \
        [get_full_name $source] $slew]
      exit 1
    }
  }
}

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/crop.lef
  puts "views: wrote $views/crop.lef"
}

# Write the timing model last, so that a failed session leaves none
write_timing_model -library_name crop_$corner -cell_name crop $views/crop_$corner.lib
puts "views: wrote $views/crop_$corner.lib"
