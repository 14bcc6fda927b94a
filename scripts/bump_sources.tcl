# Bump feed points

# Write the power sources for sign-off: the chip's VDD and VSS bump pads over
# the block, each rail on its own grid at a pitch of 40 um or less, with the
# VSS pads between the VDD pads. Each pad feeds the M9 straps of its rail
# under its footprint at points 2 um apart.
#   openroad -no_init -exit scripts/bump_sources.tcl  (CROP_ODB, CROP_SOURCES)
set pad 16.0
set pitch 40.0
set spacing 2.0
set odb_file $::env(CROP_ODB)
set out_file $::env(CROP_SOURCES)

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts [format "bump_sources: die %.3f x %.3f um from %s" $width $height $odb_file]

# Return centers from the first to the last pad position at a pitch of at most
# the given one.
proc centers {length pad pitch} {
  set first [expr {$pad / 2.0}]
  set last [expr {$length - $pad / 2.0}]
  set count [expr {int(ceil(($last - $first) / $pitch)) + 1}]
  set step [expr {($last - $first) / ($count - 1)}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [expr {$first + $index * $step}]
  }
  return $result
}

# Return the midpoints between neighbouring centers.
proc midpoints {values} {
  set result {}
  foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
    lappend result [expr {($a + $b) / 2.0}]
  }
  return $result
}

# collect each rail's M9 straps
set straps(VDD) {}
set straps(VSS) {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($rail) [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
  if {![llength $straps($rail)]} {
    error "bump_sources: $rail has no M9 straps"
  }
  puts "bump_sources: $rail has [llength $straps($rail)] M9 straps"
}

# place the pads
set columns [centers $width $pad $pitch]
set rows [centers $height $pad $pitch]
set pads(VDD) {}
foreach x $columns {
  foreach y $rows {
    lappend pads(VDD) [list $x $y]
  }
}
set pads(VSS) {}
foreach x [midpoints $columns] {
  foreach y [midpoints $rows] {
    lappend pads(VSS) [list $x $y]
  }
}

# Return the feed points of one pad on the straps under it.
proc pad_points {center pad spacing straps} {
  lassign $center cx cy
  set half [expr {$pad / 2.0}]
  set points {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set lx [expr {max($x0, $cx - $half)}]
    set hx [expr {min($x1, $cx + $half)}]
    set ly [expr {max($y0, $cy - $half)}]
    set hy [expr {min($y1, $cy + $half)}]
    if {$lx >= $hx || $ly >= $hy} {
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      set y [expr {($ly + $hy) / 2.0}]
      for {set x [expr {$lx + $spacing / 2.0}]} {$x < $hx} {set x [expr {$x + $spacing}]} {
        lappend points [list $x $y]
      }
    } else {
      set x [expr {($lx + $hx) / 2.0}]
      for {set y [expr {$ly + $spacing / 2.0}]} {$y < $hy} {set y [expr {$y + $spacing}]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set out [open $out_file w]
puts $out "# Angelfish-CROP bump feed points"
puts $out ""
puts $out "# Written by scripts/bump_sources.tcl from the M9 straps of [file tail $odb_file]."
puts $out "# Run it again after any change to the outline or the power grid."
puts $out [format "# Pads of %.0f um, each rail on a grid of at most %.0f um, points %.0f um apart on the straps under each pad." $pad $pitch $spacing]
puts $out ""
puts $out "\[power.sources\]"
foreach rail {VDD VSS} {
  set entries {}
  set count 0
  foreach center $pads($rail) {
    set points [pad_points $center $pad $spacing $straps($rail)]
    if {![llength $points]} {
      error "bump_sources: the $rail pad at $center covers no $rail strap"
    }
    foreach point $points {
      lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    incr count
  }
  puts $out "$rail = \["
  puts $out "  [join $entries ",\n  "],"
  puts $out "\]"
  puts [format "bump_sources: %s, %d pads, %d points" $rail $count [llength $entries]]
}
close $out
puts "bump_sources: wrote $out_file"
