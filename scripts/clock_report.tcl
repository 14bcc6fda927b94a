# Clock tree insertion report

set limit 30.0
set corners {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}

if {![info exists ::env(CROP_CHECK_ODB)] || ![file exists $::env(CROP_CHECK_ODB)]} {
  puts "clock_report: FAIL, no database (CROP_CHECK_ODB)"
  exit 1
}
set database $::env(CROP_CHECK_ODB)

# Run each corner in a session of its own, so that no latency mixes corners.
if {![info exists ::env(CROP_CORNER)]} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set failures 0
  set summary {}
  foreach corner [dict keys $corners] {
    puts "clock_report: $corner corner of $database"
    set ::env(CROP_CORNER) $corner
    set status [catch {exec $openroad -no_init -no_splash -exit [info script] 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output "\n"] {^clock_report:}]
    if {[llength $lines]} {
      puts [join $lines "\n"]
    }
    set found [lsearch -inline -regexp $lines "^clock_report: $corner mean "]
    if {![regexp {mean clk ([-0-9.]+) aclk ([-0-9.]+) difference ([-0-9.]+)} $found -> clk aclk difference]} {
      puts "clock_report: FAIL, the $corner session gave no figures (exit $status)"
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      incr failures
      continue
    }
    if {$status} {
      incr failures
    }
    lappend summary [format "  %-6s %10.1f %10.1f %12.1f" $corner $clk $aclk $difference]
  }
  unset ::env(CROP_CORNER)

  if {[llength $summary]} {
    puts "clock_report: mean insertion in ps"
    puts [format "  %-6s %10s %10s %12s" corner clk aclk aclk-clk]
    puts [join $summary "\n"]
  }
  if {$failures} {
    puts "clock_report: FAIL in $failures corners"
    exit 1
  }
  puts "clock_report: PASS, aclk within $limit ps of clk at both corners"
  exit 0
}

# Load one corner
set corner $::env(CROP_CORNER)
set variable [dict get $corners $corner]
foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $database
source $::env(CROP_ROOT)/flow/parasitics.tcl
read_sdc $::env(CROP_ROOT)/constraints/crop_func.sdc
set_propagated_clock [all_clocks]

# Take the tree's own delays, without the OCV derates.
unset_timing_derate

# Extract a routed database, and estimate an unrouted one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "clock_report: $corner parasitics extracted from the routing"
} else {
  estimate_parasitics -placement
  puts "clock_report: $corner parasitics estimated from placement"
}

# Arrival of the rising edge at each register and macro clock pin
proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "clock_report: no arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

puts [format "clock_report: %s %-10s %9s %8s %8s %8s %8s" $corner tree registers min mean max skew]
foreach clock {clk aclk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock_report: no register on $clock"
  }
  lassign [spread $pins] count minimum mean($clock) maximum
  puts [format "clock_report: %s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $corner $clock $count \
    $minimum $mean($clock) $maximum [expr {$maximum - $minimum}]]
}

# Report the macros beside the trees, once the tree reaches them.
set macros {}
set unclocked 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"] {
  if {[sta::is_clock $pin]} {
    lappend macros $pin
  } else {
    incr unclocked
  }
}
if {[llength $macros]} {
  lassign [spread $macros] count minimum average maximum
  puts [format "clock_report: %s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $corner macros $count \
    $minimum $average $maximum [expr {$maximum - $minimum}]]
}
if {$unclocked} {
  puts "clock_report: $corner note, $unclocked macro clock pins reached by no clock"
}

# Compare the trees' mean insertion.
set difference [expr {$mean(aclk) - $mean(clk)}]
puts [format "clock_report: %s mean clk %.1f aclk %.1f difference %.1f ps" $corner $mean(clk) $mean(aclk) $difference]
if {abs($difference) > $limit} {
  puts [format "clock_report: FAIL, %s aclk tree %.1f ps from the clk tree, %.0f ps allowed" $corner $difference $limit]
  exit 1
}
exit 0
