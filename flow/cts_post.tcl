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

# Report the worst register clock-pin slew at SS on estimated wires.
proc report_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > 50.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts_post: worst register clock-pin slew %.1f ps at %s, %d pins over 50 ps (SS, estimated)" \
    $worst $worst_pin $over]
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

# Split slow leaves
# Some of the tree's last branches drive registers spread over up to half
# the die, and their slew broke the 60 ps sign-off limit at TT. Extraction
# read one such leaf at 74 ps at TT where this estimate gave 55 ps at SS, so
# leaves over 35 ps here are mended. Each such net's registers are divided
# by location into groups of at most 30 um across and 10 registers, and each
# group gets a BUFx12 at its centre. A leaf that drives only registers, all
# in one group, keeps its buffer, moved to them.
set leaf_slew_limit 35.0

proc bisect {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 10 && $width + $height <= 30 * $::crop_dbu} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}

set ::crop_dbu $dbu
estimate_parasitics -placement
set slow_nets {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property $pin slew_max_rise] > $leaf_slew_limit} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split 0
set serial 0
foreach name [dict keys $slow_nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "cts_post: leaf $name is not driven by a buffer, left as is"
    continue
  }
  set points {}
  foreach iterm [net_loads $net] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  set groups [bisect $points]
  if {[llength $groups] < 2 && [llength $points] == [llength [net_loads $net]]} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points]))}]
    lassign [[$driver getInst] getLocation] old_x old_y
    [$driver getInst] setLocation $x $y
    incr split
    puts [format "cts_post: leaf %s buffer moved %.1f um to its %d registers" $name \
      [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [llength $points]]
    continue
  }
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    while {[$block findNet clksplit_$serial] ne "NULL"} {
      incr serial
    }
    set group_net [odb::dbNet_create $block clksplit_$serial]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $root_master clksplit_buffer_$serial]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  incr split
  puts "cts_post: leaf $name, [llength $points] registers in [llength $groups] groups, each behind a buffer of its own"
}
global_connect
estimate_parasitics -placement
puts "cts_post: $split slow leaves split or moved"
report_clock_pin_slew
report_arrivals "slow leaves split"

# Move port registers that sit far from the clk mean onto a nearby leaf net
# whose registers arrive near it. The port budgets count from the mean, and
# the tree builder placed these leaves before it knew which registers face a
# port. Arrivals are the late ones at SS on estimated wires.
proc port_register_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk scan_en}} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc report_port_registers {label pins} {
  set sum 0.0
  set registers [all_registers -clock clk -clock_pins -edge_triggered]
  foreach pin $registers {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set worst 0.0
  set over 0
  foreach pin $pins {
    set deviation [expr {[late_arrival $pin] - $mean}]
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
    }
    if {abs($deviation) > 20.0} {
      incr over
    }
  }
  puts [format "cts_post: %s, %d clk port registers, %d over 20 ps from the mean %.1f ps, worst %+.1f ps" \
    $label [llength $pins] $over $mean $worst]
  return $mean
}

# Return the net above a clock net's buffers: the port's net, or a clock
# gate's output.
proc root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Return the leaf nets below a net, each with its registers' mean arrival,
# their locations and its load count.
proc leaf_nets {top} {
  set leaves {}
  set pending [list $top]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^SDF} [$master getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      set sum 0.0
      set points {}
      foreach iterm $sinks {
        set sum [expr {$sum + [late_arrival [sta::find_pin [$iterm getName]]]}]
        lappend points [[$iterm getInst] getLocation]
      }
      dict set leaves [$net getName] [list $net [expr {$sum / [llength $sinks]}] $points [llength [net_loads $net]]]
    }
  }
  return $leaves
}

