# Finds slice outputs that reach the top without a clamp. Every output pin of every
# oit_slice instance must drive only two-input AND gates whose other input comes,
# through buffers and inverters alone, from the clamp enable register.
# Usage: openroad -exit -no_init scripts/check_isolation.tcl
# Environment: ODB (a top database: synthesized, placed or final).

read_db $::env(ODB)
set block [ord::get_db_block]

# Walk back from a net through buffers and inverters to the cell that drives it.
proc source_inst {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $driver
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oit_slice"} {
    lappend slices $inst
  }
}

set outputs 0
set unclamped {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set name "[$slice getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      incr loads
      set gate [$load getInst]
      set clamped 0
      if {[regexp {^AND2x} [[$gate getMaster] getName]]} {
        foreach pin [$gate getITerms] {
          if {![$pin isInputSignal] || $pin eq $load} {
            continue
          }
          set enable [source_inst [$pin getNet]]
          if {$enable ne "" && [string match *clamp_enable* [$enable getName]]} {
            set clamped 1
          }
        }
      }
      if {!$clamped} {
        lappend unclamped "$name -> [$gate getName] ([[$gate getMaster] getName])"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend unclamped "$name -> port"
    }
  }
}

puts "Slices: [llength $slices], outputs: $outputs, unclamped loads: [llength $unclamped]"
foreach entry [lrange $unclamped 0 19] {
  puts "UNCLAMPED $entry"
}
if {[llength $slices] != 8 || $outputs == 0 || [llength $unclamped] > 0} {
  puts "ISOLATION FAIL"
  exit 1
}
puts "ISOLATION PASS"
