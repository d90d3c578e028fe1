# FUNCTIONAL ECO OF THE TOP
# Adds the cells of a patch (eco/*.patch, written by eco/make_patch.py from the
# top's synthesis of the new RTL) to release 1.1's routed top. No start cell is moved or
# removed: the new cells are placed in free sites beside the logic they join,
# with every other cell held where it is; the new registers become scan flops
# on the nearest top chain and take their clock from the nearest leaf buffer
# of the tree; only the nets that the patch touched lose their wires and are
# routed again, around every other net's wires.
#
# Environment: ECO_PATCH (the patch), and the flow's own variables. The start
# database and its constraints are 5_4_start.odb and 5_4_start.sdc of this
# variant's results, copies of release 1.1's 6_final.odb and 6_final.sdc.
# It writes 5_5_function_eco.odb and its extraction, which the repair step
# reads (top_function_eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl

set fill_cells $::env(FILL_CELLS)
set patch_file $::env(ECO_PATCH)
set route_end_iter [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? \
  $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
erase_non_stage_variables route
load_design 5_4_start.odb 5_4_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# One extraction, read for each corner, as in the route stage's ECO
proc extract_for_timing {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set stream [open $script w]
  puts $stream [list read_db $odb]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}] \
    $script >& $::env(LOG_DIR)/${name}_extraction.log
  if {$name eq "5_4_start"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}
proc report_timing_figures {when} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 970 [format "ECO %s, corner %s: setup %.1f ps, hold %.1f ps" $when $corner \
      [sta::worst_slack_corner $corner max] [sta::worst_slack_corner $corner min]]
  }
  utl::info FLW 971 [format "ECO %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, slew %d, capacitance %d" \
    $when [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
namespace eval sta {
  proc worst_slack_corner {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      return 0.0
    }
    return [get_property [lindex $paths 0] slack]
  }
}

extract_for_timing $::env(RESULTS_DIR)/5_4_start.odb 5_4_start
report_timing_figures start

# NAMES
# The database keeps a bracket of a name behind a backslash.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc fail {text} {
  utl::error FLW 972 "functional ECO: $text"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc output_iterm {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# PATCH
set instance ""
set joins {}
set splits {}
set cells {}
set stream [open $patch_file]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    module { set module_name [lindex $words 1] }
    instance { set instance [lindex $words 1] }
    join - scan { lappend joins $words }
    split { lappend splits [lrange $words 1 3] }
    cell { lappend cells [lrange $words 1 end] }
    default { fail "unread line in $patch_file: $line" }
  }
}
close $stream
if {![info exists module_name] || $instance eq "" || [llength $cells] == 0} {
  fail "$patch_file names no module, no instance or no cell"
}
utl::info FLW 973 "functional ECO: [llength $cells] cells of $instance, [llength $splits] nets split, [llength $joins] joins"

# Every start cell but the fill, with its place and cell, for the check at the end
set ::start_insts {}
set ::start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lappend ::start_insts $inst
  dict set ::start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::touched_nets {}
set ::new_insts {}

# SPLITS
# Each split net's driver moves to a new net, the port before the select; the
# driver's place is the anchor by which copies are chosen.
set port_nets {}
set anchor_x 0
set anchor_y 0
foreach split $splits {
  lassign $split name in out
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail "no net $name to split"
  }
  set driver [output_iterm $net]
  set location [center [$driver getInst]]
  incr anchor_x [lindex $location 0]
  incr anchor_y [lindex $location 1]
  set before [odb::dbNet_create $block [db_name $instance/$in]]
  $driver disconnect
  $driver connect $before
  dict set port_nets $in $before
  dict set port_nets $out $net
  lappend ::touched_nets $net $before
}
if {[llength $splits] == 0} {
  fail "the patch splits no net, so nothing places its cells"
}
set anchor [list [expr {$anchor_x / [llength $splits]}] [expr {$anchor_y / [llength $splits]}]]

# COPIES
# A net and its copies through buffers (and pairs of inverters), each with its
# driver's place; the copy of the same polarity driven nearest to the anchor
# is taken.
proc copies {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set next [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
    lappend found {*}[copies [$output getNet] $next]
  }
  return $found
}
proc driver_place {net} {
  # A port drives the net where it has no driving cell
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return [center [[output_iterm $net] getInst]]
}
proc nearest_copy {name anchor} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail "no net $name to join"
  }
  set best ""
  set best_distance -1
  foreach entry [copies $net 0] {
    lassign $entry copy polarity
    if {$polarity != 0} {
      continue
    }
    set d [distance [driver_place $copy] $anchor]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $copy
      set best_distance $d
    }
  }
  utl::info FLW 974 [format "functional ECO: %s joins %s, driven %.1f um from the anchor" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  return $best
}
set scan_enable ""
set ::copy_nets {}
foreach words $joins {
  lassign $words kind port how name
  if {$kind eq "join" && $how eq "clock"} {
    dict set port_nets $port clock
  } elseif {$how eq "copy"} {
    set copy [nearest_copy $name $anchor]
    lappend ::copy_nets $copy
    if {$kind eq "scan"} {
      set scan_enable $copy
    } else {
      dict set port_nets $port $copy
    }
    lappend ::touched_nets $copy
  } else {
    fail "unread join: $words"
  }
}
if {$scan_enable eq ""} {
  fail "the patch names no scan enable for its registers"
}

