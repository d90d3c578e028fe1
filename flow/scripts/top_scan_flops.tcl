# SCAN FLOPS
# Every flop but two becomes the scan flop of the same drive and Vt, by a
# swap on the database, since scan_replace stops on ASAP7. SDFH keeps QN and
# adds SE and SI, so the function is unchanged with scan_en low.
#
# The clamp enable register stays a plain flop, so shift never moves a
# clamp. The top reset register stays one too, because the clamp enable
# loads from it every cycle and would follow any bit shifted through it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set kept {}
foreach name {u_power_ctrl/clamp_enable u_power_ctrl/reset_n} {
  set inst [$block findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "no register $name to keep off the scan chains"
  }
  lappend kept $inst
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || $inst in $kept} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    utl::error FLW 912 "[$inst getName] is a [$master getName], which has no scan twin"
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

utl::info FLW 913 "Scan flops: [llength $flops] flops swapped for SDFH, [llength $kept] kept off the chains"
