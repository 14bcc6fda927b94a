# SLVT share of the standard cells

set limit 25.0

if {![info exists ::env(CROP_CHECK_ODB)] || ![file exists $::env(CROP_CHECK_ODB)]} {
  puts "vt_share: FAIL, no database (CROP_CHECK_ODB)"
  exit 1
}
puts "vt_share: reading $::env(CROP_CHECK_ODB)"
read_db $::env(CROP_CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: FAIL, no block in $::env(CROP_CHECK_ODB)"
  exit 1
}

# Count cells by flavor, leaving out taps, fillers and decaps.
array set count {LVT 0 RVT 0 SLVT 0}
array set area {LVT 0.0 RVT 0.0 SLVT 0.0}
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller] || [string match DECAP* [$master getName]]} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { set flavor SLVT }
    {_ASAP7_75t_L$} { set flavor LVT }
    {_ASAP7_75t_R$} { set flavor RVT }
    default {
      lappend unknown [$master getName]
      continue
    }
  }
  incr count($flavor)
  set area($flavor) [expr {$area($flavor) + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $unknown]} {
  puts "vt_share: FAIL, [llength $unknown] cells of no ASAP7 flavor, such as [lindex $unknown 0]"
  exit 1
}

# Report
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set total_area [expr {$area(LVT) + $area(RVT) + $area(SLVT)}]
if {!$cells} {
  puts "vt_share: FAIL, no standard cells"
  exit 1
}
puts [format "vt_share: %-6s %8s %8s %8s" flavor cells share area]
foreach flavor {LVT RVT SLVT} {
  puts [format "vt_share: %-6s %8d %7.1f%% %7.1f%%" $flavor $count($flavor) \
    [expr {100.0 * $count($flavor) / $cells}] [expr {100.0 * $area($flavor) / $total_area}]]
}
puts "vt_share: $cells standard cells, $physical taps and fillers left out"

set share [expr {100.0 * $count(SLVT) / $cells}]
if {$share > $limit} {
  puts [format "vt_share: FAIL, SLVT %.1f%% of the cells, at most %.0f%%" $share $limit]
  exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of the cells, at most %.0f%%" $share $limit]