# Move each port register only within the branch of its own clock gate, so
# that gating stays as synthesized, and at most two onto one leaf, whose
# arrival would otherwise grow with the load.
set port_pins [port_register_pins clk]
set clk_mean [report_port_registers "port registers before moving" $port_pins]
set branches {}
set moved 0
set taken {}
set reach [expr {15 * $dbu}]
foreach pin $port_pins {
  set deviation [expr {[late_arrival $pin] - $clk_mean}]
  if {abs($deviation) <= 20.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set root [root_net [$iterm getNet]]
  if {![dict exists $branches [$root getName]]} {
    dict set branches [$root getName] [leaf_nets $root]
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {name entry} [dict get $branches [$root getName]] {
    lassign $entry net average points loads
    if {$loads >= 16 || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2 ||
        $net eq [$iterm getNet]} {
      continue
    }
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
        set near 1
        break
      }
    }
    set miss [expr {abs($average - $clk_mean)}]
    if {$near && $miss < abs($deviation) - 5.0 && ($best eq "" || $miss < [lindex $best 1])} {
      set best [list $name $miss]
    }
  }
  if {$best eq ""} {
    puts [format "cts_post: %s at %+.1f ps, no nearer leaf of %s within 15 um" [get_full_name $pin] $deviation \
      [$root getName]]
    continue
  }
  lassign [dict get $branches [$root getName] [lindex $best 0]] net average points loads
  $iterm disconnect
  $iterm connect $net
  dict set branches [$root getName] [lindex $best 0] [list $net $average $points [expr {$loads + 1}]]
  dict incr taken [$net getName]
  incr moved
  puts [format "cts_post: %s from %+.1f ps to leaf %s (%+.1f ps)" [get_full_name $pin] $deviation \
    [$net getName] [expr {$average - $clk_mean}]]
}
estimate_parasitics -placement
report_port_registers "$moved port registers moved" $port_pins

