# Release 1.1 ECO on 1.0's database

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(CROP_ECO1_BASE)
set results $::env(RESULTS_DIR)
set step $::env(CROP_ECO1_STEP)
set changed_file $results/eco1_nets.txt
set removed_file $results/eco1_fillers.txt
set locked_file $results/eco1_locked.txt

# Return the lines of a file.
proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

# Write a list, one item a line.
proc write_lines {path items} {
  set stream [open $path w]
  puts -nonewline $stream [join $items "\n"]
  close $stream
}

if {$step eq "edit"} {
  # Read 1.0's database
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $base/6_final.odb
  read_sdc $base/6_final.sdc
  source $::env(LAYER_PARASITICS_FILE)
  set block [ord::get_db_block]
  source $::env(CROP_ECO1_POINTS)

  # Return a net by name, or stop.
  proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco1: no net $name"
    }
    return $net
  }

  # Return a new cell, unplaced.
  proc add_cell {master_name name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
      error "eco1: could not create $name"
    }
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    return $inst
  }

  # Insert the reserved-bit check behind each field's legality net
  # Where the net says the field is illegal, an OR with two NANDs of the
  # reserved bits' QN outputs makes it illegal too when any bit is set. A
  # net that says legal gets ANDs of the QN outputs.
  set cells {
    illegal {NAND3x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L OR3x1_ASAP7_75t_L}
    legal {AND3x1_ASAP7_75t_L AND2x2_ASAP7_75t_L AND3x1_ASAP7_75t_L}
  }
  set added {}
  set changed {}
  foreach point $eco1_points {
    lassign $point field old_name polarity reserved
    lassign [dict get $cells $polarity] low_master high_master join_master
    set stem eco1_field$field
    set old [find_net $old_name]
    set reserved_nets [lmap name $reserved {find_net $name}]
    if {[llength [$old getBTerms]] > 0} {
      error "eco1: $old_name reaches a port"
    }

    # Move the loads to the new net
    # No net may share a cell's name: OpenSTA reads the SPEF node
    # NET:NUMBER as pin NUMBER of a cell NET and drops its parasitics.
    set new [odb::dbNet_create $block ${stem}_checked]
    set low [odb::dbNet_create $block ${stem}_low]
    set high [odb::dbNet_create $block ${stem}_high]
    set moved 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      $iterm connect $new
      incr moved
    }

    lappend added [add_cell $low_master ${stem}_low_reserved \
      [list A [lindex $reserved_nets 0] B [lindex $reserved_nets 1] C [lindex $reserved_nets 2] Y $low]]
    lappend added [add_cell $high_master ${stem}_high_reserved \
      [list A [lindex $reserved_nets 3] B [lindex $reserved_nets 4] Y $high]]
    lappend added [add_cell $join_master ${stem}_check \
      [list A $old B $low C $high Y $new]]
    lappend changed $old_name ${stem}_checked ${stem}_low ${stem}_high {*}$reserved
    puts "eco1: field $field, $old_name ($polarity) now passes through ${stem}_check to $moved loads"
  }

  # Place the new cells
  # Each cell goes to the free sites nearest the middle of the pins that it
  # joins, on sites that only fill cells take. Those fill cells are removed,
  # and no other cell moves.
  set site_rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict lappend site_rows $row_y [list $row_x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $site_rows]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDY] <= $row_height && [dict exists $site_rows [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      continue
    }
    foreach row_y $row_ys {
      if {$row_y + $row_height > [$box yMin] && $row_y < [$box yMax]} {
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Note the M2 shapes of every net that keeps its wire
  # A new cell under another net's M2 wire can leave the router no way onto
  # its pins, and the held wires can't move, so such sites are not used.
  set m2 [[ord::get_db_tech] findLayer M2]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set m2_shapes {}
  set changed_nets {}
  foreach name $changed {
    dict set changed_nets $name 1
  }
  foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]]} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m2} {
          dict lappend m2_shapes [expr {[$box yMin] / $row_height}] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $m2} {
          continue
        }
        dict lappend m2_shapes [expr {[$shape yMin] / $row_height}] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::delete_dbWirePathItr $paths
  }

  # Return 1 if no other net's M2 crosses a signal pin of the cell at a place.
  proc pins_open {inst x y orient} {
    global m2_shapes row_height
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set x1 [expr {[$box xMin] - 40}]
      set x2 [expr {[$box xMax] + 40}]
      for {set row [expr {[$box yMin] / $row_height - 1}]} {$row <= [$box yMax] / $row_height} {incr row} {
        if {![dict exists $m2_shapes $row]} {
          continue
        }
        foreach shape [dict get $m2_shapes $row] {
          lassign $shape sx1 sy1 sx2 sy2
          if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < [$box yMax] && $sy2 > [$box yMin]} {
            return 0
          }
        }
      }
    }
    return 1
  }

  # Return the middle of the pins that a cell joins, other than its own.
  proc pin_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      error "eco1: [$inst getName] has no placed neighbour"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }

  # Return the nearest free place for a width, as {x y orient distance}.
  proc free_place {inst target_x target_y width} {
    global site_rows taken
    set best {}
    dict for {row_y rows} $site_rows {
      set dy [expr {abs($row_y - $target_y)}]
      if {$best ne "" && $dy >= [lindex $best 3]} {
        continue
      }
      set blocked [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      foreach row $rows {
        lassign $row row_x site count orient
        set sites [expr {($width + $site - 1) / $site}]
        set first [expr {max(0, min($count - $sites, round(double($target_x - $row_x) / $site)))}]
        # Walk outwards from the target site
        for {set step 0} {$step < $count} {incr step} {
          foreach index [list [expr {$first + $step}] [expr {$first - $step}]] {
            if {$index < 0 || $index + $sites > $count} {
              continue
            }
            set x [expr {$row_x + $index * $site}]
            set distance [expr {abs($x - $target_x) + $dy}]
            if {$best ne "" && $distance >= [lindex $best 3]} {
              continue
            }
            set clear 1
            foreach span $blocked {
              if {[lindex $span 0] < $x + $sites * $site && [lindex $span 1] > $x} {
                set clear 0
                break
              }
            }
            if {$clear && [pins_open $inst $x $row_y $orient]} {
              set best [list $x $row_y $orient $distance]
            }
          }
          if {$best ne "" && abs($step * $site) + $dy > [lindex $best 3]} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      error "eco1: no free place for width $width"
    }
    return $best
  }

  # Place the joins first, then the reserved-bit gates beside their flops
  set order [concat [lsearch -all -inline -glob [lmap inst $added {$inst getName}] *_check] \
    [lsearch -all -inline -glob -not [lmap inst $added {$inst getName}] *_check]]
  set removed {}
  foreach name $order {
    set inst [$block findInst $name]
    lassign [pin_middle $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    lassign [free_place $inst $target_x $target_y $width] x y orient distance
    set height [[$inst getMaster] getHeight]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        lappend removed [$other getName]
        odb::dbInst_destroy $other
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    puts [format "eco1: %s at (%.3f, %.3f) um, %.3f um from the middle of its pins" $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
  }

  # Fill the sites left over beside the new cells, and join the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Drop the wires of every net whose pins changed
  foreach name $changed {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_lines $changed_file $changed
  write_lines $removed_file $removed

  # Note the locked cells, since DEF writes them as FIXED and reads them back as FIRM
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      lappend locked [$inst getName]
    }
  }
  write_lines $locked_file $locked
  puts "eco1: [llength $added] cells added, [llength $removed] fill cells removed,\
    [llength $changed] nets to route"
  write_def $results/eco1_edit.def
  write_db $results/eco1_edit.odb
  exit
}

if {$step eq "route"} {
  # Route the changed nets
  # The first route reads the edited design, each later one the design that
  # the route before it wrote, from DEF: holding the other nets as special
  # wiring stops the detailed router from revisiting them, and it crashed on a
  # database read from .odb here.
  set attempt $::env(CROP_ECO1_ATTEMPT)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {$attempt == 1} {
    read_def $results/eco1_edit.def
  } else {
    read_def $results/eco1_route_[expr {$attempt - 1}].def
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name [read_lines $locked_file] {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  set changed {}
  foreach name [read_lines $changed_file] {
    dict set changed $name 1
  }
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]

  # Hold every other net as special wiring, and keep its wire aside.
  proc hold_nets {} {
    global block changed path path_shape
    set held {}
    set shapes 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net isSpecial]} {
        continue
      }
      set copy [odb::dbWire_create $block]
      $copy append $wire
      set special [odb::dbSWire_create $net ROUTED]
      set paths [odb::new_dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
              odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
              odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
          } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      odb::delete_dbWirePathItr $paths
      odb::dbWire_destroy $wire
      $net setSpecial
      lappend held [list $net $copy $special]
    }
    puts "eco1: [llength $held] nets held as $shapes special shapes, [dict size $changed] nets to route"
    return $held
  }

  # Put the held wires back.
  proc release_nets {held} {
    foreach entry $held {
      lassign $entry net copy special
      odb::dbSWire_destroy $special
      $net clearSpecial
      $copy attach $net
    }
  }

  if {[env_var_exists_and_non_empty CROP_ECO1_DRY]} {
    hold_nets
    exit
  }

  # Route again the nets that the check before found markers on, around an
  # obstruction over every marker that any check found so far
  # The detailed router does not apply its corner rules to special wiring, so
  # a route is checked in a session of its own (step check), with every wire
  # back in place.
  set obstructions {}
  if {$attempt > 1} {
    foreach line [read_lines $results/eco1_obstructions.txt] {
      lassign $line layer x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    foreach name [read_lines $results/eco1_reroute_[expr {$attempt - 1}].txt] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco1: route $attempt, [llength $obstructions] obstructions"
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set drc_report $::env(REPORTS_DIR)/6_0_eco1_route_${attempt}_drc.rpt
  set held [hold_nets]
  global_route -allow_congestion -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 32 -verbose 1
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  release_nets $held
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {$violations > 0} {
    write_db $results/eco1_route_failed.odb
    error "eco1: $violations violations left by the detailed route, see $drc_report"
  }
  write_def $results/eco1_route_$attempt.def
  write_db $results/eco1_route_$attempt.odb
  exit
}

if {$step eq "check"} {
  # The router's check around the changed nets of one route, in a session of
  # its own
  # Each marker between a changed net and another net becomes an obstruction,
  # 40 nm wider all round, for the routes after this one, and its changed nets
  # are routed again. A marker within one net is of the kind that 1.0's
  # database holds hundreds of (Routing runs, The router's markers).
  set attempt $::env(CROP_ECO1_ATTEMPT)
  read_db $results/eco1_route_$attempt.odb
  set block [ord::get_db_block]
  set changed {}
  foreach name [read_lines $changed_file] {
    dict set changed $name 1
  }

  # Boxes around the changed nets' wires and pins, 1 um wider all round,
  # merged where they overlap
  set margin 1000
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  dict for {name -} $changed {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "eco1: $name has no wire"
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
      }
    }
    odb::delete_dbWirePathItr $paths
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set kept {}
      foreach other $out {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
          set x1 [expr {min($x1, $ox1)}]
          set y1 [expr {min($y1, $oy1)}]
          set x2 [expr {max($x2, $ox2)}]
          set y2 [expr {max($y2, $oy2)}]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set out [concat $kept [list [list $x1 $y1 $x2 $y2]]]
    }
    set boxes $out
  }
  set area 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / 1e6}]
  }
  puts [format "eco1: check %d, %d boxes around %d changed nets, %.0f um2" $attempt [llength $boxes] \
    [dict size $changed] $area]

  # Check each box, and keep the markers between a changed net and another net
  set report $::env(REPORTS_DIR)/6_0_eco1_check_$attempt.rpt
  set stream [open $report w]
  close $stream
  set markers {}
  set index 0
  foreach box $boxes {
    set part $report.[incr index]
    file delete $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
      error "eco1: the router's check wrote no report for box $index"
    }
    set stream [open $part]
    set text [read $stream]
    close $stream
    file delete $part
    set all [regexp -all -line {^\s*violation type:} $text]
    set found [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    if {[llength $found] != 8 * $all} {
      error "eco1: [expr {[llength $found] / 8}] of $all markers in box $index parsed"
    }
    foreach {-> type sources x1 y1 x2 y2 layer} $found {
      if {[llength $sources] < 2} {
        continue
      }
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed [string map {\\ {}} $name]]} {
          lappend nets [string map {\\ {}} $name]
        }
      }
      if {$nets ne ""} {
        dict set markers [list $type $layer $x1 $y1 $x2 $y2] $nets
      }
    }
  }

  set lines {}
  set obstructions {}
  set again {}
  dict for {marker nets} $markers {
    lassign $marker type layer x1 y1 x2 y2
    lappend lines "$type on $layer at ($x1, $y1) - ($x2, $y2) um, [join $nets {, }]"
    lappend obstructions [list $layer [expr {round($x1 * 1000) - 40}] [expr {round($y1 * 1000) - 40}] \
      [expr {round($x2 * 1000) + 40}] [expr {round($y2 * 1000) + 40}]]
    foreach name $nets {
      dict set again $name 1
    }
  }
  write_lines $report $lines
  foreach line $lines {
    puts "eco1: $line"
  }
  puts "eco1: check $attempt, [llength $lines] markers between a changed net and another net"
  set previous {}
  if {$attempt > 1} {
    set previous [read_lines $results/eco1_obstructions.txt]
  }
  write_lines $results/eco1_obstructions.txt [concat $previous $obstructions]
  write_lines $results/eco1_reroute_$attempt.txt [dict keys $again]
  write_lines $results/eco1_check_$attempt.count [list [llength $lines]]
  exit
}

if {$step eq "markers"} {
  # Count the detailed router's own markers on a database
  read_db $::env(CROP_ECO1_ODB)
  set report $::env(CROP_ECO1_OUT)
  file delete $report
  drt::check_drc -output_file $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  set types {}
  foreach {-> type} [regexp -all -inline -line {^\s*violation type: (.*)$} $text] {
    dict incr types $type
  }
  puts "eco1: $count markers in the router's check of [file tail $::env(CROP_ECO1_ODB)]: $types"
  write_lines $report.count [list $count]

  # Count the markers between a changed net and another net
  set changed {}
  foreach name [read_lines $changed_file] {
    dict set changed $name 1
  }
  set between 0
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    if {[llength $sources] < 2} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed [string map {\\ {}} $name]]} {
        incr between
        break
      }
    }
  }
  puts "eco1: $between of them between a net of the ECO and another net"
  write_lines $report.between [list $between]
  exit
}
