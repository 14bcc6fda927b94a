# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set input $results/5_route.odb
set output $results/5_eco.odb
set route_spef $results/5_eco_route.spef

# Extract the routed database in a session of its own
# OpenRCX rewrites every wire of the database it extracts and drops the
# routers' minimum-area patches, so no database is written after it here.
if {$::env(CROP_ECO_STEP) eq "extract"} {
  file delete $route_spef
  load_design 5_route.odb 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $route_spef
  exit
}

# Read the margins
# The hold margin is 2.5 ps because sign-off's own extraction read hold
# within 0.2 ps of this stage's on the earlier swap trial (3.8 against
# 4.0 ps) and equal to it in signoff-3 (3.0 ps). At 3 ps the release run's
# swaps stopped at 2.9 ps, and the buffering that followed rerouted around
# the whole design.
set hold_margin [expr {[env_var_exists_and_non_empty CROP_ECO_HOLD_MARGIN] ? $::env(CROP_ECO_HOLD_MARGIN) : 2.5}]
set slew_margin [expr {[env_var_exists_and_non_empty CROP_ECO_SLEW_MARGIN] ? $::env(CROP_ECO_SLEW_MARGIN) : 5.0}]
set cap_margin [expr {[env_var_exists_and_non_empty CROP_ECO_CAP_MARGIN] ? $::env(CROP_ECO_CAP_MARGIN) : 5.0}]
set setup_keep [expr {[env_var_exists_and_non_empty CROP_ECO_SETUP_KEEP] ? $::env(CROP_ECO_SETUP_KEEP) : 40.0}]
set setup_floor [expr {[env_var_exists_and_non_empty CROP_ECO_SETUP_FLOOR] ? $::env(CROP_ECO_SETUP_FLOOR) : 15.0}]
set rebuffer [expr {[env_var_exists_and_non_empty CROP_ECO_REBUFFER] ? $::env(CROP_ECO_REBUFFER) : 1}]
set setup_margin [expr {[env_var_exists_and_non_empty CROP_ECO_SETUP_MARGIN] ? $::env(CROP_ECO_SETUP_MARGIN) : 3.0}]
puts [format "eco: hold margin %.1f ps, slew and capacitance margins %.0f%% and %.0f%% of the limit" \
  $hold_margin $slew_margin $cap_margin]

# Read the design and its parasitics at each corner
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {![file exists $route_spef]} {
  error "eco: no parasitics in $route_spef, run the extraction step first"
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $route_spef
}
set block [ord::get_db_block]

# Return the pins that miss a slew or capacitance limit at the slow corner,
# or come within the margin (a percentage of the limit), as {pin limit
# value}.
proc limit_misses {check margin} {
  sta::with_output_to_variable text \
    [list report_check_types -$check -scenes slow -max_count 20000 -no_line_splits]
  if {![regexp {Pin\s+Limit} $text]} {
    error "eco: no $check report: $text"
  }
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name limit value]} {
      continue
    }
    if {$value > $limit * (1.0 - $margin / 100.0)} {
      lappend misses [list $name $limit $value]
    }
  }
  return $misses
}

# Return the worst register clock-pin slew at a corner, in ps.
proc clock_pin_slew {scene_name} {
  set scene [sta::find_scene $scene_name]
  set worst 0.0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Return the figures that the stage judges and reports.
proc measure {} {
  global slew_margin cap_margin
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  dict set figures setup_slow [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  dict set figures hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]]
  dict set figures hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  dict set figures slew_misses [llength [limit_misses max_slew $slew_margin]]
  dict set figures cap_misses [llength [limit_misses max_capacitance $cap_margin]]
  dict set figures clock_slew_slow [clock_pin_slew slow]
  dict set figures clock_slew_fast [clock_pin_slew fast]
  return $figures
}

# Return the reasons why the figures miss, or an empty list.
proc misses {figures} {
  global hold_margin
  set reasons {}
  if {[dict get $figures setup_slow] < 0.0} {
    lappend reasons [format "setup at SS %.1f ps" [dict get $figures setup_slow]]
  }
  foreach corner {slow fast} label {SS FF} {
    if {[dict get $figures hold_$corner] < $hold_margin} {
      lappend reasons [format "hold at %s %.1f ps" $label [dict get $figures hold_$corner]]
    }
  }
  foreach key {slew_misses cap_misses} label {slew capacitance} {
    if {[dict get $figures $key] > 0} {
      lappend reasons "[dict get $figures $key] $label misses at SS"
    }
  }
  return $reasons
}

