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
# switched domain holds exactly the slice instances.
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
set switched [lsort [[$block findPowerDomain PD_SLICE] getElements]]
if {$switched ne $slices} {
  error "UPF PD_SLICE holds {$switched}, the design has slices {$slices}"
}

foreach isolation [$block getIsolations] {
  set signal [$isolation getIsolationSignal]
  if {[$block findNet $signal] eq "NULL"} {
    error "UPF isolation [$isolation getName] names $signal, which is not a net of the top"
  }
}

puts "UPF [file tail $::env(UPF_FILE)]: [llength [$block getPowerDomains]] domains,\
 [llength [dict get $supplies nets]] supply nets, [llength [$block getIsolations]] isolation strategy"
