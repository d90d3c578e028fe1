# CLOCK STRIPS
# The top's registers lie only in the strips between the slices: the west
# and east margins, the spine, the vertical channels and the north and south
# margins. The slices block M6 and no horizontal clock wire can cross one.
# One H-tree over the whole die put its branch buffers in the channels and
# spine and fed the west margin's leaves across slice 0: in run t11 a leaf
# 95 um from its driver had 116 ps of wire at the fast corner, and the
# registers spread over 133 ps. So each strip gets a tree of its own, built
# by the tree builder inside the strip from a root buffer at the strip's
# end on the spine or at its middle, and the post-tree hook (top_cts.tcl) feeds the roots
# from the clock port along the margins, channels and spine and balances
# them. The slices' clk pins stay on the port net until that hook feeds
# them too.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Strip edges from the slices' outlines, in um.
set slice_left {}
set slice_right {}
set row_bottom {}
set row_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oit_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend slice_left [expr {double([$box xMin]) / $dbu}]
  lappend slice_right [expr {double([$box xMax]) / $dbu}]
  lappend row_bottom [expr {double([$box yMin]) / $dbu}]
  lappend row_top [expr {double([$box yMax]) / $dbu}]
}
if {[llength $slice_left] != 8} {
  error "clock strips: found [llength $slice_left] slices, not 8"
}
set lefts [lsort -real -unique $slice_left]
set rights [lsort -real -unique $slice_right]
set bottoms [lsort -real -unique $row_bottom]
set tops [lsort -real -unique $row_top]
set ::strip_west [lindex $lefts 0]
set ::strip_east [lindex $rights end]
set ::strip_south [lindex $bottoms 0]
set ::strip_north [lindex $tops end]
set ::strip_spine_bottom [lindex $tops 0]
set ::strip_spine_top [lindex $bottoms end]
set ::strip_spine_y [expr {($::strip_spine_bottom + $::strip_spine_top) / 2.0}]
set ::strip_channels {}
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  lappend ::strip_channels [list $right $left]
}
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc strip_of {x y} {
  if {$x < $::strip_west} {
    return west
  }
  if {$x > $::strip_east} {
    return east
  }
  if {$y >= $::strip_spine_bottom && $y <= $::strip_spine_top} {
    # The spine is cut at the channels' centres into one strip a slice
    # column, so that no strip's tree spans more than about 120 um.
    set index 0
    foreach channel $::strip_channels {
      if {$x < ([lindex $channel 0] + [lindex $channel 1]) / 2.0} {
        break
      }
      incr index
    }
    return spine$index
  }
  if {$y > $::strip_north} {
    return north
  }
  if {$y < $::strip_south} {
    return south
  }
  set index 0
  foreach channel $::strip_channels {
    if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
      return channel$index
    }
    incr index
  }
  error "clock strips: register at $x $y lies in no strip"
}

set clock_net [[$block findBTerm clk] getNet]
set members [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$master isSequential]} {
    error "clock strips: [$inst getName] ([$master getName]) on the clock port net is no register"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend members [strip_of $x $y] [list $iterm $x $y]
}

# A strip's root stands where the strip meets the spine; the spine's and the
# north and south margins' at the mean of their registers.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set hub_channel ""
foreach channel $::strip_channels {
  set centre [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
  if {$hub_channel eq "" || abs($centre - $port_x) < abs($hub_channel - $port_x)} {
    set hub_channel $centre
  }
}
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set nets {}
set summary {}
foreach strip [lsort [dict keys $members]] {
  set sinks [dict get $members $strip]
  set sum_x 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
  }
  set mean_x [expr {$sum_x / [llength $sinks]}]
  switch -glob $strip {
    west { set root [list [expr {($core_left + $::strip_west) / 2.0}] $::strip_spine_y] }
    east { set root [list [expr {($::strip_east + $core_right) / 2.0}] $::strip_spine_y] }
    spine* { set root [list $mean_x $::strip_spine_y] }
    north { set root [list $mean_x [expr {($::strip_north + $core_top) / 2.0}]] }
    south { set root [list $mean_x [expr {($core_bottom + $::strip_south) / 2.0}]] }
    channel* {
      set channel [lindex $::strip_channels [string range $strip 7 end]]
      set root [list [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}] $::strip_spine_y]
    }
  }
  set name clk_strip_$strip
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $root_master ${name}_root]
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round([lindex $root 0] * $dbu)}] [expr {round([lindex $root 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend nets $name
  lappend summary "$strip [llength $sinks]"
}
global_connect
utl::info FLW 922 "Clock strips: [join $summary {, }] registers, trunk at x [format %.1f $hub_channel] um"

# The tree builder builds a tree in each strip net alone; the roots are
# fed and balanced after it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $nets]
