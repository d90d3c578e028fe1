# M6 OVER THE SLICES
# The top reads the slice abstract without its M6 obstruction (see
# top_slice_lef.py), so that the global router keeps M7 over the slices.
# The slice routes and straps on M6, so the top blocks M6 over each slice
# itself, over the same box as the abstract's obstruction on M5, which is
# the slice's routed area. The grid script runs this first; the grid still
# makes its vias from the M7 straps down to the slices' M6 supply pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "oit_slice"} {
    continue
  }
  set boxes {}
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6"} {
      error "the slice abstract that the top reads still blocks M6"
    }
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      lappend boxes [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "the slice abstract has no M5 obstruction to copy onto M6"
  }
  # Master to die coordinates, from the placed box and the orientation.
  set placed [$inst getBBox]
  set x0 [$placed xMin]
  set y0 [$placed yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box $boxes {
    lassign $box xl yl xh yh
    switch -- $orient {
      R0 { set die [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
      MX { set die [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
      MY { set die [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
      R180 { set die [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
      default { error "[$inst getName]: orientation $orient is not handled" }
    }
    odb::dbObstruction_create $block $m6 {*}$die
    incr blocked
  }
}
if {$blocked != 8} {
  error "expected one M6 blockage on each of 8 slices, made $blocked"
}
utl::info FLW 917 "Slices: M6 blocked over each of 8 slices"
