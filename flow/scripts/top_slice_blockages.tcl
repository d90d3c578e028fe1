# M6 OVER THE SLICES
# The top reads the slice abstract without its M6 obstruction (see
# top_slice_lef.py), so that the global router keeps M7 over the slices.
# The slice routes and straps on M6, so the top blocks M6 over each slice's
# whole outline itself. The abstract's obstructions stop 1.08 um short of
# one edge, where the slice's M6 supply pins end, and a blockage over that
# box let the router drop a via on a pin's end (run t08). The grid script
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
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6"} {
      error "the slice abstract that the top reads still blocks M6"
    }
  }
  set outline [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  incr blocked
}
if {$blocked != 8} {
  error "expected one M6 blockage on each of 8 slices, made $blocked"
}
utl::info FLW 917 "Slices: M6 blocked over the outline of each of 8 slices"
