# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
set sram_area 0.0
set sram_inputs 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr sram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr flop_count
    }
  }
}

# GROWTH UNTIL ROUTED
# Every flop becomes a scan flop later, and each SRAM input may need up to
# five hold buffers. Tree, repair and taps take about another tenth.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set scan_area [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_area [expr {$sram_inputs * 5 * [master_area [lindex $::env(HOLD_BUF_CELL) 0]]}]
set routed_area [expr {1.10 * ($cell_area + $scan_area + $hold_area)}]

# OUTLINE
# A square core at 56% standard-cell utilization of the area left beside
# the SRAMs, on a 0.54 um grid (two rows, ten sites).
set utilization 0.56
set grid 0.54
set margin 1.08
set side [expr {sqrt($routed_area / $utilization + $sram_area)}]
set side [expr {$grid * ceil($side / $grid)}]
set die [expr {$side + 2 * $margin}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [list 0 0 $die $die]

puts [format "Slice outline: cells %.1f um2, scan %.1f um2, hold %.1f um2 (%d SRAM inputs), routed estimate %.1f um2" \
  $cell_area $scan_area $hold_area $sram_inputs $routed_area]
puts [format "Slice outline: core %.2f x %.2f um, die %.2f x %.2f um, SRAMs %.1f um2, utilization at synthesis %.1f%%" \
  $side $side $die $die $sram_area [expr {100.0 * $cell_area / ($side * $side - $sram_area)}]]
