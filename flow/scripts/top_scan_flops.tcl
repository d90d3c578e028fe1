# SCAN FLOPS
# Every flop but the clamp enable and reset registers becomes the scan flop of
# the same drive and Vt, by a swap on the database, since scan_replace stops on
# ASAP7. SDFH keeps QN and adds SE and SI, so the function is unchanged with
# scan_en low.
#
# The clamp enable registers, the central one and one beside each slice, stay
# plain flops, so shift never moves a clamp. The top reset register and the
# clamp request register stay plain too, because the clamp enables load from
# them every cycle and would follow any bit shifted through them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set slices 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "oit_slice"} {
    incr slices
  } elseif {[$master isSequential] && [string match *clamp_enable* [$inst getName]]} {
    lappend kept $inst
  }
}
if {$slices == 0 || [llength $kept] != $slices + 1} {
  utl::error FLW 911 "[llength $kept] clamp enable registers for $slices slices, expected one per slice and the central one"
}

foreach name {{u_power_ctrl/reset_n$_DFF_P_} {u_power_ctrl/srt_clamp_q$_DFF_P_}} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    utl::error FLW 920 "no register $name to keep off the scan chains"
  }
  lappend kept $register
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
