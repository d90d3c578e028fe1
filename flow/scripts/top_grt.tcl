# CLOCK NET RULES
# The tree's root nets carry a double-spaced rule. In the congested spine
# the global router spent its passes dropping that rule one net at a time,
# so the rules are taken off before routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 916 "Clock nets: non-default rule taken off $cleared nets"

# INPUT BUFFERS AT THEIR PINS
# The placer leaves a port's input buffer beside the logic it feeds, so the
# port's own driver pulls the wire from the die edge: cull_ready's 129 um
# took 76 ps before its buffer, and its path into the cull queue missed
# setup by 12.8 ps (run t13). An input buffer more than 15 um from its pin
# is moved to the pin, where it drives that wire itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set box [$buffer getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {abs($pin_x - ([$box xMin] + [$box xMax]) / 2) + abs($pin_y - ([$box yMin] + [$box yMax]) / 2) <= 15 * $dbu} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box getDY])}]
  $buffer setLocation $x $y
  incr moved_buffers
}
utl::info FLW 931 "Input buffers: $moved_buffers moved to their pins"

# DRIVERS OUT OF THE WEST MARGIN
# The nets from the west margin into the spine meet the most crowded corner
# of the top. In run t11 the global route's slew repair moved their INVx1
# drivers, and the incremental route that followed took three of the
# dispatcher's outputs round the west and north margins (185 to 251 um,
# 3.5 times their length, 538 ps of slew at SS), after the last slew
# repair. An INVx3 holds such a detour at about 180 ps, so every net that
# leaves the west margin gets a driver of at least that strength before
# the first route. Both changes are legalised here, so that no later step
# has to move them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_edge [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice"} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set stronger {INVx1 INVx3 INVx2 INVx3 BUFx2 BUFx4}
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set leaves 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getBBox] xMin] > $west_edge} {
      set leaves 1
    }
  }
  if {$driver eq "" || !$leaves || [[$driver getBBox] xMax] > $west_edge} {
    continue
  }
  set name [[$driver getMaster] getName]
  if {[regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> cell flavour] && [dict exists $stronger $cell]} {
    set master [[ord::get_db] findMaster [dict get $stronger $cell]$flavour]
    if {$master eq "NULL"} {
      error "no [dict get $stronger $cell]$flavour for [$driver getName]"
    }
    $driver swapMaster $master
    incr resized
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 926 "West margin: $resized drivers of nets into the spine made stronger"