# Re-tap late clock gates
# Where a port register behind a clock gate is over 20 ps from the mean,
# the gate's clock input moves to another net of the ungated tree, by the
# mean deviation of all the port registers behind it.
set gates {}
foreach pin $port_pins {
  set deviation [expr {[late_arrival $pin] - $clk_mean}]
  set driver [[root_net [[sta::sta_to_db_pin $pin] getNet]] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    dict lappend gates [[$driver getInst] getName] $deviation
  }
}
foreach name [dict keys $gates] {
  set deviations [dict get $gates $name]
  if {[tcl::mathfunc::max {*}[lmap deviation $deviations {expr {abs($deviation)}}]] <= 20.0} {
    dict unset gates $name
  }
}
set candidates {}
foreach entry [tree_nets $block clk] {
  lassign $entry net driver
  lappend candidates [list $net [[$driver getInst] getLocation] \
    [get_property [sta::find_pin [$driver getName]] arrival_max_rise]]
}
set retapped 0
dict for {name deviations} $gates {
  set shift [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    set gate [sta::sta_to_db_inst [get_cells $name]]
  }
  set clock_pin [$gate findITerm CLK]
  set arrival [get_property [sta::find_pin [$clock_pin getName]] arrival_max_rise]
  set target [expr {$arrival - $shift}]
  lassign [$gate getLocation] gx gy
  set best ""
  foreach candidate $candidates {
    lassign $candidate net location driver_arrival
    set distance [expr {double(abs([lindex $location 0] - $gx) + abs([lindex $location 1] - $gy)) / $dbu}]
    if {$distance > 60.0 || $net eq [$clock_pin getNet]} {
      continue
    }
    set estimate [expr {$driver_arrival + 0.0025 * $distance * $distance}]
    set miss [expr {abs($estimate - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $estimate $distance]
    }
  }
  if {$best eq "" || [lindex $best 1] >= abs($shift) - 5.0} {
    puts [format "cts_post: gate %s, %d port registers %+.1f ps late, no better net within 60 um" $name \
      [llength $deviations] $shift]
    continue
  }
  lassign $best net miss estimate distance
  $clock_pin disconnect
  $clock_pin connect $net
  incr retapped
  puts [format "cts_post: gate %s, %d port registers %+.1f ps late, clock from %s (%.1f ps, %.1f um)" $name \
    [llength $deviations] $shift [$net getName] $estimate $distance]
}
estimate_parasitics -placement
set clk_mean [report_port_registers "$retapped clock gates re-tapped" $port_pins]

# Delay early port registers
# Port registers that still arrive over 12 ps ahead of the mean, with no
# later leaf near them, get a clock buffer of their own between their leaf
# and them. Extraction put such registers on ungated leaves about 10 ps
# earlier than this estimate (in final-3, 5 registers at -32.7 ps from the
# mean at SS, which cts-12 had put at -23.8 ps), so the aim is the mean
# itself. Each leaf's early
# registers are grouped by location, at most 10 and 30 um across, each group
# behind one buffer at its centre. Every group starts on a BUFx2, the
# slowest, and a group that then lands over 8 ps late takes the next
# stronger buffer, for at most three rounds.
set early_limit -12.0
set delay_masters [lmap name {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12_ASAP7_75t_L} {$db findMaster $name}]
set early_nets {}
foreach pin $port_pins {
  set deviation [expr {[late_arrival $pin] - $clk_mean}]
  if {$deviation >= $early_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  dict lappend early_nets [[$iterm getNet] getName] [list $iterm $x $y]
}
set delay_groups {}
dict for {name points} $early_nets {
  set net [$block findNet $name]
  foreach group [bisect $points] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
    while {[$block findNet clkdelay_$serial] ne "NULL"} {
      incr serial
    }
    set group_net [odb::dbNet_create $block clkdelay_$serial]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [lindex $delay_masters 0] clkdelay_buffer_$serial]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend delay_groups [list $buffer [lmap point $group {lindex $point 0}] 0]
  }
}
global_connect
for {set round 0} {$round < 3 && [llength $delay_groups]} {incr round} {
  estimate_parasitics -placement
  set stronger 0
  set next {}
  foreach entry $delay_groups {
    lassign $entry buffer iterms level
    set late [tcl::mathfunc::max {*}[lmap iterm $iterms {
      expr {[late_arrival [sta::find_pin [$iterm getName]]] - $clk_mean}}]]
    if {$late > 8.0 && $level + 1 < [llength $delay_masters]} {
      incr level
      $buffer swapMaster [lindex $delay_masters $level]
      incr stronger
    }
    lappend next [list $buffer $iterms $level]
  }
  set delay_groups $next
  puts "cts_post: round $round, $stronger of [llength $delay_groups] delay buffers made stronger"
  if {!$stronger} {
    break
  }
}
estimate_parasitics -placement
foreach entry $delay_groups {
  lassign $entry buffer iterms level
  set deviations [lmap iterm $iterms {expr {[late_arrival [sta::find_pin [$iterm getName]]] - $clk_mean}}]
  puts [format "cts_post: %s %s, %d port registers from %+.1f to %+.1f ps" [$buffer getName] \
    [[$buffer getMaster] getName] [llength $iterms] [tcl::mathfunc::min {*}$deviations] \
    [tcl::mathfunc::max {*}$deviations]]
}
report_port_registers "[llength $delay_groups] early groups delayed" $port_pins
report_stage_timing 4_1_cts_before_repair
report_corner_slack 4_1_cts_before_repair

# Repair setup without RVT, then hold with RVT buffers as well.
set rvt_buffers [get_lib_cells BUF*_ASAP7_75t_R]
set_dont_use $rvt_buffers
repair_timing_helper -setup
unset_dont_use $rvt_buffers
source $::env(CROP_FLOW)/macro_hold_margin.tcl
set_macro_hold_margin
repair_timing_helper -hold
unset_macro_hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_arrivals "repaired"
report_port_registers "port registers after repair" $port_pins
report_clock_pin_slew
report_stage_timing 4_1_cts
report_corner_slack 4_1_cts
