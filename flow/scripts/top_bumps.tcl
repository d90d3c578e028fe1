# M9 STRAPS
# Bumps sit on the M9 straps that the grid has just built, so their
# positions are read from the straps and not recomputed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps [dict create VDD {} VDD_SRT {} VSS {}]
foreach name {VDD VDD_SRT VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $name [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}

# BUMP ROWS
# Rows stand 50 um apart about the spine. The spine row feeds VDD and the
# rows over the slices VDD_SRT, and in every row a VSS bump stands halfway
# between two power bumps. A power bump is centred on its group of straps,
# and a bump's pad (16 um) takes every strap of its net that lies inside
# it, each as nine points, three across and three along.
set bump_pitch 50.0
set pad_half 8.0
set core [$block getCoreArea]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set spine_centre [expr {$die_height / 2}]
set sources [dict create VDD {} VDD_SRT {} VSS {}]
set bumps [dict create VDD 0 VDD_SRT 0 VSS 0]

proc straps_under {straps centre half} {
  set found {}
  foreach strap $straps {
    if {[lindex $strap 0] >= $centre - $half && [lindex $strap 1] <= $centre + $half} {
      lappend found $strap
    }
  }
  return $found
}

# A group of two or more straps marks a bump. The single straps at the die's
# ends carry no bump.
proc bump_centres {straps} {
  set centres {}
  set groups {}
  set group {}
  foreach strap [lsort -real -index 0 $straps] {
    if {[llength $group] > 0 && [lindex $strap 0] - [lindex $group end 1] > 4.0} {
      lappend groups $group
      set group {}
    }
    lappend group $strap
  }
  lappend groups $group
  foreach group $groups {
    if {[llength $group] > 1} {
      lappend centres [expr {([lindex $group 0 0] + [lindex $group end 1]) / 2}]
    }
  }
  return $centres
}

for {set row [expr {-int($spine_centre / $bump_pitch)}]} {$row <= int($spine_centre / $bump_pitch)} {incr row} {
  set y [expr {$spine_centre + $row * $bump_pitch}]
  if {$y - $pad_half < double([$core yMin]) / $dbu || $y + $pad_half > double([$core yMax]) / $dbu} {
    continue
  }
  set power [expr {$row == 0 ? "VDD" : "VDD_SRT"}]
  foreach centre [bump_centres [dict get $straps $power]] {
    foreach {net x} [list $power $centre VSS [expr {$centre + $bump_pitch / 2}]] {
      set under [straps_under [dict get $straps $net] $x $pad_half]
      if {[llength $under] == 0} {
        continue
      }
      dict incr bumps $net
      foreach box $under {
        lassign $box left right
        set quarter [expr {($right - $left) / 4}]
        foreach point [list [expr {$left + $quarter}] [expr {$left + 2 * $quarter}] [expr {$left + 3 * $quarter}]] {
          foreach along {-6.0 0.0 6.0} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $point [expr {$y + $along}]]
          }
        }
      }
    }
  }
}

set bump_file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $bump_file {[power.sources]}
foreach net {VDD VDD_SRT VSS} {
  puts $bump_file "$net = \[[join [dict get $sources $net] {, }]\]"
}
close $bump_file
puts "Bumps: [join [lmap {net count} $bumps { format "%s %d" $net $count }] {, }]"
