# Writes a copy of a placed slice with one SRAM turned away from the logic, the bad
# input on which the floorplan check must fail.
# Environment: ODB (placed database), BAD_ODB (the copy to write).
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
write_db $::env(BAD_ODB)
