# LEAF BUFFERS
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf ne "" && ![dict exists $leaves $leaf]} {
    dict set leaves $leaf [centre [$leaf getBBox]]
  }
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a copy of the leaf buffer nearest its clock pin. The copy is
# fed from the input of that leaf's parent and placed beside the parent, so
# the SRAM is clocked one tree stage before the registers around it. Its
# inputs need 50 ps of hold and have 250 ps of setup slack, so the earlier
# edge saves hold buffers. The pin load of 25 fF is kept off shared nets.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  set best 0
  dict for {leaf place} $leaves {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [driver_of [input_net $nearest]]
  lassign [centre [$parent getBBox]] x y

  set buffer [odb::dbInst_create $block [$nearest getMaster] "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $parent]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 905 "SRAM clocks: [$sram getName] on a [[$nearest getMaster] getName] beside [$parent getName]"
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The budgets count from the registers' mean clock arrival, which only now
# exists, so the constraints are read again.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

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
