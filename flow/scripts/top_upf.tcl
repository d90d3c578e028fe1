# SUPPLY COMMANDS
# read_upf knows power domains, isolation, level shifters and domain
# voltages, but none of the supply commands. These are defined here, check
# their options and keep what they declare, so a fault in any line of the
# file stops the flow.
set ::upf_supplies [dict create ports {} nets {} connected {} domains {} states {}]

proc upf_supply_command {command allowed flags words} {
  set name [lindex $words 0]
  if {$name eq "" || [string match -* $name]} {
    error "UPF $command: missing name"
  }
  set values [dict create]
  set words [lrange $words 1 end]
  while {[llength $words] > 0} {
    set words [lassign $words option]
    if {$option in $flags} {
      dict set values $option 1
    } elseif {$option in $allowed && [llength $words] > 0} {
      set words [lassign $words value]
      dict lappend values $option $value
    } else {
      error "UPF $command $name: unexpected '$option'"
    }
  }
  switch -- $command {
    create_supply_port {
      dict lappend ::upf_supplies ports $name
    }
    create_supply_net {
      dict lappend ::upf_supplies nets $name
    }
    connect_supply_net {
      dict set ::upf_supplies connected $name [dict get $values -ports]
    }
    set_domain_supply_net {
      dict set ::upf_supplies domains $name [list [dict get $values -primary_power_net] [dict get $values -primary_ground_net]]
    }
    add_port_state {
      dict set ::upf_supplies states $name [dict get $values -state]
    }
  }
}

foreach {command allowed flags} {
  create_supply_port {-domain -direction} {}
  create_supply_net {-domain} {-reuse}
  connect_supply_net {-ports -pins} {}
  set_domain_supply_net {-primary_power_net -primary_ground_net} {}
  add_port_state {-state} {}
  create_pst {-supplies} {}
  add_pst_state {-pst -state} {}
} {
  proc ::$command {args} "upf_supply_command $command [list $allowed] [list $flags] \$args"
}

proc ::upf_version {version} {
  if {$version ni {2.0 2.1}} {
    error "UPF version $version is not read"
  }
}

# READ
read_upf -file $::env(UPF_FILE)

# CHECKS
# Every supply net has a port, every domain has both of its nets, and the
# slice domains hold exactly the slice instances.
set supplies $::upf_supplies
foreach net [dict get $supplies nets] {
  if {![dict exists $supplies connected $net] || [dict get $supplies connected $net] ni [dict get $supplies ports]} {
    error "UPF supply net $net reaches no supply port"
  }
}
set block [ord::get_db_block]
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  if {![dict exists $supplies domains $name]} {
    error "UPF power domain $name has no supply nets"
  }
  foreach net [dict get $supplies domains $name] {
    if {$net ni [dict get $supplies nets]} {
      error "UPF power domain $name uses $net, which is not a supply net"
    }
  }
}

set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "oit_slice" ? [$inst getName] : [continue]}
}]]
set switched {}
foreach domain [$block getPowerDomains] {
  if {[string match PD_SLICE_* [$domain getName]]} {
    lappend switched {*}[$domain getElements]
  }
}
if {[lsort $switched] ne $slices} {
  error "UPF slice domains hold {[lsort $switched]}, the design has slices {$slices}"
}

# Each slice's strategy must name the enable that drives the clamp gates on
# that slice's outputs: the gate's other input and the strategy's net,
# each traced back through buffers and inverters, must meet at one driver.
proc upf_enable_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return $net
}
foreach isolation [$block getIsolations] {
  set signal [$isolation getIsolationSignal]
  set signal_net [$block findNet $signal]
  if {$signal_net eq "NULL"} {
    # A bus bit's net is stored with escaped brackets.
    set signal_net [$block findNet [string map {[ \\[ ] \\]} $signal]]
  }
  if {$signal_net eq "NULL"} {
    error "UPF isolation [$isolation getName] names $signal, which is not a net of the top"
  }
  set domain [$isolation getPowerDomain]
  if {$domain eq "NULL" || [llength [$domain getElements]] != 1} {
    error "UPF isolation [$isolation getName] applies to [expr {$domain eq "NULL" ? "no domain" : [$domain getName]}], not to one slice"
  }
  set slice [$block findInst [lindex [$domain getElements] 0]]
  set checked 0
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      foreach pin [[$load getInst] getITerms] {
        if {$pin ne $load && [$pin isInputSignal]} {
          if {[upf_enable_source [$pin getNet]] ne [upf_enable_source $signal_net]} {
            error "UPF isolation [$isolation getName]: [[$load getInst] getName] on [$slice getName] is enabled from [[upf_enable_source [$pin getNet]] getName], not $signal"
          }
          incr checked
        }
      }
    }
  }
  if {$checked == 0} {
    error "UPF isolation [$isolation getName]: no clamp gate found on [$slice getName]"
  }
}

puts "UPF [file tail $::env(UPF_FILE)]: [llength [$block getPowerDomains]] domains,\
 [llength [dict get $supplies nets]] supply nets, [llength [$block getIsolations]] isolation strategy"
