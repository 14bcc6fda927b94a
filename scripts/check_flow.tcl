# Flow check after global placement

set failures 0
proc fail {message} {
  global failures
  puts "check_flow: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_flow: pass $message"
}

puts "check_flow: reading $::env(CROP_CHECK_ODB)"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CROP_CHECK_ODB)
source $::env(CROP_FLOW)/parasitics.tcl
set block [ord::get_db_block]

# Record every object query in the SDC that matches nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [check_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
puts "check_flow: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename check_$command $command
}
if {[llength $unmatched]} {
  foreach query $unmatched {
    fail "SDC query matches nothing: $query"
  }
} else {
  pass "every SDC query matches an object"
}

# Unclocked registers, inputs without delay and loops
estimate_parasitics -placement
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
if {[llength $problems]} {
  foreach problem $problems {
    fail "check_setup: [lindex $problem 0] ([expr {[llength $problem] - 1}] objects, first [lindex $problem 1])"
  }
} else {
  pass "check_setup finds no unclocked register, missing input delay or loop"
}

# Unconstrained endpoints: register inputs and outputs with no setup
# requirement. One that nothing but a tie cell reaches is a constant, and is
# only counted.
set unconstrained 0
set tied 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 1e20} {
    continue
  }
  set reached 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {$start_name eq [get_full_name $pin]} {
      continue
    }
    if {[string first / $start_name] < 0 || ![string match TIE* [get_property [get_cells -of_objects $start] ref_name]]} {
      set reached 1
    }
  }
  if {!$reached} {
    incr tied
    continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    fail "unconstrained endpoint [get_full_name $pin]"
  }
}
if {$unconstrained} {
  fail "$unconstrained unconstrained endpoints"
} else {
  pass "every register input and output is constrained ($tied held by tie cells)"
}

# Macros: placed, on the grid, inside the core and apart
set before $failures
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, 9 planned"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros fixed, on the grid, inside the core and apart"
}

# Supply pins: every one on a net, and every supply net on the grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins on no net"
} else {
  pass "every supply pin is on a net"
}
# Check the grid as a floorplan, because cells are not on rows yet after
# global placement. Macros and block pins are held to it.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "check_power_grid [$net getName]: $message"
  } else {
    pass "check_power_grid [$net getName]"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all passed"
