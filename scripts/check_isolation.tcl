# Finds slice outputs that reach the top without a clamp. Every output pin of every
# oit_slice instance must drive only two-input AND gates whose other input comes,
# through buffers and inverters alone, from a clamp enable register: a plain flop
# (DFF*, as the slices_off case analysis finds it) named *clamp_enable*. Each slice's
# clamps must share one such register, and no two slices may share one.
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
set enables [dict create]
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
          if {$enable ne "" && [string match *clamp_enable* [$enable getName]] \
              && [regexp {^DFF} [[$enable getMaster] getName]]} {
            set clamped 1
            dict lappend enables [$slice getName] [$enable getName]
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

# ONE REGISTER PER SLICE
set shared {}
set owners [dict create]
foreach slice $slices {
  set name [$slice getName]
  set registers {}
  if {[dict exists $enables $name]} {
    set registers [lsort -unique [dict get $enables $name]]
  }
  if {[llength $registers] != 1} {
    lappend shared "$name clamped from [llength $registers] registers: $registers"
  }
  foreach register $registers {
    dict lappend owners $register $name
  }
}
dict for {register names} $owners {
  if {[llength $names] > 1} {
    lappend shared "$register clamps [join $names {, }]"
  }
}

puts "Slices: [llength $slices], outputs: $outputs, unclamped loads: [llength $unclamped],\
  clamp enable registers: [dict size $owners]"
foreach entry [lrange $unclamped 0 19] {
  puts "UNCLAMPED $entry"
}
foreach entry $shared {
  puts "SHARED $entry"
}
if {[llength $slices] != 8 || $outputs == 0 || [llength $unclamped] > 0 || [llength $shared] > 0} {
  puts "ISOLATION FAIL"
  exit 1
}
puts "ISOLATION PASS"
