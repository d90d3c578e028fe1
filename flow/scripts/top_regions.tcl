# REGIONS
# The spine carries the quad broadcast and the cull chain on about 400
# horizontal tracks, and every block placed in it adds its own wiring along
# it. A queue laid out along a 10 um channel wires its read multiplexers
# along the channel too: the cull queue in the spine's last 100 um put 120
# nets across it (run t06). So the queues and the input end sit in vertical
# strips, where the same wiring runs on vertical layers: the resolve queue
# and its credit return register in the east margin and the cull collect register and queue in the
# eastern vertical channel, each within 100 um of the spine, and the input
# stage, the open-tile table and the dispatcher in the west margin beside
# the quad port. Inclusive regions hold them there during global placement
# and are released before legalization. A region is one box: the placer
# spreads a region of two boxes over their bounding box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_centre [[$block getDieArea] yCenter]

set first_left [$core xMax]
set last_left 0
set last_right 0
set spine_bottom 0
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oit_slice"} {
    continue
  }
  set box [$inst getBBox]
  set first_left [expr {min($first_left, [$box xMin])}]
  set last_left [expr {max($last_left, [$box xMin])}]
  set last_right [expr {max($last_right, [$box xMax])}]
  if {[$box yMax] < $spine_centre} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set channel_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice" && [[$inst getBBox] xMax] < $last_left} {
    set channel_left [expr {max($channel_left, [[$inst getBBox] xMax])}]
  }
}

proc region_box {block name left bottom right top} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  return $region
}
set band [expr {round(100.0 * $dbu)}]
set east [region_box $block east_margin $last_right [expr {$spine_centre - $band}] [$core xMax] [expr {$spine_centre + $band}]]
set channel [region_box $block east_channel $channel_left [expr {$spine_centre - $band}] $last_left [expr {$spine_centre + $band}]]
set west [region_box $block west_margin [$core xMin] [expr {$spine_centre - $band}] $first_left [expr {$spine_centre + $band}]]

foreach {region prefixes} [list $east {u_resolve_queue u_resolve_return} $channel {u_cull_return u_cull_queue} \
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
