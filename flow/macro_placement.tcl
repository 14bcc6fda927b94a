# Macro row

# The nine macros stand in one row, flush with the core's north edge. From
# west to east: pixel 0 pair, pixel 1 pair, pointer map, pixel 2 pair,
# pixel 3 pair. The pins of a fakeram lie on its west edge, so the west macro
# of each pair is mirrored and both face one shared pin channel. The pointer
# map has a channel of its own on its west side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(CROP_MACRO_CHANNEL) * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# Keep the macro pins on M4 tracks, which place_macro would otherwise snap to
# by moving the row past the core edge.
set track [[[ord::get_db_tech] findLayer M4] getPitchY]

# find the macros by instance name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_color_p([0-3])_(lo|hi)[./]} $name -> pixel half]} {
    set macro(p$pixel,$half) $inst
  } elseif {[regexp {u_pointer_map[./]} $name]} {
    set macro(pointer) $inst
  } else {
    error "macro_placement: no place planned for $name"
  }
}

# one group a pixel pair, and the pointer map with its channel
set groups {}
foreach pixel {0 1} {
  lappend groups [list $macro(p$pixel,lo) MY $channel $macro(p$pixel,hi) R0]
}
lappend groups [list {} {} $channel $macro(pointer) R0]
foreach pixel {2 3} {
  lappend groups [list $macro(p$pixel,lo) MY $channel $macro(p$pixel,hi) R0]
}

# Stand the groups back to back and share the spare width out to both ends,
# so that every channel has one mouth and no narrow slot of rows opens
# between the macros.
set row_width 0
foreach group $groups {
  foreach {inst orientation space} $group {
    if {$inst ne ""} {
      incr row_width [[$inst getMaster] getWidth]
    }
    if {$space ne ""} {
      incr row_width $space
    }
  }
}
set spare [expr {[$core dx] - $row_width}]
if {$spare < 0} {
  error "macro_placement: the row is [expr {$row_width / double($dbu)}] um, wider than the core"
}
set end [expr {($spare / 2) / $site * $site}]

# place west to east, flush with the north edge
set x [expr {[$core xMin] + $end}]
foreach group $groups {
  foreach {inst orientation space} $group {
    if {$inst ne ""} {
      set master [$inst getMaster]
      set y [expr {([$core yMax] - [$master getHeight]) / $track * $track}]
      place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orientation
      $inst setPlacementStatus FIRM
      puts [format "macro_placement: %s at %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
      incr x [$master getWidth]
    }
    if {$space ne ""} {
      incr x $space
    }
  }
}

# Keep global placement out of the pin channels and their mouths with soft
# blockages, so that hold buffers still legalize there later and the wide
# buses enter the channels without a crowd of cells at their mouths.
set mouth [expr {round(6.0 * $dbu)}]
set row_bottom [expr {[$core yMax] - [[$macro(pointer) getMaster] getHeight]}]
foreach key [array names macro] {
  if {[string match *hi $key]} {
    continue
  }
  set box [$macro($key) getBBox]
  if {[$macro($key) getOrient] eq "MY"} {
    set west [$box xMax]
    set east [expr {$west + $channel}]
  } else {
    set east [$box xMin]
    set west [expr {$east - $channel}]
  }
  set blockage [odb::dbBlockage_create $block $west $row_bottom $east [$core yMax]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block [expr {$west - $mouth}] [expr {$row_bottom - $mouth}] [expr {$east + $mouth}] $row_bottom]
  $blockage setSoft
}
