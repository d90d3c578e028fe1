# SPINE AND CENTRE LINE
# Both are read from the placed slices: the spine lies between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_bottom {}
set south_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oit_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [expr {double([$box yMin]) / $dbu}]
  } else {
    lappend south_top [expr {double([$box yMax]) / $dbu}]
  }
}
set spine_centre [expr {([tcl::mathfunc::min {*}$north_bottom] + [tcl::mathfunc::max {*}$south_top]) / 2}]
set die_centre [expr {double([[$block getDieArea] xCenter]) / $dbu}]

proc pin_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}

# WEST EDGE
# Quads enter in a band about the spine, beside the input stage. rst_n
# comes in with them, since it holds quad_ready low through a gate.
set quad_band 40.0
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$spine_centre - $quad_band}] [expr {$spine_centre + $quad_band}]] \
  -pin_names [pin_names {quad_valid quad_data[*] quad_ready rst_n}]

# EAST EDGE
# Cull masks leave at the east end of the spine, next to the cull queue.
# The resolve queue fills the east margin, so its port spreads along the
# edge on both sides of the cull band.
set cull_band 12.0
set resolve_band 80.0
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$spine_centre - $cull_band}] [expr {$spine_centre + $cull_band}]] \
  -pin_names [pin_names {cull_valid cull_mask[*] cull_ready}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$spine_centre - $resolve_band}] [expr {$spine_centre + $resolve_band}]] \
  -pin_names [pin_names {resolve_valid resolve_data[*] resolve_ready}]

# NORTH EDGE
# Power control, the slices' reset, clock and scan enter over the middle
# channel.
set control_band 40.0
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_centre - $control_band}] [expr {$die_centre + $control_band}]] \
  -pin_names [pin_names {clk srt_clamp srt_rst_n srt_idle scan_en scan_in[*] scan_out[*]}]
