# RELEASE REGIONS, CLAMPS TO THEIR PINS
# The regions only steer global placement. Detailed placement keeps every
# cell that is not a member out of a region, and with the resolve port
# buffers and repair buffers in the narrow east margin it could not
# legalize (DPL-0016, DPL-0017). The regions are removed here, so
# legalization starts from the global placement and moves cells little.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region $name released before legalization"
}

# CLAMPS BESIDE THEIR PINS
# Each slice output net runs unbuffered from the slice pin to its clamp, so
# the clamp must sit at the pin. Global placement pulled clamps toward their
# loads: in run t10, 226 of 1,296 clamps lay 20 to 175 um from their pins,
# and a slice's scan_out reached its clamp at the north edge with 393 ps of
# slew at the slow corner, against 320. Every clamp more than 5 um from its
# pin is put just outside the slice's edge at the pin, and legalization
# below takes it to the nearest free site. The clamp's output net, which
# repair may buffer, then carries the distance.
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round(5.0 * $dbu)}]
set gap [expr {round(1.5 * $dbu)}]
set clamps 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match {g_clamp*u_iso/u_and} [$inst getName]]} {
    continue
  }
  incr clamps
  set net [[$inst findITerm A] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "oit_slice"} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    utl::error FLW 950 "clamp [$inst getName] has no slice output on its input A"
  }
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set slice_box [[$pin getInst] getBBox]
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set height [expr {[$cell yMax] - [$cell yMin]}]
  # the slice edge nearest the pin
  set edges [list \
    [expr {$px - [$slice_box xMin]}] west \
    [expr {[$slice_box xMax] - $px}] east \
    [expr {$py - [$slice_box yMin]}] south \
    [expr {[$slice_box yMax] - $py}] north]
  set side [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
  switch $side {
    west  { set x [expr {[$slice_box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
    east  { set x [expr {[$slice_box xMax] + $gap}]; set y [expr {$py - $height / 2}] }
    south { set x [expr {$px - $width / 2}]; set y [expr {[$slice_box yMin] - $gap - $height}] }
    north { set x [expr {$px - $width / 2}]; set y [expr {[$slice_box yMax] + $gap}] }
  }
  lassign [$inst getLocation] cx cy
  set distance [expr {abs($cx + $width / 2 - $px) + abs($cy + $height / 2 - $py)}]
  if {$distance > $limit} {
    $inst setLocation $x $y
    incr moved
  }
}
if {$clamps == 0} {
  utl::error FLW 951 "no clamp found"
}
utl::info FLW 952 "Clamps: $moved of $clamps moved beside their slice pins"
