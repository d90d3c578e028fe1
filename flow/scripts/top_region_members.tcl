# REGION MEMBERS
# Legalization keeps every cell outside a region unless it belongs to the
# region's group. Buffers from repair and the resolve port buffers land in
# the east margin without joining, so each cell whose centre lies in a
# region joins its group before legalization.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Region [$region getName]: $joined cells joined before legalization"
}
