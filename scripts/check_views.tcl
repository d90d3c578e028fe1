# Holds a level's LEF abstract and Liberty views to its final layout: the same pins with the
# same directions, and in the abstract the same shapes, layers and sides; in the Liberty,
# a slew limit on every signal input.
#   openroad -exit -no_init scripts/check_views.tcl
# Environment: ODB (the level's final database), LEF (its abstract), LIBERTY (its views,
# separated by spaces), INPUT_SLEW (the slew limit in ps that every signal input of a view
# must carry, at or under).

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $text"
  }
}

foreach name {ODB LEF LIBERTY INPUT_SLEW} {
  if {![info exists ::env($name)]} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(LEF) $::env(LIBERTY)] {
  if {![file exists $file]} {
    puts "VIEWS FAIL: $file is missing"
    exit 1
  }
}

# side X1 Y1 X2 Y2 WIDTH HEIGHT: the edge that a pin shape touches
proc side {x1 y1 x2 y2 width height} {
  if {$x1 <= 0} { return west }
  if {$x2 >= $width} { return east }
  if {$y1 <= 0} { return south }
  if {$y2 >= $height} { return north }
  return inside
}

# LAYOUT
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layout($name,direction) [string tolower [$bterm getIoType]]
  set layout($name,use) [string tolower [$bterm getSigType]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
        [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
    }
  }
  set layout($name,shapes) [lsort $shapes]
  lappend layout_pins $name
}

# ABSTRACT
# The abstract is read as text, because its macro has the name of the block in the database.
set channel [open $::env(LEF)]
set macro ""
set pin ""
set layer ""
set lef_pins {}
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
  } elseif {$keyword eq "SIZE" && $pin eq ""} {
    set lef_width [expr {round([lindex $words 1] * $units)}]
    set lef_height [expr {round([lindex $words 3] * $units)}]
  } elseif {$keyword eq "PIN"} {
    set pin [lindex $words 1]
    lappend lef_pins $pin
    set lef($pin,shapes) {}
    set lef($pin,use) signal
  } elseif {$keyword eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
    set lef($pin,shapes) [lsort $lef($pin,shapes)]
    set pin ""
  } elseif {$pin ne "" && $keyword eq "DIRECTION"} {
    set lef($pin,direction) [string tolower [lindex $words 1]]
  } elseif {$pin ne "" && $keyword eq "USE"} {
    set lef($pin,use) [string tolower [lindex $words 1]]
  } elseif {$pin ne "" && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$pin ne "" && $keyword eq "RECT"} {
    set box {}
    foreach value [lrange $words 1 4] {
      lappend box [expr {round($value * $units)}]
    }
    lappend lef($pin,shapes) [list $layer {*}$box]
  }
}
close $channel

if {$macro ne $design} {
  fail "abstract: macro $macro, the layout is $design"
}
if {$lef_width != $die_width || $lef_height != $die_height} {
  fail "abstract: size $lef_width x $lef_height, the die is $die_width x $die_height (database units)"
}

# PINS OF THE ABSTRACT
foreach name $layout_pins {
  if {[lsearch -exact $lef_pins $name] < 0} {
    fail "abstract: pin $name of the layout is missing"
    continue
  }
  foreach key {direction use} {
    if {$lef($name,$key) ne $layout($name,$key)} {
      fail "abstract: pin $name $key $lef($name,$key), the layout has $layout($name,$key)"
    }
  }
  if {$layout($name,use) ne "signal"} {
    # Supply pins are drawn from the grid, so only their layers are compared.
    set lef_layers [lsort -unique [lmap shape $lef($name,shapes) {lindex $shape 0}]]
    set layout_layers [lsort -unique [lmap shape $layout($name,shapes) {lindex $shape 0}]]
    if {$lef_layers ne $layout_layers} {
      fail "abstract: supply pin $name on $lef_layers, the layout has $layout_layers"
    }
    continue
  }
  if {$lef($name,shapes) ne $layout($name,shapes)} {
    fail "abstract: pin $name shapes $lef($name,shapes), the layout has $layout($name,shapes)"
  }
}
foreach name $lef_pins {
  if {![info exists layout($name,direction)]} {
    fail "abstract: pin $name is not in the layout"
  }
}

