# Usage: openroad -exit -no_init scripts/check_vt.tcl
# Environment: ODB (a placed or routed database of either level).

set limit_pct 35.0

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL slvt_share: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# COUNT
# Standard cells are counted by the flavour in their master name (_SL, _L, _R). Taps, fill and
# decaps are left out, and so are macros (SRAMs, slices).
set counts [dict create SL 0 L 0 R 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
puts [format "%s: %d cells, SLVT %d, LVT %d, RVT %d" [$block getName] $total \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R]]

# VERDICT
if {[llength $unknown] > 0} {
  puts "FAIL slvt_share: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $::env(ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= $limit_pct} {
  puts [format "PASS slvt_share: %.1f%% of the cells of %s are SLVT, at most %.0f%%" $share [$block getName] $limit_pct]
} else {
  puts [format "FAIL slvt_share: %.1f%% of the cells of %s are SLVT, at most %.0f%%" $share [$block getName] $limit_pct]
  exit 1
}
