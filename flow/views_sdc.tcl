# Hand-off constraints of one mode
#
# The committed constraints count every port budget from the mean clock
# arrival at the registers, through a procedure of the sign-off installation
# that picks a register clock pin as the -reference_pin when the file is read.
# This session reads them on the final database with its parasitics, with SS
# and FF loaded, so that the pin picked is the register nearest the mean at
# both corners, and writes them back with write_sdc: plain SDC commands, every
# port delay a number with its -reference_pin resolved to a pin of the final
# netlist, and nothing sourced.

set modes {func {crop_func.sdc crop.sdc} shift {crop_shift.sdc crop_shift.sdc}}

# Check the request
foreach name {CROP_VIEWS_MODE CROP_VIEWS_ODB CROP_VIEWS_SPEF CROP_VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_sdc: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(CROP_VIEWS_MODE)
if {![dict exists $modes $mode]} {
  puts "views_sdc: FAIL, unknown mode $mode, expected one of [dict keys $modes]"
  exit 1
}
lassign [dict get $modes $mode] constraints view
set constraints $::env(CROP_ROOT)/constraints/$constraints
foreach file [list $::env(CROP_VIEWS_ODB) $::env(CROP_VIEWS_SPEF) $constraints] {
  if {![file exists $file]} {
    puts "views_sdc: FAIL, no file $file"
    exit 1
  }
}
set views $::env(CROP_VIEWS_DIR)
file mkdir $views
puts "views_sdc: $mode mode of $::env(CROP_VIEWS_ODB) from $constraints"

# Both corners, each with its own libraries and the one extracted SPEF
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach {corner libraries} [list slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CROP_VIEWS_ODB)
source $::env(CROP_ROOT)/flow/parasitics.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CROP_VIEWS_SPEF)
}

# Read the constraints as sign-off does once the tree is built
set ::clock_tree_built 1
read_sdc $constraints

# Name each reference pin with its insertion and the mean at both corners
# The figures come from the installation's own measure, in seconds, with the
# mode's case analysis lifted as it was when the pins were picked: the
# constraints set it last, and OpenSTA passes no rising edge through a clock
# gate whose test enable is held at 1, which in scan shift leaves the gated
# registers unclocked here.
set cases [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} \
  [read [set in [open $constraints]]]]
close $in
foreach {line value port} $cases {
  unset_case_analysis [get_ports $port]
}
set notes {}
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [lsearch -all -inline [array names ::clock_arrival::chosen] "$clock,*"]
  if {[llength $chosen] != 1} {
    puts "views_sdc: FAIL, $mode gives $clock [llength $chosen] reference pins, expected one"
    exit 1
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set label [get_full_name $pin]
  set figures {}
  foreach corner {slow fast} {
    if {![dict exists $pins $pin $corner] || ![dict exists $means $corner]} {
      puts "views_sdc: FAIL, no $corner insertion for $clock at $label"
      exit 1
    }
    lappend figures [format "%s %.1f ps (mean %.1f ps)" [dict get {slow SS fast FF} $corner] \
      [expr {[dict get $pins $pin $corner] * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
  }
  set note "$clock: $label, insertion [join $figures {, }]"
  lappend notes $note
  puts "views_sdc: $mode reference pin of $note"
}

foreach {line value port} $cases {
  set_case_analysis $value [get_ports $port]
  puts "views_sdc: $mode case analysis $value on $port set again"
}
if {![llength $cases]} {
  puts "views_sdc: FAIL, $constraints sets no case analysis"
  exit 1
}

# Write the view: a header, the units, and write_sdc's constraints
set written $views/$view.write_sdc
write_sdc -no_timestamp $written
set in [open $written]
set body [read $in]
close $in
file delete $written
if {[regexp -line {^\s*source\s} $body]} {
  puts "views_sdc: FAIL, write_sdc wrote a source command"
  exit 1
}
set out [open $views/$view.tmp w]
puts $out "# Angelfish-CROP hand-off constraints, $mode mode"
puts $out "# Written by make views (flow/views_sdc.tcl) from constraints/[file tail $constraints]"
puts $out "# on the final database and its SPEF, with SS and FF loaded. Times in ps,"
puts $out "# capacitance in fF. Every port delay counts from the register clock pin"
puts $out "# nearest the mean insertion of its clock at SS and FF:"
foreach note $notes {
  puts $out "#   $note"
}
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $body
close $out
file rename -force $views/$view.tmp $views/$view
puts "views_sdc: wrote $views/$view"
