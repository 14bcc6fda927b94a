# Threshold-voltage ECO on the routed database

# Every ASAP7 cell has the same layout in LVT, RVT and SLVT apart from its
# implant, so a swap between flavors keeps every wire. The misses that extraction
# shows are mended that way: slower RVT cells on short paths that miss hold, and
# stronger SLVT drivers on nets and clock branches whose slew is over the limit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(CROP_FLOW)/corner_report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Annotate extracted parasitics at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# Time the functional mode as sign-off does, with scan_en held low. The flow's
# constraints leave it free.
read_sdc $::env(CROP_ROOT)/constraints/crop_func.sdc
report_corner_slack 5_4_eco_before

# Return the instance of a flavor, or an empty string.
proc flavor_master {inst flavor} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavor" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc swap {inst master reason} {
  set old [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "eco_swap: [$inst getName] could not take [$master getName]"
  }
  puts "eco_swap: [$inst getName] $old -> [$master getName] ($reason)"
}

proc db_inst {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Slow the short paths that miss hold
# Each round takes, on every failing path, the LVT cell with the most setup
# slack and makes it RVT. Cells with less than 40 ps of setup slack stay.
set hold_margin 4
set setup_keep 40
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # Read every path's output pins first, since a timing query invalidates the
  # paths
  set path_pins {}
  foreach path_end $paths {
    set names {}
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_top_level_port $pin]} {
        lappend names [get_full_name $pin]
      }
    }
    lappend path_pins $names
  }

  set done {}
  set changed 0
  foreach names $path_pins {
    set best ""
    set best_slack 0
    foreach name $names {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [db_inst $pin]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $done [$inst getName]]} {
        continue
      }
      set master [flavor_master $inst R]
      if {$master eq "" || ![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $setup_keep && $slack > $best_slack} {
        set best [list $inst $master]
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      lassign $best inst master
      dict set done [$inst getName] [list $inst $master]
    }
  }

  # Swap once the paths are read, since a swap invalidates them
  foreach entry [dict values $done] {
    lassign $entry inst master
    swap $inst $master "hold round $round"
    incr changed
  }
  puts "eco_swap: hold round $round, [llength $paths] paths under $hold_margin ps, $changed cells made RVT"
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}

# Strengthen the drivers of slow nets
# Nets whose slew at a load is within 20 ps of the Liberty limit of 320 ps
# get an SLVT driver.
set slew_limit 300
set strengthened {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew < $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $strengthened [$inst getName]]} {
    continue
  }
  set master [flavor_master $inst SL]
  if {$master ne ""} {
    dict set strengthened [$inst getName] 1
    swap $inst $master [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
  }
}
puts "eco_swap: [dict size $strengthened] drivers of slow nets made SLVT"

# Strengthen the clock branches with slow edges
# Sign-off holds register clock pins to 60 ps at TT, where edges are sharper
# than at SS, so a branch whose SS slew reaches 60 ps gets an SLVT driver.
set clock_limit 60
set clock_drivers {}
set clock_slews {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin] $pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 9] {
  puts [format "eco_swap: clock pin slew %.1f ps at %s" {*}[lrange $entry 0 1]]
}
foreach entry $clock_slews {
  lassign $entry slew name pin
  if {$slew < $clock_limit} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $clock_drivers [$inst getName]]} {
    continue
  }
  set master [flavor_master $inst SL]
  if {$master ne ""} {
    dict set clock_drivers [$inst getName] 1
    swap $inst $master [format "clock slew %.1f ps at %s" $slew $name]
  }
}
puts "eco_swap: [dict size $clock_drivers] clock drivers made SLVT"

report_corner_slack 5_4_eco_after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