# HIERARCHY
# The database keeps the synthesis hierarchy, by which the timer finds an
# instance of the parasitics: the new cells go into a module of their own,
# instantiated in the module of the instance path's parent, named as the
# synthesis names it.
set parent_path [file dirname $instance]
set parent_module ""
foreach modinst [$block getModInsts] {
  if {[$modinst getHierarchicalName] eq $parent_path} {
    set parent_module [$modinst getMaster]
  }
}
if {$parent_module eq ""} {
  fail "no module instance $parent_path in the start database"
}
set module [odb::dbModule_create $block "$module_name\$[[$block getTopModule] getName].[string map {/ .} $instance]"]
odb::dbModInst_create $parent_module $module [file tail $instance]

# CELLS
# A register becomes the scan flop of the same drive and threshold, as in the
# flow's scan insertion; its clock and scan input are joined below.
set registers {}
foreach entry $cells {
  set name [lindex $entry 0]
  set master_name [lindex $entry 1]
  set full [db_name $instance/$name]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^DFF} $master_name]} {
    fail "register $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  if {[$block findInst $full] ne "NULL"} {
    fail "an instance $full is already in the start database"
  }
  set inst [odb::dbInst_create $block $master $full]
  $module addInst $inst
  lappend ::new_insts $inst
  foreach connection [lrange $entry 2 end] {
    if {![regexp {^(\w+)=(.+)$} $connection -> pin net_name]} {
      fail "cell $name: unread connection $connection"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "cell $name has no pin $pin"
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
      if {$net eq "clock"} {
        continue
      }
    } else {
      set net [$block findNet [db_name $instance/$net_name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $instance/$net_name]]
      }
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  if {[string match SDFH* $master_name]} {
    [$inst findITerm SE] connect $scan_enable
    lappend registers $inst
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the pins that its nets join,
# found by repeated averaging from the anchor; the joined copies, the clock
# and the scan enable do not pull. Then fillers come out and the new cells
# are legalized with every other cell locked.
set pulling {}
foreach inst $::new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $::copy_nets} {
      continue
    }
    dict lappend pulling $inst $net
  }
}
set places {}
foreach inst $::new_insts {
  dict set places $inst $anchor
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $::new_insts {
    set sx 0
    set sy 0
    set count 0
    foreach net [expr {[dict exists $pulling $inst] ? [dict get $pulling $inst] : {}}] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        set place [expr {[dict exists $places $other] ? [dict get $places $other] : [center $other]}]
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
# Fill comes out only over the new cells' places and a margin round them;
# filler names follow their site, so the fill elsewhere stays as it was.
set margin [expr {15 * $dbu}]
set x0 ""
foreach place [dict values $places] {
  lassign $place x y
  if {$x0 eq ""} {
    lassign [list $x $y $x $y] x0 y0 x1 y1
  } else {
    lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
  }
}
lassign [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] x0 y0 x1 y1
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 980 [format "functional ECO: %d fill cells taken out of %.1f x %.1f um" $fill_removed \
  [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $::new_insts {
  lassign [dict get $places $inst] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst_move 0
foreach inst $::new_insts {
  set worst_move [expr {max($worst_move, [distance [center $inst] [dict get $places $inst]])}]
}
utl::info FLW 975 [format "functional ECO: %d cells placed, at most %.1f um from their start" \
  [llength $::new_insts] [expr {double($worst_move) / $dbu}]]

# CLOCK
# Each new register takes its clock from the nearest leaf buffer of the tree:
# the driver of a net that clocks registers of the start database.
set leaves {}
foreach inst $::start_insts {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [output_iterm [$clock_pin getNet]]
  set leaf [$driver getInst]
  if {[regexp {^(BUF|INV)} [[$leaf getMaster] getName]] && $leaf ni $leaves} {
    lappend leaves $leaf
  }
}
if {[llength $leaves] == 0} {
  fail "no leaf buffer of the clock tree found"
}
foreach register $registers {
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    set d [distance [center $leaf] [center $register]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  set net [[$best findITerm Y] getNet]
  [$register findITerm CLK] connect $net
  lappend ::touched_nets $net
  utl::info FLW 976 [format "functional ECO: %s clocked by %s, %.1f um away" [$register getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# SCAN CHAIN
# The new registers go into the top chain whose flop is nearest to them, just
# ahead of that flop, farthest register first.
set sum_x 0
set sum_y 0
foreach register $registers {
  incr sum_x [lindex [center $register] 0]
  incr sum_y [lindex [center $register] 1]
}
set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set target ""
set best_distance -1
foreach inst $::start_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set d [distance [center $inst] $middle]
  if {$best_distance < 0 || $d < $best_distance} {
    set target $inst
    set best_distance $d
  }
}
if {$target eq ""} {
  fail "no scan flop of the start database has a scan input"
}
set order [lsort -integer -decreasing -index 1 [lmap register $registers {
  list $register [distance [center $register] [center $target]]
}]]
set chain_in [[$target findITerm SI] getNet]
lappend ::touched_nets $chain_in
[$target findITerm SI] disconnect
set previous $chain_in
foreach entry $order {
  set register [lindex $entry 0]
  [$register findITerm SI] connect $previous
  set previous [[$register findITerm QN] getNet]
}
[$target findITerm SI] connect $previous
# The chain file of the start (chain, place, instance) gets the new registers
# at the target's place, and the places after them move down.
set stream [open $::env(RESULTS_DIR)/5_4_start_scan_chains.txt]
set chain_lines [split [string trim [read $stream]] "\n"]
close $stream
set chain_file {}
set chain ""
set shift 0
foreach line $chain_lines {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> line_chain place name]} {
    fail "unread line in the start's chain file: $line"
  }
  if {$line_chain ne $chain} {
    set chain $line_chain
    set shift 0
  }
  if {$name eq [$target getName]} {
    foreach entry $order {
      lappend chain_file "$chain [expr {$place + $shift}] [[lindex $entry 0] getName]"
      incr shift
    }
    set target_chain $chain
  }
  lappend chain_file "$chain [expr {$place + $shift}] $name"
}
if {![info exists target_chain]} {
  fail "[$target getName] is on no chain of the start's chain file"
}
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream [join $chain_file "\n"]
close $stream
utl::info FLW 977 "functional ECO: [llength $registers] registers joined scan chain $target_chain ahead of [$target getName]"

# ROUTING
# Every touched net loses its wires and gets a guide stack over the box of its
# pins, beside its own guides, so that the detailed router routes it again
# around the other nets' wires.
proc gcell_box {box} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  return [list [expr {[$box xMin] / $step_x * $step_x}] [expr {[$box yMin] / $step_y * $step_y}] \
    [expr {([$box xMax] / $step_x + 1) * $step_x}] [expr {([$box yMax] / $step_y + 1) * $step_y}]]
}
proc add_guides {net coords} {
  set tech [[ord::get_db] getTech]
  foreach {name above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] [odb::new_Rect {*}$coords] 0
  }
}
set ::touched_nets [lsort -unique $::touched_nets]
foreach net $::touched_nets {
  if {[$net isSpecial]} {
    fail "touched net [$net getName] is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
    set y0 [expr {$x0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set x1 [expr {$x0 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
    set y1 [expr {$x0 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  add_guides $net [gcell_box [odb::new_Rect $x0 $y0 $x1 $y1]]
}
utl::info FLW 978 "functional ECO: [llength $::touched_nets] nets to route again"
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_function_eco_drc.rpt -verbose 1 -droute_end_iter $route_end_iter
set violations [detailed_route_num_drvs]
utl::info FLW 979 "functional ECO: detailed routing ended with $violations violations"
if {$violations > 0} {
  fail "detailed routing left $violations violations"
}
filler_placement $fill_cells
global_connect
check_placement

# START CELLS
# No start cell may have moved or gone.
set changed 0
dict for {name place} $::start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 981 "functional ECO: start cell $name is gone"
    incr changed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    utl::warn FLW 982 "functional ECO: start cell $name moved or changed: $place"
    incr changed
  }
}
if {$changed > 0} {
  fail "$changed start cells moved, changed or gone"
}
utl::info FLW 983 "functional ECO: all [dict size $::start_places] start cells but the fill in place and unchanged"
# The new cells are timed, and repaired where the patch broke a path, in a
# session of its own (top_function_eco_repair.tcl): this session's timer
# does not take their parasitics.
orfs_write_db $::env(RESULTS_DIR)/5_5_function_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_start.sdc $::env(RESULTS_DIR)/5_route.sdc
extract_for_timing $::env(RESULTS_DIR)/5_5_function_eco.odb 5_5_function_eco
