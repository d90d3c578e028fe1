# Writes a copy of a top database with one clamp removed: the slice output then drives
# the clamp's loads directly. The isolation check must fail on it.
# Environment: ODB (a top database), BAD_ODB (the copy to write).
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_clamp* [$inst getName]] && [regexp {^AND2x} [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set input [[$gate findITerm A] getNet]
set output [[$gate findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
puts "Removed clamp [$gate getName]"
odb::dbInst_destroy $gate
write_db $::env(BAD_ODB)
