# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins on one edge at a whole number of tracks, with a gap of a few
# pitches between groups.
proc spread {groups start end track offset} {
  set gap 4
  set count [expr {[llength [concat {*}$groups]] + $gap * ([llength $groups] - 1)}]
  set pitch [expr {floor(($end - $start) / ($count - 1) / $track) * $track}]
  set first [expr {($start + $end - $pitch * ($count - 1)) / 2.0}]
  set first [expr {$offset + ceil(($first - $offset) / $track) * $track}]
  set positions {}
  set slot 0
  foreach group $groups {
    foreach name $group {
      lappend positions $name [expr {$first + $slot * $pitch}]
      incr slot
    }
    incr slot $gap
  }
  puts [format "pin_placement: %d pins at a pitch of %.3f um" [llength [concat {*}$groups]] $pitch]
  return $positions
}

# South edge in the crossbar's order, west to east
set south {}
foreach bus {quad load flush} {
  lappend south [concat ${bus}_valid [ports_matching $block [format {%s_data\[*\]} $bus]] ${bus}_ready]
}

# West edge, south to north: scan, AXI4-Lite write and read, resets and clocks
set placed [concat {*}$south]
set west [list [ports_matching $block scan_*] \
  [concat [ports_matching $block s_axi_aw*] [ports_matching $block s_axi_w*] [ports_matching $block s_axi_b*]] \
  [concat [ports_matching $block s_axi_ar*] [ports_matching $block s_axi_r*]] \
  {aresetn aclk rst_n clk}]
lappend placed {*}[concat {*}$west]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pin_placement: no edge planned for port [$bterm getName]"
  }
}

# Place south pins on M5 across the core
foreach {name x} [spread $south [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] 0.048 0.012] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
}

# Place west pins on M4 below the macro row
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
  }
}
set row_bottom [expr {$core_top - $macro_height - $::env(MACRO_ROWS_HALO_Y)}]
foreach {name y} [spread $west [expr {$core_bottom + 1.0}] [expr {$row_bottom - 2.0}] 0.048 0.012] {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
}
