# Usage: openroad -exit -no_init scripts/check_channels.tcl
# Environment: ODB (a top database with the slices placed).

set limit_um 10.0
set slices_wanted 8

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL channels: no database (ODB=[expr {[info exists ::env(ODB)] ? $::env(ODB) : {}}])"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice"} {
    if {![$inst isPlaced]} {
      puts "FAIL channels: [$inst getName] is not placed"
      exit 1
    }
    lappend slices $inst
  }
}
if {[llength $slices] != $slices_wanted} {
  puts "FAIL channels: [llength $slices] slices in $::env(ODB), the top has $slices_wanted"
  exit 1
}

# gap SIDE SLICE: the distance from one side of a slice to what it faces
proc gap {side inst} {
  global slices die
  set own [$inst getBBox]
  lassign [list [$own xMin] [$own yMin] [$own xMax] [$own yMax]] x0 y0 x1 y1
  switch $side {
    west  { set nearest [expr {$x0 - [$die xMin]}] }
    east  { set nearest [expr {[$die xMax] - $x1}] }
    south { set nearest [expr {$y0 - [$die yMin]}] }
    north { set nearest [expr {[$die yMax] - $y1}] }
  }
  set what "die edge"
  foreach other $slices {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    set across_x [expr {[$b xMin] < $x1 && [$b xMax] > $x0}]
    set across_y [expr {[$b yMin] < $y1 && [$b yMax] > $y0}]
    if {$across_x && $across_y} {
      return [list -1 [$other getName]]
    }
    switch $side {
      west  { set distance [expr {$across_y && [$b xMax] <= $x0 ? $x0 - [$b xMax] : ""}] }
      east  { set distance [expr {$across_y && [$b xMin] >= $x1 ? [$b xMin] - $x1 : ""}] }
      south { set distance [expr {$across_x && [$b yMax] <= $y0 ? $y0 - [$b yMax] : ""}] }
      north { set distance [expr {$across_x && [$b yMin] >= $y1 ? [$b yMin] - $y1 : ""}] }
    }
    if {$distance ne "" && $distance < $nearest} {
      set nearest $distance
      set what [$other getName]
    }
  }
  return [list $nearest $what]
}

# GAPS
# Every side of every slice faces another slice or the die edge. The gap to the nearest slice
# across from it, or else to the die edge, is a channel or margin.
set failures 0
set widest 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  foreach side {west east south north} {
    lassign [gap $side $inst] distance what
    set width [expr {double($distance) / $dbu}]
    set widest [expr {max($widest, $width)}]
    if {$distance < 0} {
      puts "FAIL channel [$inst getName] $side: overlaps $what"
      incr failures
    } elseif {$width > $limit_um} {
      puts [format "FAIL channel %s %s: %.3f um to %s, at most %.0f um" [$inst getName] $side $width $what $limit_um]
      incr failures
    } else {
      puts [format "PASS channel %s %s: %.3f um to %s" [$inst getName] $side $width $what]
    }
  }
}

if {$failures > 0} {
  puts [format "FAIL channels: %d of %d sides over %.0f um or overlapping" $failures [expr {4 * $slices_wanted}] $limit_um]
  exit 1
}
puts [format "PASS channels: every channel and margin at most %.0f um, the widest %.3f um" $limit_um $widest]
