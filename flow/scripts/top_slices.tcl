# SLICES BY NAME
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 8} {
  error "expected 8 oit_slice instances, found [llength $slices]"
}

# ROWS ABOUT THE SPINE
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east.
# The inner edge of a slice is its south edge, so the north row stands
# upright and the south row is mirrored about x to face the spine.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set gap [expr {($die_width - 4 * $slice_width) / 5}]
set spine_bottom [expr {$gap + $slice_height}]
set north_row [expr {$spine_bottom + $gap}]

foreach entry $slices {
  lassign $entry name inst
  set index [lsearch -exact $slices $entry]
  set column [expr {$index % 4}]
  set x [expr {$gap + $column * ($slice_width + $gap)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_row] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $gap] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# CHANNEL WIDTHS
# place_macro moves each slice onto the routing tracks, so the widths are
# read back from the placed boxes.
set boxes {}
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set widths {}
foreach row {0 4} {
  lappend widths [lindex $boxes $row 0]
  for {set column 0} {$column < 3} {incr column} {
    lappend widths [expr {[lindex $boxes [expr {$row + $column + 1}] 0] - [lindex $boxes [expr {$row + $column}] 2]}]
  }
  lappend widths [expr {$die_width - [lindex $boxes [expr {$row + 3}] 2]}]
}
set spine [expr {[lindex $boxes 0 1] - [lindex $boxes 4 3]}]
set south_margin [lindex $boxes 4 1]
set north_margin [expr {$die_height - [lindex $boxes 0 3]}]
lappend widths $spine $south_margin $north_margin

puts [format "Top channels: west to east %s um, spine %.3f um, south margin %.3f um, north margin %.3f um" \
  [join [lmap width [lrange $widths 0 9] { format %.3f $width }] " "] $spine $south_margin $north_margin]
set widest [tcl::mathfunc::max {*}$widths]
if {$widest > 10.0} {
  error [format "a channel or margin is %.3f um wide, above 10 um" $widest]
}
