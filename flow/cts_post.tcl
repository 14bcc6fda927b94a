# After the clock tree

source $::env(CROP_FLOW)/timing_report.tcl
source $::env(CROP_FLOW)/corner_report.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Return the instances that a net drives.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the nets of the ungated register tree below a port, each with its
# driver.
proc tree_nets {block port} {
  set nets {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend nets [list $net $driver]
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# Report the mean register arrival of each clock at each corner.
proc report_arrivals {label} {
  set means {}
  foreach clock {clk aclk} {
    foreach corner {slow fast} {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }
  puts [format "cts_post: %s, mean arrival clk %.1f / %.1f ps, aclk %.1f / %.1f ps (slow / fast)" $label \
    [dict get $means clk slow] [dict get $means clk fast] [dict get $means aclk slow] [dict get $means aclk fast]]
  return $means
}

set_propagated_clock [all_clocks]

# Insert a chain of buffers between a clock port and its tree, at the pin.
proc buffer_root {block port master count} {
  set port_net [[$block findBTerm $port] getNet]
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {max($x, [$core xMin])}]
  for {set index 0} {$index < $count} {incr index} {
    set serial 0
    while {[$block findNet ${port}_root_$serial] ne "NULL"} {
      incr serial
    }
    set net [odb::dbNet_create $block ${port}_root_$serial]
    $net setSigType CLOCK
    foreach iterm [net_loads $port_net] {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $master ${port}_root_buffer_$serial]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Drive each tree from a buffer at its pin. The port's driver otherwise
# drives the long wire to the tree's root itself, which costs about 100 ps
# at SS.
set root_master [$db findMaster BUFx12_ASAP7_75t_L]
buffer_root $block clk $root_master 1
buffer_root $block aclk $root_master 1
estimate_parasitics -placement
set means [report_arrivals "root buffers at the pins"]

# Delay the aclk tree at its root until its mean arrival at SS is nearest
# that of clk, so that paths between the two clocks keep their hold margin
# at FF. A BUFx12 that drives another adds about 22 ps at SS.
set step 22.0
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[dict get $means clk slow] - [dict get $means aclk slow]}]
  set count [expr {int(round($gap / $step))}]
  if {$count <= 0} {
    break
  }
  buffer_root $block aclk $root_master $count
  estimate_parasitics -placement
  set before [dict get $means aclk slow]
  set means [report_arrivals "$count aclk delay buffers added"]
  set step [expr {max(5.0, ([dict get $means aclk slow] - $before) / $count)}]
}

# Hang each macro on the register tree through a buffer beside its clock pin,
# fed from the ungated net whose arrival, with the buffer and the wire to the
# macro, puts the macro about 30 ps ahead of the registers' mean at SS. The
# read paths out of the macros gain that time, and the 50 ps hold at their
# inputs welcomes it. Arrivals here are late, with the 5% derate.
set macro_target [expr {1.05 * ([dict get $means clk slow] - 30.0)}]
set macro_buffer_delay 25.0
set candidates [tree_nets $block clk]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "cts_post: [$inst getName]/clk is already on [[$pin getNet] getName]"
  }
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
    set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    set estimate [expr {$arrival + $macro_buffer_delay + 0.0025 * $distance * $distance}]
    set miss [expr {abs($estimate - $macro_target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $distance $arrival]
    }
  }
  lassign $best net miss distance arrival
  set name [string map {. _ / _} [$inst getName]]_clock
  set macro_net [odb::dbNet_create $block $name]
  $macro_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $root_master ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/clk from %s (%.1f ps at SS), %.1f um away" [$inst getName] [$net getName] $arrival $distance]
}
global_connect
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [sta::find_pin [$inst getName]/clk]
    puts [format "cts_post: %s/clk at %.1f ps at SS, slew %.1f ps" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# Time the ports against the built tree.
set ::clock_tree_built 1
source $::env(CROP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "constraints read again"
report_stage_timing 4_1_cts_before_repair
report_corner_slack 4_1_cts_before_repair

# Repair setup without RVT, then hold with RVT buffers as well.
set rvt_buffers [get_lib_cells BUF*_ASAP7_75t_R]
set_dont_use $rvt_buffers
repair_timing_helper -setup
unset_dont_use $rvt_buffers
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "repaired"
report_stage_timing 4_1_cts
report_corner_slack 4_1_cts
