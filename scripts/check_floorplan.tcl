# Holds a placed slice database and the flow's settings to the floorplan and scan
# targets of the specification (sections Floorplan and Test).
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# Environment: ODB (placed database), CONFIG (the slice's flow config.mk).

set failures 0
set passes 0

proc verdict {ok name text} {
  global failures passes
  if {$ok} {
    puts "PASS $name: $text"
    incr passes
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# SETTINGS
set config [read [open $::env(CONFIG)]]
set max_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
verdict [expr {$max_layer eq "M6"}] routing_layer "MAX_ROUTING_LAYER is '$max_layer', the slice routes on M1 to M6"

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]

# UTILIZATION
# Standard cells (taps and buffers included, fill excluded) over core area less macros.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
verdict [expr {$utilization >= 35.0 && $utilization <= 56.0}] utilization \
  [format "%.1f%% of the core less macros after placement (35 to 56%% leaves room for scan, tree and hold repair)" $utilization]

# MACROS
verdict [expr {[llength $macros] == 4}] macro_count "[llength $macros] SRAMs, the slice has 4"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set left_column [expr {([$box xMin] + [$box xMax]) / 2 < $core_mid_x}]
  set wanted [expr {$left_column ? "MY" : "R0"}]
  verdict [expr {$orient eq $wanted}] orientation/[$inst getName] "$orient, pins must face the middle ($wanted)"
  set against [expr {$left_column ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  verdict $against side/[$inst getName] "against the core's [expr {$left_column ? "left" : "right"}] side"
}

# MACRO LEGALITY
# Inside the core, on the manufacturing grid and clear of each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMax] > [$o xMin] && [$box xMin] < [$o xMax] && [$box yMax] > [$o yMin] && [$box yMin] < [$o yMax]} {
      incr overlaps
    }
  }
  verdict [expr {$inside && $on_grid && $overlaps == 0 && [$inst isPlaced]}] legal/[$inst getName] \
    "inside the core $inside, on the grid $on_grid, overlapping $overlaps other SRAMs"
}

# SUPPLY CONNECTIONS
# Every supply pin of every cell and SRAM is on a supply net.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {[llength $unconnected] == 0}] supplies "[llength $unconnected] supply pins off a supply net: [lrange $unconnected 0 4]"

# KEEP-OUTS
# No standard cell may overlap an SRAM or the channel of 2 um held in front of its pins.
set halo [expr {2.0 * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keepout "$intruders standard cells inside an SRAM or its 2 um keep-out"

# PIN SIDES
set wrong_side {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set outer [regexp {^resolve_(valid|data)} $name]
  foreach bpin [$bterm getBPins] {
    incr pin_count
    set box [$bpin getBBox]
    set at_top [expr {[$box yMax] == [$die yMax]}]
    set at_bottom [expr {[$box yMin] == [$die yMin]}]
    if {($outer && !$at_top) || (!$outer && !$at_bottom)} {
      lappend wrong_side $name
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[scan $layer M%d level] != 1 || $level > 6} {
        lappend wrong_side "$name on $layer"
      }
    }
  }
}
verdict [expr {$pin_count > 0 && [llength $wrong_side] == 0}] pin_sides \
  "$pin_count pins, resolve beats on the outer (north) edge, the rest on the inner (south) edge, on M6 or below; wrong: [lrange $wrong_side 0 9]"

# SUPPLY PINS
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "M6"}] supply_pins "supply pins on '$supply_layers', the slice's are on M6"

# SCAN
set scan_in_count 0
set scan_out_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr scan_in_count
  }
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    incr scan_out_count
  }
}
verdict [expr {$scan_in_count == 4 && $scan_out_count == 4}] scan_ports "$scan_in_count scan inputs and $scan_out_count outputs, one pair per chain, 4 chains"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