# Print the figures of a stage.
proc print_figures {stage figures} {
  puts [format "eco: %s setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $stage \
    [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast]]
  puts [format "eco: %s %d slew and %d capacitance misses at SS, clock-pin slew %.1f ps SS, %.1f ps FF" $stage \
    [dict get $figures slew_misses] [dict get $figures cap_misses] \
    [dict get $figures clock_slew_slow] [dict get $figures clock_slew_fast]]
}

set before [measure]
print_figures before $before
set reasons [misses $before]

# Pass the routed database on unchanged
if {$reasons eq ""} {
  file copy -force $input $output
  file copy -force $results/5_route.sdc $results/5_eco.sdc
  puts "eco: routed database needs no repair, passed on unchanged"
  exit
}
puts "eco: repairing [join $reasons {, }]"

# Return the detailed router's count of rule violations in the design. The
# check leaves its markers in the block, so they are dropped again before
# the database is written.
proc routing_markers {file} {
  drt::check_drc -output_file $file -marker_name eco_check
  set category [[ord::get_db_block] findMarkerCategory eco_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Count the routed database's violations
set markers_before [routing_markers $::env(REPORTS_DIR)/5_eco_drc_before.rpt]
puts "eco: routed database, $markers_before routing violations in the router's check"

# Mend hold and slew by Vt swaps
# An ASAP7 cell has the same layout in each flavor, so a swap keeps every
# wire. Faster flavors mend setup and slew, slower ones hold.
set slower {SL L L R}
set faster {R L L SL}

# Return the master of another flavor, or an empty string.
proc flavor_master {inst flavors} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavor] || ![dict exists $flavors $flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[dict get $flavors $flavor]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Return the pin that a report names.
proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

set swapped {}
set swap_log [open $::env(REPORTS_DIR)/5_eco_swaps.rpt w]
proc swap {inst master reason} {
  global swapped swap_log
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "eco: [$inst getName] could not take [$master getName]"
  }
  dict set swapped [$inst getName] 1
  puts $swap_log "[$inst getName] $old -> [$master getName] ($reason)"
}

# Mend setup at SS by faster flavors
# On each path within the setup margin at SS, the three cells of the data
# path with the largest delay that have a faster flavor take it, where the
# worst hold slack through the cell leaves 10 ps over the hold margin. A
# swapped cell is not slowed again for hold below.
set hold_spare [expr {$hold_margin + 10.0}]
proc pin_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
set setup_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] ne [$path_end pin]} {
      set pins [lreverse $pins]
    }
    if {[lindex $pins 0] ne [$path_end pin]} {
      error "eco: a setup path's pins neither start nor end at its endpoint [get_full_name [$path_end pin]]"
    }
    lappend path_pins $pins
  }
  set changes {}
  foreach pins $path_pins {
    # A path's pins run from its endpoint back through the launching
    # register's clock pin into the clock tree. Keep the data path: up to the
    # clock pin, or to an input port.
    set data {}
    foreach pin $pins {
      if {[sta::Pin_is_top_level_port $pin]} {
        break
      }
      lappend data $pin
      if {[get_property $pin is_clock]} {
        break
      }
    }
    set stages {}
    for {set index 0} {$index + 1 < [llength $data]} {incr index} {
      set pin [lindex $data $index]
      set from [lindex $data [expr {$index + 1}]]
      if {![$pin is_driver] || [$from instance] ne [$pin instance]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $changes [$inst getName]] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [flavor_master $inst $faster]
      if {$master eq "" || [get_property $pin slack_min] < $hold_spare} {
        continue
      }
      lappend stages [list [expr {[pin_arrival $pin] - [pin_arrival $from]}] $inst $master]
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
      lassign $stage delay inst master
      dict set changes [$inst getName] [list $inst $master [format "setup round %d, %.1f ps" $round $delay]]
    }
  }
  dict for {name change} $changes {
    swap {*}$change
  }
  incr setup_swaps [dict size $changes]
  puts "eco: setup round $round, [llength $path_pins] paths under the setup margin, [dict size $changes] cells made faster"
  if {[dict size $changes] == 0} {
    break
  }
}
if {$setup_swaps} {
  set figures [measure]
  print_figures "after setup swaps" $figures
}

