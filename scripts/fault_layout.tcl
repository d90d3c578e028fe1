# Usage: openroad -exit -no_init scripts/fault_layout.tcl
# Environment: ODB, BAD_ODB (the copy to write), FAULT (vt, utilization or channel).
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The copy fails check_vt.tcl, check_utilization.tcl or check_channels.tcl.
switch $::env(FAULT) {
  vt {
    # Every RVT and LVT cell becomes its SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  utilization {
    # Every other standard cell is removed
    set removed 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      if {[incr index] % 2 == 0} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "Removed $removed standard cells"
  }
  channel {
    # The west margin widens by 6 um
    set slice [$block findInst u_slice_0]
    lassign [$slice getLocation] x y
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {$x + 6 * $dbu}] $y
    puts "Moved u_slice_0 by 6 um to the east"
  }
  default {
    error "FAULT must be vt, utilization or channel"
  }
}
write_db $::env(BAD_ODB)
