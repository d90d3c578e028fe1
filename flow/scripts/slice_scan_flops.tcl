# SCAN FLOPS
# Every flop becomes the scan flop of the same drive and Vt. scan_replace
# stops on ASAP7, so the swap is done on the database. SDFH has the pins of
# DFFHQN plus SE and SI, and keeps QN, so the function is unchanged with
# scan_en low. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    utl::error FLW 901 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
}

foreach entry $flops {
  lassign $entry inst scan_name
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::info FLW 902 "Scan flops: [llength $flops] flops swapped for SDFH"
