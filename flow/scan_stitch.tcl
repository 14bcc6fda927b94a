# Scan chain stitching

# Eight chains, stitched by location after global placement: seven on clk
# and one on aclk, so that no chain crosses clocks. Each clk chain takes one
# slice of the die from west to east and runs back and forth in bands.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set clk_chains 7
set band [expr {round(5.4 * $dbu)}]

# Trace a clock pin through gates and buffers back to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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

# sort the scan flops by clock domain
set flops(clk) {}
set flops(aclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# Order flops in bands from south to north, alternating direction.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order a slice branch by branch of the clock tree, each branch in bands.
# Flops behind different clock gates sit on different subtrees, whose arrivals
# differ by tens of picoseconds, and a scan hop between them needs hold
# buffers. Keeping each branch together leaves one such hop for each branch.
proc by_branch {entries band} {
  set branches [dict create]
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $entry
  }
  set keyed {}
  dict for {name members} $branches {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      lassign $entry inst x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend keyed [list {} [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  set ordered {}
  foreach group [serpentine_groups $keyed $band] {
    lappend ordered {*}[serpentine $group $band]
  }
  return $ordered
}

# Order branches by their centres, in bands as for flops.
proc serpentine_groups {keyed band} {
  set rows {}
  foreach entry $keyed {
    lassign $entry unused x y members
    set row [expr {$y / (8 * $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend rows [list $row $key $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# cut the clk flops into slices of equal count from west to east
set chains {}
set sorted [lsort -integer -index 1 $flops(clk)]
set count [llength $sorted]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [by_branch [lrange $sorted $first $last] $band]
}
lappend chains [by_branch $flops(aclk) $band]

# Add a buffer at a location, from one net to another.
proc add_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the net on an output pin, creating one if it has none.
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell or buffer that drives nothing, then whatever fed it alone.
proc remove_unloaded {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    error "scan_stitch: [$inst getName] ($master) would be left driving nothing"
  }
  set input NULL
  if {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
  }
  set output [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : [string match TIELO* $master] ? "L" : "Y"}]] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
    remove_unloaded [[lindex [$input getITerms] 0] getInst]
  }
}

# stitch each chain from scan_in to scan_out
set chain 0
foreach order $chains {
  if {![llength $order]} {
    error "scan_stitch: chain $chain has no flops"
  }
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

  # buffer the scan input at its port
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  set head [odb::dbNet_create $block scan_chain${chain}_head]
  add_buffer $block $buffer_master scan_in${chain}_buffer $scan_in $head $x $y
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] scan_chain${chain}_[$inst getId]]
  }

  # drive the scan output from the last flop in place of its tie cell
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unloaded $inst
    }
  }
  lassign [[lindex $order end] getLocation] x y
  add_buffer $block $buffer_master scan_out${chain}_buffer $previous $scan_out $x $y
  puts "scan_stitch: chain $chain, [llength $order] flops"
  incr chain
}

# connect the new buffers to the supplies
global_connect
