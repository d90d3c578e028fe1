# M6 OVER THE SLICES
# The top reads the slice abstract without its M6 obstruction (see
# top_slice_lef.py), so that the global router keeps M7 over the slices.
# The slice routes and straps on M6, so the top blocks M6 over it itself.
# The abstract's obstructions leave a strip open at the west edge (1.08 um)
# and at the east edge (0.94 um) of each slice, where its M6 supply pins
# end. At the east edge the router dropped a via on a pin's end (run t08),
# so there M1 to M6 are blocked up to the edge. The west strip stays open:
# blocked, it left the end channels' horizontal wires no room (7 route
# violations at slice 0 in run t09). The grid script runs this first; the
# grid still makes its vias from the M7 straps down to the slices' M6
# supply pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "oit_slice"} {
    continue
  }
  set inner ""
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6"} {
      error "the slice abstract that the top reads still blocks M6"
    }
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      set inner [list [$obs xMin] [$obs xMax]]
    }
  }
  if {$inner eq "" || [$inst getOrient] ni {R0 MX}} {
    error "[$inst getName]: no M5 obstruction, or an orientation that flips x"
  }
  set outline [$inst getBBox]
  set x0 [$outline xMin]
  odb::dbObstruction_create $block $m6 [expr {$x0 + [lindex $inner 0]}] [$outline yMin] [$outline xMax] [$outline yMax]
  if {[$outline xMax] > $x0 + [lindex $inner 1]} {
    foreach name {M1 M2 M3 M4 M5} {
      odb::dbObstruction_create $block [$tech findLayer $name] [expr {$x0 + [lindex $inner 1]}] [$outline yMin] \
        [$outline xMax] [$outline yMax]
    }
  }
  incr blocked
}
if {$blocked != 8} {
  error "expected one M6 blockage on each of 8 slices, made $blocked"
}
utl::info FLW 917 "Slices: M6 blocked over each of 8 slices to its east edge, M1 to M5 in its east strip"
