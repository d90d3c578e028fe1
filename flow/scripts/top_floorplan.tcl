# UPF FIRST, THEN SCAN FLOPS
set script_dir [file dirname [info script]]
source $script_dir/top_upf.tcl
source $script_dir/top_scan_flops.tcl

# SLICE OUTPUTS
# A slice output must reach its clamp with no cell of the top between them,
# since a buffer there is powered while its input floats with the slice
# off. Repair buffered 99 of them in run t08, so their nets are kept.
set kept_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "oit_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr kept_nets
    }
  }
}
utl::info FLW 922 "Slice outputs: $kept_nets nets kept from repair"
