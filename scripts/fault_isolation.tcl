# Writes a copy of a top database with one clamp broken. The isolation check must fail on it.
# FAULT=clamp (default): the clamp is removed, and the slice output drives its loads directly.
# FAULT=tie: the clamp's enable input comes from a tie cell named like a clamp enable register.
# FAULT=shared: one clamp of slice 0 takes its enable from slice 1's register.
# Environment: ODB (a top database), BAD_ODB (the copy to write), FAULT.
read_db $::env(ODB)
set block [ord::get_db_block]
set fault clamp
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}

# The first clamp gate of a slice, found by its instance name without escapes
proc clamp_gate {block slice} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_clamp\[$slice\].u_clamp/" $name] == 0 && [regexp {^AND2x} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no clamp gate of slice $slice"
}

set gate [clamp_gate $block 0]
set enable [$gate findITerm B]

switch $fault {
  clamp {
    set input [[$gate findITerm A] getNet]
    set output [[$gate findITerm Y] getNet]
    # The flow keeps slice output nets from repair (dont_touch).
    $input setDoNotTouch 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts "Removed clamp [$gate getName]"
    odb::dbInst_destroy $gate
  }
  tie {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] fault_clamp_enable_tie]
    set net [odb::dbNet_create $block fault_clamp_enable_tie]
    [$tie findITerm H] connect $net
    $enable disconnect
    $enable connect $net
    puts "Clamp [$gate getName] enabled from tie cell [$tie getName]"
  }
  shared {
    set other [clamp_gate $block 1]
    set net [[$other findITerm B] getNet]
    $enable disconnect
    $enable connect $net
    puts "Clamp [$gate getName] enabled from the net of [$other getName]"
  }
  default {
    error "unknown FAULT $fault, the faults are clamp, tie and shared"
  }
}
write_db $::env(BAD_ODB)
