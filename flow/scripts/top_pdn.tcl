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
# In the channels the grid uses M1 to M6 and stops at the slice halos, so
# M7 stays free for signals and the slice pins stay reachable.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One VDD and VSS pair of M8 along the middle of each horizontal channel.
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 10.8
set pair_height [expr {2 * $m8_width + $m8_spacing}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing \
  -pitch $channel_pitch -offset [expr {($gap - $pair_height) / 2 - $core_bottom}] -number_of_straps 3

# M8 OVER THE SLICE ROWS
# VDD_SRT and VSS pairs run the full width of each row, across the
# channels, so the slices of a row share their straps.
set row_pairs [expr {int(floor(($slice_height - $pair_height) / $m8_pitch))}]
set row_first [expr {($slice_height - ($row_pairs - 1) * $m8_pitch - $pair_height) / 2}]
foreach row_bottom [list $gap [expr {$gap + $channel_pitch}]] {
  add_pdn_stripe -grid top -layer M8 -nets {VDD_SRT VSS} -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset [expr {$row_bottom + $row_first - $core_bottom}] -number_of_straps $row_pairs
}

# M9 STRAPS
# Bumps stand at 50 um pitch. Each bump lands on an M9 strap of its net
# that runs the full height, and the straps repeat VDD_SRT, VDD, VSS, VSS
# at 12.5 um, so the bumps of every row alternate power and VSS at 25 um.
# The kit's deck allows M9 up to 2 um wide (M9.W.5, run t07).
set bump_pitch 50.0
set strap_pitch [expr {$bump_pitch / 4}]
set m9_width 1.6
set periods [expr {int(floor($die_width / $bump_pitch))}]
set first_strap [expr {($die_width - (4 * $periods - 1) * $strap_pitch) / 2}]
set core_left [expr {double([$core xMin]) / $dbu}]

foreach net {VDD_SRT VDD VSS VSS} {
  add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
    -offset [expr {$first_strap - $core_left - $m9_width / 2}] -number_of_straps $periods
  set first_strap [expr {$first_strap + $strap_pitch}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# A stacked via from M5 to M8 takes pads on M6 and M7 as tall as the M8
# strap, beyond the deck's 640 nm on M6 (M6.W.2, run t07), so its cut
# arrays are kept to two by two.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE PINS
# The slice supply pins are M6 straps. M7 straps over each slice tie them
# to the M8 pairs of its row. The halo equals the row halo, so no channel
# row loses its rails.
define_pdn_grid -name slice -macro -cells oit_slice -grid_over_boundary -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid slice -layer M7 -nets {VDD_SRT VSS} -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
