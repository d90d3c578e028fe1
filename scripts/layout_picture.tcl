# PLACEMENT DUMP
# Writes the die, every instance box with its top-level module, and the
# signal pins, for scripts/layout_picture.py. Run as
#   ODB=... RECTS=... [MARK=PATTERN] openroad -exit -no_init scripts/layout_picture.tcl
# where the instances whose names match PATTERN (a glob) are drawn as marked.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(RECTS) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[info exists ::env(MARK)] && [string match $::env(MARK) $name]} {
    set kind marked
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[string match *clock* $name] || [string match clkbuf* $name] || [string match clkload* $name]} {
    set kind clock
  } elseif {[llength [split $name /]] == 1} {
    set kind top
  } else {
    set kind [regsub {\\?\[.*} [lindex [split $name /] 0] {}]
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($v) / $dbu} }]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %.3f %.3f %.3f %.3f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($v) / $dbu} }]]
    }
  }
}
close $out
