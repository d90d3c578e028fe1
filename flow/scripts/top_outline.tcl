# SLICE SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster oit_slice]
if {$slice_master eq "NULL"} {
  error "oit_slice has no LEF view"
}
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# OUTLINE
# Four columns and two rows of slices. The spine, the channels between
# columns and the margins to the die edge are all one gap wide, on the
# row grid, so the slices sit on whole rows and sites.
set gap 9.72
set core_inset 1.08
set die_width [expr {4 * $slice_width + 5 * $gap}]
set die_height [expr {2 * $slice_height + 3 * $gap}]

set site_width 0.054
set row_height 0.27
foreach {size step} [list $die_width $site_width $die_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error [format "slice size %.3f x %.3f um is off the %.3f um grid" $slice_width $slice_height $step]
  }
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

puts [format "Top outline: slice %.2f x %.2f um, gap %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $slice_width $slice_height $gap $die_width $die_height [expr {$die_width * $die_height}]]
