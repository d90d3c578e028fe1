# SLICE CLOCK PINS ON THE REGISTER TREE
# The tree builder gives the slices a short macro tree of their own. Its
# arrival differs by 75 ps between the inner and outer slices and scales
# with the corner unlike the register tree, so the slice registers were
# clocked up to 55 ps from the top registers that face them. Each slice clk
# pin is moved to a new buffer fed from the register tree, at the node that
# is early by the slice's own insertion delay (the mean of the clock tree
# path arcs of its slow Liberty) against the mean of the top's registers,
# which the steps below hold within 15 ps. Aimed at the registers beside
# the inner edge, the feeds put slice 1 at +42 ps from the top's mean in
# flat timing (run t08). The macro tree is removed once it drives nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_unloaded {net} {
  set driver [driver_of $net]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

set liberty [open $::env(SLICE_VIEWS)/oit_slice_slow.lib]
set text [read $liberty]
close $liberty
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest
set insertion [expr {($earliest + $latest) / 2}]

# The macro tree's own buffers are no taps, since they are removed below.
set macro_tree {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "oit_slice"} {
    continue
  }
  set driver [driver_of [[$slice findITerm clk] getNet]]
  while {$driver ne "" && $driver ni $macro_tree} {
    lappend macro_tree $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
}

# FAR SINKS AND LATE LEAVES
# The tree builder places its H-tree as if the slices were not there, so a
# few registers hang on a branch net whose buffer stands across a slice,
# and a few leaf buffers are fed across a slice. In run t08 two resolve
# arbiter registers 137 um from their buffer had 276 ps of clock slew, and
# the registers of a leaf fed across slice 7 came 64 ps after the mean.
# A far register moves to the nearest leaf buffer. A leaf buffer whose
# registers are clocked over 15 ps from the target moves to the tree node
# within 60 um that brings them closest to it.
proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc distance_between {first second} {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc clock_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}
proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  expr {$sum / [llength $registers]}
}

set leaves {}
set nodes {}
set mixed {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || $driver in $macro_tree} {
    continue
  }
  # Dummy loads of the tree builder drive nothing and do not count.
  set registers [llength [clock_registers $net]]
  set branches 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $driver && [$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
      incr branches
    }
  }
  if {$registers == 0} {
    lappend nodes $driver
  } elseif {$branches == 0} {
    lappend leaves $driver
  } else {
    lappend mixed $driver
  }
}

# Registers on a branch net that also feeds buffers count as far, since a
# leaf cannot be moved or delayed without its whole subtree.
set far_limit 30.0
set moved_registers 0
foreach leaf [concat $leaves $mixed] {
  set net [[$leaf findITerm Y] getNet]
  foreach register [clock_registers $net] {
    if {$leaf ni $mixed && [distance_between $leaf $register] <= $far_limit} {
      continue
    }
    set nearest ""
    foreach other $leaves {
      if {$other ne $leaf && ($nearest eq "" || [distance_between $other $register] < [distance_between $nearest $register])} {
        set nearest $other
      }
    }
    if {$nearest ne "" && [distance_between $nearest $register] <= $far_limit} {
      set pin [$register findITerm CLK]
      $pin disconnect
      $pin connect [[$nearest findITerm Y] getNet]
      incr moved_registers
    }
  }
}