for {set round 1} {$round <= 10} {incr round} {
  set changes {}

  # Read the pins of every path that misses hold before any other query,
  # because a timing query frees the paths.
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    # Keep the drivers of the data path: from the endpoint back to the
    # launching clock pin or an input port, never the clock tree.
    set all [[$path_end path] pins]
    if {[lindex $all 0] ne [$path_end pin]} {
      set all [lreverse $all]
    }
    set pins {}
    foreach pin $all {
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin is_clock]} {
        break
      }
      if {[$pin is_driver]} {
        lappend pins $pin
      }
    }
    lappend path_pins $pins
  }

  # Slow the cell with most setup slack on each short path
  foreach pins $path_pins {
    set best ""
    set best_slack $setup_keep
    foreach pin $pins {
      if {[get_property $pin is_clock]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $changes [$inst getName]] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [flavor_master $inst $slower]
      if {$master eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best [list $inst $master "hold round $round"]
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set changes [[lindex $best 0] getName] $best
    }
  }
  set hold_swaps [dict size $changes]

  # Strengthen the drivers of slow nets
  foreach miss [limit_misses max_slew $slew_margin] {
    lassign $miss name limit slew
    set pin [find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || [dict exists $changes [$inst getName]] || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set master [flavor_master $inst $faster]
    if {$master ne ""} {
      dict set changes [$inst getName] [list $inst $master [format "slew %.1f ps of %.0f at %s" $slew $limit $name]]
    }
  }

  # Swap once every query is done
  dict for {name change} $changes {
    swap {*}$change
  }
  puts "eco: swap round $round, [llength $path_pins] paths under the hold margin, $hold_swaps cells slowed,\
    [expr {[dict size $changes] - $hold_swaps}] drivers strengthened"

  # Where paths under the hold margin are left with no cell that keeps the
  # setup slack asked for, ask for half as much, down to the floor, before
  # any buffering.
  if {[dict size $changes] == 0 && [llength $path_pins] && $setup_keep > $setup_floor} {
    set setup_keep [expr {max($setup_floor, $setup_keep / 2.0)}]
    puts [format "eco: hold swaps now take cells with %.1f ps of setup slack" $setup_keep]
    continue
  }
  if {[dict size $changes] == 0} {
    break
  }
}
close $swap_log

set after [measure]
print_figures "after swaps" $after
set reasons [misses $after]
set added {}
set rerouted {}
set extra_reasons {}

# Buffer and route incrementally
# Only when swaps fall short: new cells and the nets that they split get new
# wires, and every other cell stays where it is.
set repairable [lsearch -all -inline -not -glob $reasons "setup*"]
if {$repairable ne "" && $rebuffer} {
  puts "eco: swaps leave [join $reasons {, }], buffering"
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  remove_fillers
  global_route -start_incremental

  # Note every cell and every net's pins
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set net_pins [$net getName] [lsort $names]
  }

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Legalize the new and resized cells around the locked rest
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $name
    } elseif {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or moved
  foreach net [$block getNets] {
    set name [$net getName]
    set names {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $cells [$inst getName]]
          || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $names]} {
      lappend rerouted $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [llength $added] cells added, [llength $rerouted] nets to route again"

  global_route -end_incremental

  # Route the changed nets
  # The router also reroutes untouched nets around violations that its first
  # pass finds in the routed database, so every other net's wire is kept aside
  # and put back afterwards. The router's check below shows whether the kept
  # wires still fit the new ones.
  if {[llength $rerouted] > 0} {
    set changed_nets {}
    foreach name $rerouted {
      dict set changed_nets $name 1
    }
    set kept {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [dict exists $changed_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend kept [list $net $copy]
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1
    foreach entry $kept {
      lassign $entry net copy
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $copy attach $net
    }
    puts "eco: wires of [llength $kept] untouched nets put back after the detailed route"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Write the database and its constraints
write_db $output
file copy -force $results/5_route.sdc $results/5_eco.sdc

# Check the routing again
set markers_after [routing_markers $::env(REPORTS_DIR)/5_eco_drc_after.rpt]
puts "eco: $markers_after routing violations in the router's check, $markers_before before"
if {$markers_after > $markers_before} {
  lappend extra_reasons "$markers_after routing violations, $markers_before before"
}

# Extract the new wires after the database is written
if {[llength $rerouted] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/5_eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $results/5_eco.spef
  }
  set after [measure]
}
set reasons [concat [misses $after] $extra_reasons]

# Print the stage report
set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
foreach stream [list stdout $report] {
  puts $stream [format "eco: %-24s %10s %10s" figure before after]
  foreach key {setup_slow hold_slow hold_fast clock_slew_slow clock_slew_fast} \
    label {"setup SS (ps)" "hold SS (ps)" "hold FF (ps)" "clock-pin slew SS (ps)" "clock-pin slew FF (ps)"} {
    puts $stream [format "eco: %-24s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
  }
  foreach key {slew_misses cap_misses} label {"slew misses SS" "capacitance misses SS"} {
    puts $stream [format "eco: %-24s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
  }
  puts $stream [format "eco: %-24s %10s %10d" "cells swapped" "" [dict size $swapped]]
  puts $stream [format "eco: %-24s %10s %10d" "cells added" "" [llength $added]]
  puts $stream [format "eco: %-24s %10s %10d" "nets routed again" "" [llength $rerouted]]
}
close $report

# Compare the wires of every net outside the ECO
set except_file $results/5_eco_nets.txt
set stream [open $except_file w]
puts -nonewline $stream [join $rerouted "\n"]
close $stream
set ::env(CROP_WIRES_BEFORE) $input
set ::env(CROP_WIRES_AFTER) $output
set ::env(CROP_WIRES_EXCEPT) $except_file
set compared [catch {
  exec $::env(OPENROAD_EXE) -no_splash -no_init -exit $::env(CROP_ROOT)/scripts/compare_wires.tcl >@ stdout 2>@ stderr
}]
if {$compared} {
  lappend reasons "wires changed outside the ECO"
}

if {$reasons ne ""} {
  file delete $output $results/5_eco.sdc
  puts "eco: FAIL, [join $reasons {, }]"
  exit 1
}
puts "eco: PASS, [dict size $swapped] cells swapped, [llength $added] added, written to $output"
