# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQN becomes the SDFH of the same drive and flavour, whose QN is the
# same while SE is low. SI stays open until the chains are stitched after
# global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavour"]
  }
}

foreach flop $flops {
  lassign $flop inst scan_master_name
  set name [$inst getName]
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No master $scan_master_name for $name."
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.unswapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}
utl::info FLW 921 "Swapped [llength $flops] flops to scan flops."

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  utl::error FLW 922 "Registers without a scan twin: [lrange $plain 0 9]"
}
