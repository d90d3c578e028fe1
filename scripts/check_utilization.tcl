# Usage: openroad -exit -no_init scripts/check_utilization.tcl
# Environment: ODB (a slice database, routed for the target).

set target_pct 56.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL slice_utilization: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# AREAS
# Standard cells (taps, tree and repair buffers included, fill and decaps left out) over the
# core area less the SRAMs
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]
set free_area [expr {$core_area - $macro_area}]
puts [format "%s: core %.1f um2, %d macros %.1f um2, standard cells %.1f um2" [$block getName] \
  $core_area $macros $macro_area $cell_area]

# VERDICT
# The outline is sized for die cost, so a routed slice below the target wastes area.
if {[$block getName] ne "oit_slice" || $free_area <= 0.0} {
  puts "FAIL slice_utilization: $::env(ODB) is not a slice database with free core area"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$utilization >= $target_pct} {
  puts [format "PASS slice_utilization: %.1f%% of the core less SRAMs, target %.0f%%" $utilization $target_pct]
} else {
  puts [format "FAIL slice_utilization: %.1f%% of the core less SRAMs, target %.0f%%" $utilization $target_pct]
  exit 1
}
