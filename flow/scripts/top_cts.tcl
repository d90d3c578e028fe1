# SLICE CLOCK PINS ON THE REGISTER TREE
# The tree builder gives the slices a short macro tree of their own. Its
# arrival differs by 75 ps between the inner and outer slices and scales
# with the corner unlike the register tree, so the slice registers were
# clocked up to 55 ps from the top registers that face them. Each slice clk
# pin is moved to a new buffer fed from the register tree, at the node that
# is early by the slice's own insertion delay (the mean of the clock tree
# path arcs of its slow Liberty) against the top registers beside the
# slice's inner edge. The macro tree is removed once it drives nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc driver_of {net} {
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

set tap_master [$db findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 25.0
set repeater_pitch 40.0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "oit_slice"} {
    continue
  }
  set pin [$slice findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set box [$slice getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]

  set sum 0.0
  set count 0
  foreach register $registers {
    lassign $register x y arrival
    if {$x >= $left && $x <= $right && abs($y - $pin_y) < 15.0} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set target [expr {$sum / $count - $insertion - $buffer_delay}]

  # A tap far from the pin is reached through repeaters, one every 40 um,
  # each taken as 25 ps with its wire.
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap x y arrival inst
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set stages [expr {1 + int($distance / $repeater_pitch)}]
    set cost [expr {abs($arrival + $stages * $buffer_delay - $target - $buffer_delay)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list {*}$tap $stages]
      set best_cost $cost
    }
  }
  lassign $best x y arrival tap_inst stages

  set old_net [$pin getNet]
  $pin disconnect
  set previous [[$tap_inst findITerm Y] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [odb::dbNet_create $block "[$slice getName]_clock_$stage"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $tap_master "[$slice getName]_clock_buffer_$stage"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round(($x + $fraction * ($pin_x - $x)) * $dbu)}] \
      [expr {round(($y + $fraction * ($pin_y - $y)) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $pin connect $previous
  remove_unloaded $old_net
  utl::info FLW 915 [format "Slice clock: %s from %s (%.1f ps) through %d buffers, top registers at %.1f ps, insertion %.1f ps" \
    [$slice getName] [$tap_inst getName] $arrival $stages [expr {$sum / $count}] $insertion]
}
global_connect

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
