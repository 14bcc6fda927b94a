# Scan flop swap

# Replace each DFFHQN by the SDFH of the same drive, by odb. The kit's
# scan_replace crashes on ASAP7, and both cells have only QN, so the
# function pins carry over by name. Scan inputs are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFH${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  # record the function pins' nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Fail on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    error "scan_swap: [$inst getName] is a [$master getName] with no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped to SDFH"
