# SRAMS BY BANK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]

# COLUMNS
# Banks 0 and 2 go in the left column, 1 and 3 in the right, each column a
# pair of SRAMs centered on the core's height. The macro pins lie on its
# left edge, so the left column is mirrored to face the logic in the middle.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set master [[lindex $srams 0 1] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set row_height 0.27

# The lowest output pin of an SRAM lies 48 nm above its bottom edge, too near
# for a wire beside the obstruction of an SRAM abutting below it. The upper
# SRAM of a column therefore starts at least four rows above the lower one,
# on the row grid.
set stack_pitch [expr {$row_height * ceil(($sram_height + 4 * $row_height) / $row_height)}]
set stack_height [expr {$stack_pitch + $sram_height}]
set stack_bottom [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]

set bank 0
foreach entry $srams {
  lassign $entry name inst
  set y [expr {$stack_bottom + ($bank / 2) * $stack_pitch}]
  if {$bank % 2 == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  incr bank
}
