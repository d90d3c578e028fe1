# M6 OVER THE SLICES
# The top's own M6 blockage over each slice must stand before the grid is
# built, or the channel grid's M6 straps run across the slices and short
# their M6 supply pins (run t07).
source [file join [file dirname [file normalize [info script]]] top_slice_blockages.tcl]

# SUPPLY NETS
# The top's own cells are on VDD. Each slice's VDD pin is on the switched
# rail VDD_SRT. VSS is common.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VDD_SRT POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# The first rule that matches a pin decides its net, so the slices come first.
add_global_connection -net VDD_SRT -inst_pattern {^u_slice_[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set supply_pins [dict create VDD 0 VDD_SRT 0 VSS 0]
foreach inst [$block getInsts] {
  set slice [expr {[[$inst getMaster] getName] eq "oit_slice"}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
    set expected [expr {$type eq "GROUND" ? "VSS" : ($slice ? "VDD_SRT" : "VDD")}]
    if {$name ne $expected} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on $name, not $expected"
    }
    dict incr supply_pins $name
  }
}
puts "Supply pins: [join [lmap {net count} $supply_pins { format "%s %d" $net $count }] {, }]"

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SRT

# CHANNEL GEOMETRY
# The spine and the north and south margins are equally spaced, one slice
# height plus one gap apart, and so are the five vertical channels.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set slice_master [[ord::get_db] findMaster oit_slice]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set gap [expr {($die_height - 2 * $slice_height) / 3}]
set channel_pitch [expr {$slice_height + $gap}]

# ALWAYS-ON GRID IN THE CHANNELS
# The channels carry M5 straps only, tied by stacked vias to M8 straps of
# the same net. The grid has no M6 in the channels: an M6 strap of one net
# under the other's M8 strap blocked every stack there, which left whole
# channels fed through M5 alone (VSS 79% in run t08).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3

# One VDD and VSS pair of M8 along the middle of each horizontal channel.
set m8_width 1.96
set m8_spacing 1.0
set m8_pitch 10.8
set pair_height [expr {2 * $m8_width + $m8_spacing}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing \
  -pitch $channel_pitch -offset [expr {($gap - $pair_height) / 2 - $core_bottom}] -number_of_straps 3

# M8 OVER THE SLICE ROWS
# VDD_SRT, VSS and VDD run the full width of each row. The slices of a row
# share the first two. VDD crosses the vertical channels at the same pitch
# as VSS, so that their cells reach M8 within 5.4 um.
set set_height [expr {3 * $m8_width + 2 * $m8_spacing}]
set row_sets [expr {int(floor(($slice_height - $set_height) / $m8_pitch)) + 1}]
set row_first [expr {($slice_height - ($row_sets - 1) * $m8_pitch - $set_height) / 2}]
foreach row_bottom [list $gap [expr {$gap + $channel_pitch}]] {
  add_pdn_stripe -grid top -layer M8 -nets {VDD_SRT VSS VDD} -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset [expr {$row_bottom + $row_first - $core_bottom}] -number_of_straps $row_sets
}

# M9 STRAPS
# Bumps stand at 50 um pitch, VDD_SRT and VSS over the slice rows and VDD
# and VSS along the spine. In every period of 50 um the straps run the full
# height at 5 um pitch: three of VDD_SRT under the VDD_SRT bump, two of
# VDD under the spine's VDD bump, 12.5 um further, and five of VSS under
# the VSS bumps of both kinds of row, 25 um on. A bump's pad covers every
# strap of its net that lies inside it. M9 is limited to 2 um (M9.W.5),
# and pdngen drops a strap less than about 3 um from the next.
set bump_pitch 50.0
set m9_width 1.96
set periods [expr {int(floor($die_width / $bump_pitch))}]
set first_bump [expr {($die_width - (4 * $periods - 1) * $bump_pitch / 4) / 2}]
set core_left [expr {double([$core xMin]) / $dbu}]

foreach {net offsets} {
  VDD_SRT {-5.0 0.0 5.0}
  VDD {10.0 15.0}
  VSS {20.0 25.0 30.0 35.0 40.0}
} {
  foreach offset $offsets {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr {$first_bump + $offset - $core_left}] -number_of_straps $periods
  }
}

# The die is 41 um wider than nine periods, so the channels at its west and
# east ends lie 25 to 50 um from the nearest VDD strap. Straps without a
# bump are added there: VDD and VSS at the west end, VDD at the east end
# beside the resolve queue.
set last_bump [expr {$first_bump + ($periods - 1) * $bump_pitch}]
foreach {net x} [list VDD [expr {$first_bump - 20.0}] VSS [expr {$first_bump - 15.0}] VDD [expr {$first_bump - 10.0}] \
    VDD [expr {$last_bump + 45.0}] VDD [expr {$last_bump + 55.0}]] {
  if {$x - $m9_width / 2 > 1.0 && $x + $m9_width / 2 < $die_width - 1.0} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $die_width \
      -offset [expr {$x - $core_left}] -number_of_straps 1
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A stacked via from M5 to M8 takes pads on M6 as tall as its cut array,
# and M6 may be at most 640 nm tall (M6.W.2), so the arrays are two by two.
# Their cuts keep the kit's pitch of 78 nm (V6.S.1-2-3 in run t08).
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -max_columns 4 -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE PINS
# The slice supply pins are M6 straps. M7 straps over each slice tie them
# to the M8 pairs of its row. The halo is 0.3 um short of the row halo, so
# that the channel grid reaches past the outermost rails: with equal halos
# the VSS rails along both edges of the spine got no via and dropped 22%
# (run t09).
define_pdn_grid -name slice -macro -cells oit_slice -grid_over_boundary -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_X) - 0.3}]]
add_pdn_stripe -grid slice -layer M7 -nets {VDD_SRT VSS} -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
