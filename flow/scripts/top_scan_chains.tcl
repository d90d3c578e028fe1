# SCAN FLOPS BY LOCATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_chain 32
set chains 4
set lanes 8

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc share {items parts part} {
  set count [llength $items]
  return [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
}

proc remove_unloaded {net} {
  set driver ""
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# CHAIN ORDER
# The flops are cut by x into one column per chain, west to east, and each
# column into an even number of strips that the chain runs down and up in
# turn. A strip crosses the south margin, the spine and the north margin,
# and every chain starts and ends at the north edge, where its ports are.
set order {}
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lsort -integer -index 0 [share $flops $chains $chain]]
  set members {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 1 [share $column $lanes $lane]] {
      lappend members $flop
    }
  }
  lappend order $members
}

# STITCHING
# SDFH has only QN, so every stage inverts the shifted bit. The tie that held
# each top scan_out low is removed with whatever drove the port.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [expr {$first_chain + $chain}]
  set input [$block findBTerm "scan_in\[$port_index\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $input connect $previous
  }
  set length 0.0
  set last_x ""
  set position 0
  foreach flop [lindex $order $chain] {
    lassign $flop x y inst
    [$inst findITerm SI] connect $previous

    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]

    if {$last_x ne ""} {
      set length [expr {$length + double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
    }
    set last_x $x
    set last_y $y
    puts $listing "$port_index $position [$inst getName]"
    incr position
  }

  # The chain's last flop has no reset, so the port takes it through an AND
  # with scan_en, and holds 0 outside shift, as the slices' chains do.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set tied [$port getNet]
  $port disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$port_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$block findNet scan_en]
  set gated [odb::dbNet_create $block "scan_out_gated_$port_index"]
  [$gate findITerm Y] connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $port connect $gated
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  utl::info FLW 914 [format "Scan chain %d: %d flops, %.0f um between flops" $port_index $position $length]
}
close $listing
