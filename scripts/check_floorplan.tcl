# Floorplan and scan check

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: pass $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the specification's outline goal from the limits file.
set limits [open $::env(CROP_ROOT)/signoff/crop.limits.toml]
set text [read $limits]
close $limits
if {![regexp {figure = "die_aspect"[^\[]*min = ([0-9.]+)[^\[]*max = ([0-9.]+)} $text -> aspect_min aspect_max]} {
  error "check_floorplan: no die_aspect goal in signoff/crop.limits.toml"
}

# utilization as sized, on the floorplan with scan flops and before repair
set floorplan [file dirname $::env(CROP_CHECK_ODB)]/2_1_floorplan.odb
puts "check_floorplan: reading $floorplan"
set sized [odb::dbDatabase_create]
odb::read_db $sized $floorplan
set block [[$sized getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
# The frozen outline was sized for 52% starting utilization.
set target 52.0
if {abs($utilization - $target) > 1.5} {
  fail [format "utilization %.1f%% at the floorplan, %s%% set" $utilization $target]
} else {
  pass [format "utilization %.1f%% at the floorplan, %s%% set" $utilization $target]
}

puts "check_floorplan: reading $::env(CROP_CHECK_ODB)"
read_db $::env(CROP_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  fail [format "die aspect %.3f outside %s to %s" $aspect $aspect_min $aspect_max]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f within %s to %s" [um [$die dx]] [um [$die dy]] $aspect $aspect_min $aspect_max]
}

# Frozen outline
# The outline was fixed at RTL freeze from 52% starting utilization, so a
# later netlist must keep it.
set frozen_width 231.660
set frozen_height 115.830
if {abs([um [$die dx]] - $frozen_width) > 0.0005 || abs([um [$die dy]] - $frozen_height) > 0.0005} {
  fail [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
} else {
  pass [format "die %.3f x %.3f um, as frozen" [um [$die dx]] [um [$die dy]]]
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check_floorplan: utilization %.1f%% after placement, taps and port buffers included" \
  [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]]

# Macro row: order, orientation, north edge and channels
set planned {
  u_color_p0_lo MY u_color_p0_hi R0 u_color_p1_lo MY u_color_p1_hi R0 u_pointer_map R0
  u_color_p2_lo MY u_color_p2_hi R0 u_color_p3_lo MY u_color_p3_hi R0
}
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
}
set row [lsort -integer -index 0 $row]
if {[llength $row] != [llength $planned] / 2} {
  fail "[llength $row] macros, [expr {[llength $planned] / 2}] planned"
}
set track [[$tech findLayer M4] getPitchY]
set channel $::env(CROP_MACRO_CHANNEL)
set previous ""
set before $failures
foreach entry $row {name orientation} $planned {
  set inst [lindex $entry 1]
  if {$inst eq ""} {
    break
  }
  set box [$inst getBBox]
  if {![string match "$name\[./\]*" [$inst getName]]} {
    fail "[$inst getName] stands where $name is planned"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], $orientation planned"
  }
  if {[$core yMax] - [$box yMax] >= $track || [$box yMax] > [$core yMax]} {
    fail [format "%s top edge %.3f um, not flush with the core's north edge at %.3f" [$inst getName] [um [$box yMax]] [um [$core yMax]]]
  }
  if {$previous ne ""} {
    set space [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set pin_side [expr {[string match *_hi $name] || [string match u_pointer_map $name]}]
    if {$pin_side && abs($space - $channel) > 0.06 && !([string match u_pointer_map $name] && $space > $channel)} {
      fail [format "%s pin channel %.3f um, %s um planned" [$inst getName] $space $channel]
    }
  }
  set previous $inst
}
if {$failures == $before} {
  pass "macro row in the planned order and orientations, flush north, [format %.1f $channel] um channels"
}

# Keep-outs: soft blockages over each channel, and no row inside a macro's halo
set before $failures
set covered 0
foreach entry $row {
  set inst [lindex $entry 1]
  if {[$inst getOrient] eq "MY"} {
    set west [[$inst getBBox] xMax]
  } elseif {[string match u_pointer_map* [$inst getName]]} {
    set west [expr {[[$inst getBBox] xMin] - round($channel * [$block getDbUnitsPerMicron])}]
  } else {
    continue
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $west && [$box xMax] >= $west + round($channel * [$block getDbUnitsPerMicron]) - 1 && [$box yMax] >= [[$inst getBBox] yMax]} {
      set found 1
    }
  }
  if {!$found} {
    fail "no soft blockage over the pin channel of [$inst getName]"
  }
  incr covered $found
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set crowded 0
foreach rowobj [$block getRows] {
  set rbox [$rowobj getBBox]
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x - 1 && [$rbox xMax] > [$box xMin] - $halo_x + 1 && [$rbox yMin] < [$box yMax] + $halo_y - 1 && [$rbox yMax] > [$box yMin] - $halo_y + 1} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded rows reach into a macro halo"
}
if {$failures == $before} {
  pass "$covered pin channels under soft blockages, rows clear of the macro halos"
}

# Pins: sides and order
set south {}
foreach bus {quad load flush} {
  lappend south ${bus}_valid
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}_data\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  foreach bit [lsort -integer $bits] {
    lappend south "${bus}_data\[$bit\]"
  }
  lappend south ${bus}_ready
}
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    return ""
  }
  return [[lindex $bpins 0] getBBox]
}
set last -1
set misplaced 0
foreach name $south {
  set box [pin_box [$block findBTerm $name]]
  if {$box eq "" || [$box yMin] != [$die yMin]} {
    fail "$name is not on the south edge"
    incr misplaced
  } elseif {[$box xMin] <= $last} {
    fail "$name is out of order on the south edge"
    incr misplaced
  } else {
    set last [$box xMin]
  }
}
set west 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $south [$bterm getName]] >= 0} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    fail "[$bterm getName] is not on the west edge"
    incr misplaced
  }
  incr west
}
if {!$misplaced} {
  pass "[llength $south] pins on the south edge in the crossbar's order, $west on the west edge"
}