estimate_parasitics -placement
set all_registers {}
foreach leaf $leaves {
  lappend all_registers {*}[clock_registers [[$leaf findITerm Y] getNet]]
}
# The target is the arrival that 19 in 20 registers already have or
# come before: late leaves can seldom be made earlier, early ones can
# always be delayed.
set arrivals [lsort -real [lmap inst $all_registers { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]]
set mean [lindex $arrivals [expr {int(0.95 * [llength $arrivals])}]]
set node_arrival [dict create]
foreach node $nodes {
  dict set node_arrival $node [get_property [get_pins [$node getName]/Y] arrival_max_rise]
}
set moved {}
set taken [dict create]
foreach leaf $leaves {
  set input [$leaf findITerm A]
  set old_driver [driver_of [$input getNet]]
  set registers [clock_registers [[$leaf findITerm Y] getNet]]
  if {$old_driver eq "" || [llength $registers] == 0} {
    continue
  }
  set miss [expr {[mean_arrival $registers] - $mean}]
  if {abs($miss) <= 15.0} {
    continue
  }
  # The new node's output should be early or late by the miss. Each node
  # takes two more leaves at most, so that its own arrival holds.
  set wanted [expr {[get_property [get_pins [$old_driver getName]/Y] arrival_max_rise] - $miss}]
  set best ""
  foreach node $nodes {
    if {$node eq $old_driver || [distance_between $node $leaf] > 60.0
        || ([dict exists $taken $node] && [dict get $taken $node] >= 2)} {
      continue
    }
    set error [expr {abs([dict get $node_arrival $node] - $wanted)}]
    if {$error < abs($miss) && ($best eq "" || $error < [lindex $best 1])} {
      set best [list $node $error]
    }
  }
  if {$best ne ""} {
    set node [lindex $best 0]
    dict incr taken $node
    lappend moved [list $leaf [$input getNet] $miss]
    $input disconnect
    $input connect [[$node findITerm Y] getNet]
  }
}

# A move that left its registers further from the mean is undone.
estimate_parasitics -placement
set moved_leaves 0
foreach move $moved {
  lassign $move leaf old_net old_miss
  set input [$leaf findITerm A]
  set new_net [$input getNet]
  set miss [expr {[mean_arrival [clock_registers [[$leaf findITerm Y] getNet]]] - $mean}]
  if {abs($miss) >= abs($old_miss)} {
    $input disconnect
    $input connect $old_net
  } else {
    incr moved_leaves
    utl::info FLW 920 [format "Clock leaf %s: %+.1f ps from the mean, now %+.1f ps from %s" \
      [$leaf getName] $old_miss $miss [[driver_of $new_net] getName]]
  }
}
# EARLY LEAVES
# The H-tree reaches the spine near its root well before the die's ends
# (registers from -90 to +80 ps about the mean in run t09). A leaf whose
# registers are more than 15 ps early against the target gets one more
# delay buffer in front of it in each round, measured between rounds, so
# that no leaf overshoots (a BUFx4 stage takes 25 to 35 ps here at SS).
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach leaf $leaves {
    set registers [clock_registers [[$leaf findITerm Y] getNet]]
    if {[llength $registers] == 0 || [mean_arrival $registers] - $mean > -15.0} {
      continue
    }
    set input [$leaf findITerm A]
    set previous [$input getNet]
    set name "[$leaf getName]_delay_$round"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master "${name}_buffer"]
    $input disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr delay_count $added
  if {$added == 0} {
    break
  }
}

# Tree nodes left without loads are removed.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

estimate_parasitics -placement
set spread 0.0
foreach inst $all_registers {
  set spread [expr {max($spread, abs([get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean))}]
}
utl::info FLW 921 [format "Clock tree: %d far registers and %d leaf buffers moved, %d delay buffers, registers within %.1f ps of the %.1f ps target" \
  $moved_registers $moved_leaves $delay_count $spread $mean]

global_connect

set registers {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$master isSequential]} {
    lappend registers [list {*}$place [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
  } elseif {[string match BUF* [$master getName]] && $inst ni $macro_tree && [[$inst findITerm Y] getNet] ne "NULL" \
      && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    lappend taps [list {*}$place [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $inst]
  }
}

# SPINE AND VERTICAL CHANNELS
# Every slice clk pin lies on an edge of the spine. A feed starts at a tap
# in the spine, or in a vertical channel, from which it runs down the
# channel to the spine and then along it, so that it never crosses a slice.
set spine_bottom 0.0
set spine_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spine_centre [expr {double([[$block getDieArea] yCenter]) / $dbu}]
set slice_spans {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] eq "oit_slice"} {
    set box [$slice getBBox]
    lappend slice_spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    if {[$box yMax] / $dbu < $spine_centre} {
      set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
    } else {
      set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
    }
  }
}
set feed_taps {}
foreach tap $taps {
  lassign $tap x y
  set in_channel 1
  foreach span $slice_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set in_channel 0
    }
  }
  if {($y >= $spine_bottom && $y <= $spine_top) || $in_channel} {
    lappend feed_taps $tap
  }
}

# FEED CHAINS
# A feed is a row of BUFx16f repeaters at most 60 um apart, ending in a
# smaller buffer 5 um from the pin, which keeps the pin's slew low. On this
# spine a repeater stage takes about 30 ps at SS. At 100 um the stages were
# mostly wire, and the feeds came 70 ps late at FF against the cells of the
# tree and the slice (hold into slice 4 in run t09).
set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]
set last_masters [lmap name {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} { $db findMaster $name }]
set ::feed_pitch 60.0
set ::feed_last_gap 5.0
set tolerance 8.0

proc feed_stages {distance} {
  return [expr {max(1, int(ceil(($distance - $::feed_last_gap) / $::feed_pitch)))}]
}

