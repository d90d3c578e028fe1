# EAST MARGIN
# Left alone, the placer pulls the resolve queue into the east half of the
# spine, whose tracks the quad broadcast and cull return need. An inclusive
# region holds the queue in the east margin, about the resolve port, during
# global placement. It is released before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice"} {
    set slice_right [expr {max($slice_right, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set band [expr {round(100.0 * $dbu)}]
set spine_centre [[$block getDieArea] yCenter]

set region [odb::dbRegion_create $block resolve_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $slice_right [expr {$spine_centre - $band}] [$core xMax] [expr {$spine_centre + $band}]
set group [odb::dbGroup_create $region resolve_queue]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_resolve_queue/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no instance of u_resolve_queue found"
}
puts "Region resolve_queue: $members cells in the east margin"