# Routing layers: signals on M2 to M7, M8 and M9 for power, supply pins on M9
set before $failures
set top [$tech findLayer M7]
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal layers set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M2 to M7 planned"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], M9 planned"
        }
      } elseif {$level > [$top getRoutingLevel]} {
        fail "signal pin [$bterm getName] on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach layer {M8 M9} {
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          incr straps
        }
      }
    }
  }
  if {!$straps} {
    fail "no power straps on $layer"
  }
}
if {$failures == $before} {
  pass "signal layers M2 to M7, power straps on M8 and M9, supply pins on M9"
}

# Scan: every flop a scan flop, enable from scan_en, chains from scan_in to scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

set flops 0
set plain 0
set enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain
    if {$plain <= 10} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
  }
  if {[string match SDFH* $master]} {
    incr flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [through_buffers $net] ne {port scan_en}} {
      incr enable
      if {$enable <= 10} {
        fail "[$inst getName] scan enable is not driven from scan_en"
      }
    }
  }
}
if {$plain || $enable} {
  fail "$plain flops without scan, $enable scan enables not from scan_en"
} else {
  pass "all $flops flops are scan flops with scan_en on their enable"
}

# Trace a clock pin through clock gates and buffers back to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The last chain holds the aclk domain and the others clk.
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 7 ? "aclk" : "clk"}]
  set crossing 0
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  lassign [through_buffers [$bterm getNet]] kind object
  set length 0
  while {$kind eq "pin"} {
    set inst [$object getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$object getMTerm] getName] ne "QN"} {
      break
    }
    if {[info exists seen([$inst getId])]} {
      fail "[$inst getName] appears twice in the scan chains"
      break
    }
    set seen([$inst getId]) 1
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      incr crossing
    }
    incr length
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      set kind none
      break
    }
    lassign [through_buffers $net] kind object
  }
  if {$kind ne "port" || $object ne "scan_in\[$chain\]"} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {$crossing} {
    fail "chain $chain has $crossing flops off $clock"
  } else {
    puts "check_floorplan: chain $chain, $length flops on $clock"
  }
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are in a chain"
} else {
  pass "8 chains hold all $flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
