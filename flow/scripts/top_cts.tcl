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

proc centre_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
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

# STRIP FEEDS
# The strips' trees (top_cts_strips.tcl) start at root buffers on the
# spine, or in the north and south margins. A trunk of BUFx16f repeaters at
# most 60 um apart runs from the clock port along the north margin and down
# the channel nearest it to a hub buffer on the spine; from the hub a chain
# of the same repeaters runs to each root along the spine, and for the north
# and south margins up or down a channel and along the margin, so that no
# clock wire crosses a slice. The target lies 20 ps after the strip whose
# registers come last (below); each root gets BUFx4 delay buffers in front
# of it, one a round and measured between rounds, until its registers' mean
# is within 15 ps of the target.
proc chain_along {block source points master prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(0, int(ceil($length / 60.0)) - 1)}]
  set previous $source
  for {set index 1} {$index <= $count} {incr index} {
    # The point at this share of the way along the polyline.
    set along [expr {$index * $length / ($count + 1)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$along <= $leg} {
        set share [expr {$leg > 0 ? $along / $leg : 0.0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  return $previous
}

set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
# The tree builder may clone a root for a far register: the clones are
# roots too.
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^(clone_[0-9]+_)?clk_strip_[a-z0-9]+_root$} [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] == 0} {
  error "clock strips: no strip root buffers found"
}
# Strip edges, from the slices as in top_cts_strips.tcl.
set lefts {}
set rights {}
set bottoms {}
set tops {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] eq "oit_slice"} {
    set box [$slice getBBox]
    lappend lefts [expr {double([$box xMin]) / $dbu}]
    lappend rights [expr {double([$box xMax]) / $dbu}]
    lappend bottoms [expr {double([$box yMin]) / $dbu}]
    lappend tops [expr {double([$box yMax]) / $dbu}]
  }
}
set lefts [lsort -real -unique $lefts]
set rights [lsort -real -unique $rights]
set spine_y [expr {([lindex [lsort -real -unique $tops] 0] + [lindex [lsort -real -unique $bottoms] end]) / 2.0}]
set north_y [expr {([lindex [lsort -real $tops] end] + double([[$block getCoreArea] yMax]) / $dbu) / 2.0}]
set channel_x {}
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  lappend channel_x [expr {($right + $left) / 2.0}]
}
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
proc nearest_of {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} {
      set best $value
    }
  }
  return $best
}
set hub_x [nearest_of $channel_x $port_x]
set port_net [$port getNet]
set hub_in [chain_along $block $port_net [list [list $port_x $port_y] [list $port_x $north_y] [list $hub_x $north_y] [list $hub_x $spine_y]] \
  $repeater_master clk_trunk]
set hub [odb::dbInst_create $block $repeater_master clk_trunk_hub]
set hub_net [odb::dbNet_create $block clk_trunk_hub_out]
$hub_net setSigType CLOCK
[$hub findITerm A] connect $hub_in
[$hub findITerm Y] connect $hub_net
$hub setLocation [expr {round($hub_x * $dbu)}] [expr {round($spine_y * $dbu)}]
$hub setPlacementStatus PLACED

set strip_registers [dict create]
foreach root $roots {
  lassign [centre_of $root] root_x root_y
  if {abs($root_y - $spine_y) < 10.0} {
    set points [list [list $hub_x $spine_y] [list $root_x $spine_y]]
  } elseif {$root_y > $spine_y} {
    set points [list [list $hub_x $spine_y] [list $hub_x $root_y] [list $root_x $root_y]]
  } else {
    set down_x [nearest_of $channel_x $root_x]
    set points [list [list $hub_x $spine_y] [list $down_x $spine_y] [list $down_x $root_y] [list $root_x $root_y]]
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect [chain_along $block $hub_net $points $repeater_master clk_feed_[$root getName]]
  dict set strip_registers $root [clock_registers [[$root findITerm Y] getNet]]
}
# Registers below a leaf of a strip's tree, found through the tree.
proc strip_sinks {net} {
  set found [clock_registers $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[strip_sinks [$output getNet]]
      }
    }
  }
  return $found
}
foreach root $roots {
  dict set strip_registers $root [strip_sinks [[$root findITerm Y] getNet]]
}
# The target is fixed by the first measurement, and a root gets another
# delay buffer only while its gap exceeds 60% of the step that its last
# buffer gave, so that no root overshoots by more than that.
# The target lies 20 ps after the latest strip. The two slices at the west
# end are fed from the trunk, whose taps lie ahead of the strips' delay
# buffers, and no tap brought slice 4's feed to its wanted arrival (+9.8 ps
# in run t17 and +11.9 ps in run t18 at this stage; +29.9 ps from the top's
# registers in flat timing at FF in run t17, against the 30 ps limit). A
# later target moves the top's registers, and so every slice's wanted
# arrival, later by that much, while the trunk's taps stay where they are.
set strip_target_extra 20.0
estimate_parasitics -placement
set means [dict create]
set steps [dict create]
dict for {root registers} $strip_registers {
  dict set means $root [mean_arrival $registers]
  dict set steps $root 20.0
  utl::info FLW 925 [format "Clock strip %s: %d registers at %.1f ps fed from the hub" \
    [$root getName] [llength $registers] [dict get $means $root]]
}
set target [expr {[tcl::mathfunc::max {*}[dict values $means]] + $strip_target_extra}]
set strip_delays 0
for {set round 0} {$round < 60} {incr round} {
  set added 0
  dict for {root arrival} $means {
    if {$target - $arrival <= 0.6 * [dict get $steps $root]} {
      continue
    }
    set input [$root findITerm A]
    set previous [$input getNet]
    set name "[$root getName]_strip_delay_$round"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
    $input disconnect
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr strip_delays $added
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  dict for {root registers} $strip_registers {
    set arrival [mean_arrival $registers]
    if {$arrival - [dict get $means $root] > 2.0} {
      dict set steps $root [expr {$arrival - [dict get $means $root]}]
    }
    dict set means $root $arrival
  }
}
dict for {root arrival} $means {
  utl::info FLW 923 [format "Clock strip %s: %d registers at %.1f ps, %+.1f ps from the target" \
    [$root getName] [llength [dict get $strip_registers $root]] $arrival [expr {$arrival - $target}]]
}
utl::info FLW 924 "Clock strips: $strip_delays delay buffers in front of the roots"

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
      || $driver in $macro_tree} {
    continue
  }
  # Dummy loads of the tree builder drive nothing and do not count.
  set branches 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $driver && [$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
      incr branches
    }
  }
  if {[llength [clock_registers $net]] > 0 && $branches == 0} {
    lappend leaves $driver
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

# EARLY LEAVES
# Inside a strip, leaves near its tree's root come early. A leaf whose
# registers are more than 15 ps early against the target gets one more
# delay buffer in front of it in each round, measured between rounds, so
# that no leaf overshoots (a BUFx4 stage takes 25 to 35 ps here at SS).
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
    set name "[$leaf getName]_leaf_delay_$round"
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
set arrivals [lmap inst $all_registers { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]
utl::info FLW 921 [format "Clock tree: %d leaf delay buffers, registers from %+.1f to %+.1f ps about the %.1f ps target" \
  $delay_count [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $mean]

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
  # the tap chosen again with this feed's measured stage delay. In run t17
  # four attempts left slice 4 at +9.8 ps here and +29.9 ps in flat timing
  # at FF, against the 30 ps limit; up to eight taps are now tried.
  set old_net [$pin getNet]
  $pin disconnect
  set stage_delay 45.0
  set last_master [lindex $last_masters 2]
  set tried {}
  set best ""
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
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
