# REGIONS
# The return chains end at the east end, where the resolve arbiter and
# queue and the cull collect register and queue belong, next to their
# ports. Held in the spine's last 100 um, the cull queue's own wiring ran
# along the spine and crowded its tracks, and the resolve queue alone in
# the east margin was spread over 200 um (run t06). One inclusive region
# holds all four in the whole east margin, whose long side is vertical,
# and the spine's last 60 um. The input stage, the open-tile table and the
# dispatcher stay at the west end beside the quad port: left free, the
# table followed its few wires to the resolve arbiter into the east half
# of the spine. The regions steer global placement only and are released
# before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_centre [[$block getDieArea] yCenter]

set first_right [$core xMax]
set last_right 0
set spine_bottom 0
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oit_slice"} {
    continue
  }
  set box [$inst getBBox]
  set first_right [expr {min($first_right, [$box xMax])}]
  set last_right [expr {max($last_right, [$box xMax])}]
  if {[$box yMax] < $spine_centre} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

set east [odb::dbRegion_create $block east_end]
$east setRegionType INCLUSIVE
odb::dbBox_create $east $last_right [$core yMin] [$core xMax] [$core yMax]
odb::dbBox_create $east [expr {$last_right - round(60.0 * $dbu)}] $spine_bottom $last_right $spine_top

set west [odb::dbRegion_create $block west_end]
$west setRegionType INCLUSIVE
odb::dbBox_create $west [$core xMin] $spine_bottom [expr {$first_right + round(70.0 * $dbu)}] $spine_top

foreach {region prefixes} [list $east {u_resolve_arbiter u_resolve_queue u_cull_return u_cull_queue} \
    $west {u_input_stage u_tile_table u_dispatcher}] {
  set group [odb::dbGroup_create $region [$region getName]]
  foreach prefix $prefixes {
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no instance of $prefix found"
    }
    puts "Region [$region getName]: $members cells of $prefix"
  }
}