proc build_feed {block slice tap_inst x y pin_x pin_y repeater last} {
  set dbu [$block getDbUnitsPerMicron]
  set pin [$slice findITerm clk]
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set run [expr {max(0.0, $distance - $::feed_last_gap)}]
  set stages [feed_stages $distance]
  set previous [[$tap_inst findITerm Y] getNet]
  set made {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    if {$stage < $stages} {
      set along [expr {$stage * $run / $stages}]
      set master $repeater
    } else {
      set along $run
      set master $last
    }
    # Down the channel first, then along the spine.
    set leg [expr {abs($pin_y - $y)}]
    if {$along <= $leg} {
      set place_x $x
      set place_y [expr {$y + ($pin_y > $y ? $along : -$along)}]
    } else {
      set place_x [expr {$x + ($pin_x > $x ? 1 : -1) * ($along - $leg)}]
      set place_y $pin_y
    }
    set net [odb::dbNet_create $block "[$slice getName]_clock_feed_$stage"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "[$slice getName]_clock_feed_buffer_$stage"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $net
    set previous $net
  }
  $pin connect $previous
  return $made
}

proc remove_feed {slice made} {
  [$slice findITerm clk] disconnect
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc feed_arrival {slice} {
  estimate_parasitics -placement
  return [get_property [get_pins [$slice getName]/clk] arrival_max_rise]
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "oit_slice"} {
    continue
  }
  set pin [$slice findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set box [$slice getBBox]

  # The arrival wanted at the pin: the slice adds its own insertion delay
  # to the mean of the top's registers.
  set sum 0.0
  set count 0
  foreach register $registers {
    set sum [expr {$sum + [lindex $register 2]}]
    incr count
  }
  set wanted [expr {$sum / $count - $insertion}]

  # The tap is chosen from the predicted arrival, the feed is built and
  # timed, and if it misses by more than the tolerance it is removed and
  # the tap chosen again with this feed's measured stage delay.
  set old_net [$pin getNet]
  $pin disconnect
  set stage_delay 45.0
  set last_master [lindex $last_masters 2]
  set tried {}
  set best ""
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set choice ""
    set choice_cost 0
    foreach tap $feed_taps {
      lassign $tap x y arrival inst
      if {$inst in $tried} {
        continue
      }
      set stages [feed_stages [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {abs($arrival + ($stages + 1) * $stage_delay - $wanted)}]
      if {$choice eq "" || $cost < $choice_cost} {
        set choice $tap
        set choice_cost $cost
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice x y arrival tap_inst
    lappend tried $tap_inst
    set stages [feed_stages [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set made [build_feed $block $slice $tap_inst $x $y $pin_x $pin_y $repeater_master $last_master]
    set reached [feed_arrival $slice]
    utl::info FLW 918 [format "Slice clock: %s attempt %d from %s (%.1f ps) through %d buffers reaches %.1f ps, wanted %.1f ps" \
      [$slice getName] $attempt [$tap_inst getName] $arrival [expr {$stages + 1}] $reached $wanted]
    remove_feed $slice $made
    if {$best eq "" || abs($reached - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $reached $tap_inst $x $y $arrival $stages]
    }
    if {abs($reached - $wanted) <= $tolerance} {
      break
    }
    set stage_delay [expr {($reached - $arrival) / ($stages + 1)}]
  }

  # LAST BUFFER
  # The size of the buffer at the pin trims the arrival by a few ps.
  lassign $best reached tap_inst x y arrival stages
  set trimmed ""
  foreach last $last_masters {
    set made [build_feed $block $slice $tap_inst $x $y $pin_x $pin_y $repeater_master $last]
    set reached [feed_arrival $slice]
    remove_feed $slice $made
    if {$trimmed eq "" || abs($reached - $wanted) < abs([lindex $trimmed 0] - $wanted)} {
      set trimmed [list $reached $last]
    }
  }
  lassign $trimmed reached last
  build_feed $block $slice $tap_inst $x $y $pin_x $pin_y $repeater_master $last
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }
  set miss [expr {$reached - $wanted}]
  utl::info FLW 915 [format "Slice clock: %s from %s (%.1f ps) through %d buffers ending in %s, top registers at %.1f ps, insertion %.1f ps, miss %.1f ps" \
    [$slice getName] [$tap_inst getName] $arrival [expr {$stages + 1}] [$last getName] [expr {$sum / $count}] $insertion $miss]
  if {abs($miss) > $tolerance} {
    utl::warn FLW 919 [format "Slice clock: %s misses its wanted arrival by %.1f ps" [$slice getName] $miss]
  }
}
# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which only now
# exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
