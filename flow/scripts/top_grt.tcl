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


# DRIVERS OUT OF THE WEST MARGIN
# The nets from the west margin into the spine meet the most crowded corner
# of the top. In run t11 the global route's slew repair moved their INVx1
# drivers, and the incremental route that followed took three of the
# dispatcher's outputs round the west and north margins (185 to 251 um,
# 3.5 times their length, 538 ps of slew at SS), after the last slew
# repair. An INVx3 holds such a detour at about 180 ps, so every net that
# leaves the west margin gets a driver of at least that strength before
# the first route, legalised here so that no later step has to move it.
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
