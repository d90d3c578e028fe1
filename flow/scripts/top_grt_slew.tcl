# SLEW AFTER THE GLOBAL ROUTE
# The global route's slew repair runs before its incremental reroutes, and
# in the crowded west margin those reroutes take a few nets round the north
# margin (2.6 times their length in the trial before run t12), where they
# break the slew limit with no repair left. Their drivers are made stronger
# here, one size step a round, and only the nets that legalisation touches
# are routed again. A net whose driver has no stronger size left gets a
# BUFx12f at the guide box farthest from its pins, the far end of its
# detour, so that the driver and the buffer each drive half of it.
set stronger {
  INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8 INVx8 INVx11
  BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12f BUFx10 BUFx12f
  BUFx12 BUFx16f BUFx12f BUFx16f
}

proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# FAR END OF A DETOUR
proc split_at_far_end {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return 0
  }
  set net [$output getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set best ""
  set best_distance -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [tcl::mathfunc::min {*}[lmap pin $pins { expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])} }]]
    if {$distance > $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  if {$best eq "" || $best_distance < 40 * $dbu} {
    return 0
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] slew_far_buffer_[incr ::slew_far_count]]
  set far_net [odb::dbNet_create $block slew_far_net_$::slew_far_count]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      $iterm disconnect
      $iterm connect $far_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [lindex $best 0] [lindex $best 1]
  $buffer setPlacementStatus PLACED
  global_connect
  utl::info FLW 930 [format "Slew after global route: %s split at %.1f %.1f um" [$net getName] \
    [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]
  return 1
}

set block [ord::get_db_block]
set ::slew_far_count 0
set resized 0
for {set round 1} {$round <= 6} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] == 0} {
    break
  }
  global_route -start_incremental
  set changed 0
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> cell flavour] || ![dict exists $stronger $cell]} {
      if {[split_at_far_end $inst]} {
        incr changed
      } else {
        utl::warn FLW 927 "Slew after global route: $name ($master) has no stronger size and no net to split"
      }
      continue
    }
    set new [[ord::get_db] findMaster [dict get $stronger $cell]$flavour]
    if {$new eq "NULL"} {
      utl::warn FLW 927 "Slew after global route: no [dict get $stronger $cell]$flavour for $name"
      continue
    }
    $inst swapMaster $new
    incr changed
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$round.rpt
  estimate_parasitics -global_routing
  incr resized $changed
  utl::info FLW 928 "Slew after global route: round $round, [llength $drivers] drivers, $changed made stronger"
  if {$changed == 0} {
    break
  }
}
utl::info FLW 929 [format "Slew after global route: %d drivers made stronger, %d slew violations left, setup %.1f ps, hold %.1f ps" \
  $resized [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_check_types -max_slew -violators
