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
set spine_centre [expr {$die_height / 2}]

# ALWAYS-ON GRID IN THE CHANNELS
# M5 and M6 straps run to the slice halos and no further, which keeps M7
# free and leaves the slice pins reachable from the channel.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# One VDD and VSS pair of M8 along the middle of each horizontal channel.
set m8_width 1.6
set m8_spacing 1.0
set m8_offset [expr {$gap / 2 - $core_bottom - $m8_width - $m8_spacing / 2}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing \
  -pitch $channel_pitch -offset $m8_offset -number_of_straps 3

# M9 AND BUMPS
# Bumps stand in rows 50 um apart about the spine: VDD on the spine row,
# VDD_SRT on the rows over the slices, and VSS between them in every row.
# Under each bump three M9 straps of its net run the full height, so every
# net has a strap group every 50 um and the groups are 12.5 um apart.
set bump_pitch 50.0
set group_pitch [expr {$bump_pitch / 4}]
set m9_width 1.6
set m9_step 4.0
set periods [expr {int(floor($die_width / $bump_pitch))}]
set groups [expr {4 * $periods}]
set first_group [expr {($die_width - ($groups - 1) * $group_pitch) / 2}]
set core_left [expr {double([$core xMin]) / $dbu}]

set group_nets {VDD_SRT VDD VSS VSS}
for {set strap -1} {$strap <= 1} {incr strap} {
  for {set slot 0} {$slot < 4} {incr slot} {
    set centre [expr {$first_group + $slot * $group_pitch + $strap * $m9_step}]
    add_pdn_stripe -grid top -layer M9 -nets [lindex $group_nets $slot] -width $m9_width \
      -pitch $bump_pitch -offset [expr {$centre - $core_left - $m9_width / 2}] -number_of_straps $periods
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slice supply pins are M6 straps. M7 straps tie them to M8 straps over
# the slice, which meet the M9 groups. The halo matches the row halo, so
# no channel row loses its rails.
define_pdn_grid -name slice -macro -cells oit_slice -grid_over_boundary -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid slice -layer M7 -nets {VDD_SRT VSS} -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M8 -nets {VDD_SRT VSS} -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# BUMP LIST
# Written for the IR analysis: three points along each strap under a bump.
set bump_rows {}
for {set row -2} {$row <= 2} {incr row} {
  lappend bump_rows [expr {$spine_centre + $row * $bump_pitch}]
}
set sources [dict create VDD {} VDD_SRT {} VSS {}]
for {set group 0} {$group < $groups} {incr group} {
  set net [lindex $group_nets [expr {$group % 4}]]
  foreach y $bump_rows {
    set on_spine [expr {abs($y - $spine_centre) < 1e-6}]
    if {($net eq "VDD" && !$on_spine) || ($net eq "VDD_SRT" && $on_spine)} {
      continue
    }
    # The row's VSS bumps stand halfway between its power bumps.
    set vss_slot [expr {$on_spine ? 3 : 2}]
    if {$net eq "VSS" && $group % 4 != $vss_slot} {
      continue
    }
    for {set strap -1} {$strap <= 1} {incr strap} {
      set x [expr {$first_group + $group * $group_pitch + $strap * $m9_step}]
      foreach along {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $along}]]
      }
    }
  }
}
set bump_file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $bump_file "\[power.sources\]"
foreach net {VDD VDD_SRT VSS} {
  puts $bump_file "$net = \[[join [dict get $sources $net] {, }]\]"
}
close $bump_file
