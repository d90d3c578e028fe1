# M6 OVER THE SLICES
# The top reads the slice abstract without its M6 obstruction (see
# top_slice_lef.py), so that the global router keeps M7 over the slices.
# The slice routes and straps on M6, so the top blocks M6 over each slice's
# whole outline itself. The abstract's obstructions stop short of the west
# and east edges (1.08 and 0.94 um), where the slice's M6 supply pins end:
# a blockage over the obstructions' box let the router drop a via on a
# pin's end (run t08). With M6 blocked to the edges, the router still ran
# M5 in those strips and its via pads hit the blockage (run t09), so M1 to
# M5 are blocked there too; no slice pin lies in them. The grid script
# runs this first; the grid still makes its vias from the M7 straps down to
# the slices' M6 supply pins.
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
  odb::dbObstruction_create $block $m6 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  set x0 [$outline xMin]
  foreach {left right} [list $x0 [expr {$x0 + [lindex $inner 0]}] [expr {$x0 + [lindex $inner 1]}] [$outline xMax]] {
    if {$right > $left} {
      foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] $left [$outline yMin] $right [$outline yMax]
      }
    }
  }
  incr blocked
}
if {$blocked != 8} {
  error "expected one M6 blockage on each of 8 slices, made $blocked"
}
utl::info FLW 917 "Slices: M6 blocked over the outline of each of 8 slices, M1 to M5 over its side strips"
