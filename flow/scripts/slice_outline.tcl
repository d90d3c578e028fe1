# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
set sram_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flop_count
    }
  }
}

# GROWTH UNTIL ROUTED
# Every flop becomes a scan flop later. Tree, hold buffers and repair then
# added 3.5% to the scan netlist's area in run s03, where the SRAMs are
# clocked ahead of the registers and need few hold buffers.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_area [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set routed_area [expr {1.035 * ($cell_area + $scan_area)}]

# OUTLINE
# A square core at 56% standard-cell utilization of the area left beside
# the SRAMs, on a 0.54 um grid (two rows, ten sites). The side is rounded
# down, so that the routed slice reaches the utilization.
set utilization 0.56
set grid 0.54
set margin 1.08
set side [expr {sqrt($routed_area / $utilization + $sram_area)}]
set side [expr {$grid * floor($side / $grid)}]
set die [expr {$side + 2 * $margin}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [list 0 0 $die $die]

puts [format "Slice outline: cells %.1f um2, scan %.1f um2, routed estimate %.1f um2" \
  $cell_area $scan_area $routed_area]
puts [format "Slice outline: core %.2f x %.2f um, die %.2f x %.2f um, SRAMs %.1f um2, utilization at synthesis %.1f%%" \
  $side $side $die $die $sram_area [expr {100.0 * $cell_area / ($side * $side - $sram_area)}]]