# SIDES AND LAYERS
# One line per edge and layer, from the layout, with the abstract's own count beside it
foreach name $layout_pins {
  if {$layout($name,use) ne "signal"} {
    continue
  }
  foreach shape $layout($name,shapes) {
    set where "[side {*}[lrange $shape 1 4] $die_width $die_height] [lindex $shape 0]"
    dict incr layout_sides $where
  }
  if {[info exists lef($name,shapes)]} {
    foreach shape $lef($name,shapes) {
      set where "[side {*}[lrange $shape 1 4] $lef_width $lef_height] [lindex $shape 0]"
      dict incr lef_sides $where
    }
  }
}
foreach where [lsort [dict keys $layout_sides]] {
  set count [dict get $layout_sides $where]
  set abstract_count [expr {[dict exists $lef_sides $where] ? [dict get $lef_sides $where] : 0}]
  puts "VIEWS $design side $where: $count pin shapes in the layout, $abstract_count in the abstract"
  if {[lindex $where 0] eq "inside"} {
    fail "layout: $count pin shapes on [lindex $where 1] are not on an edge"
  }
}
dict for {where count} $lef_sides {
  if {![dict exists $layout_sides $where] || [dict get $layout_sides $where] != $count} {
    fail "abstract: $count pin shapes at $where, the layout has [expr {[dict exists $layout_sides $where] ? [dict get $layout_sides $where] : 0}]"
  }
}

# LIBERTY
# The pins of the view's cell, with the direction of each, bus members taking the bus's
# direction. Supply pins are named without a direction that means anything, since the
# timing model lists them as inputs.
foreach liberty $::env(LIBERTY) {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp "cell\\s*\\(\"?$design\"?\\)" $text]} {
    fail "[file tail $liberty]: no cell $design"
    continue
  }
  set lib_pins {}
  set direction ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)} $line -> bus]} {
      set pin ""
      set direction ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      lappend lib_pins $pin
      set lib($pin) $direction
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      set slew_limit($pin) $value
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value]} {
      if {$pin eq ""} {
        set direction $value
      } else {
        set lib($pin) $value
      }
    }
  }
  foreach name $layout_pins {
    if {[lsearch -exact $lib_pins $name] < 0} {
      fail "[file tail $liberty]: pin $name of the layout is missing"
    } elseif {$layout($name,use) eq "signal" && $lib($name) ne $layout($name,direction)} {
      fail "[file tail $liberty]: pin $name is $lib($name), the layout has $layout($name,direction)"
    } elseif {$layout($name,use) eq "signal" && $lib($name) eq "input"} {
      if {![info exists slew_limit($name)]} {
        fail "[file tail $liberty]: input pin $name has no slew limit"
      } elseif {$slew_limit($name) > $::env(INPUT_SLEW)} {
        fail "[file tail $liberty]: input pin $name has a slew limit of $slew_limit($name) ps, over $::env(INPUT_SLEW) ps"
      }
    }
  }
  foreach name $lib_pins {
    if {![info exists layout($name,direction)]} {
      fail "[file tail $liberty]: pin $name is not in the layout"
    }
  }
  puts "VIEWS $design [file tail $liberty]: [llength $lib_pins] pins, [array size slew_limit] with a slew limit"
  array unset lib
  array unset slew_limit
}

puts "VIEWS $design: [llength $layout_pins] pins in the layout, [llength $lef_pins] in the abstract"
if {$failures > 0} {
  puts "VIEWS FAIL $design: $failures differences"
  exit 1
}
puts "VIEWS PASS $design"
