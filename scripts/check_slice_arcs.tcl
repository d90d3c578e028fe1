# Compares the slice's Liberty view with flat timing of the slice's own netlist and parasitics.
# Both sessions time every port against the clock edge at clk, with zero port delays and no
# uncertainty, so a port's slack is the period less its clock-to-output or its setup. DRIVE
# gives the edges at the ports:
#   bufx4  every data input driven by the flow mode's BUFx4, the clock edge ideal
#   top    every data input at the largest slew that the top's layout gives that pin, and
#          the clock pin at the top's slowest clock edge and its arrival (EDGES)
#   limit  every data input at the 280 ps slew limit of the view, the clock as for top
#   sta -no_init -exit scripts/check_slice_arcs.tcl
# Environment: SESSION (flat, then view), CORNER (slow or fast), NETLIST, SPEF (flat), LIBERTY
# (view), or LIBERTY_EARLY and LIBERTY_LATE (the early and late views, read with -min and
# -max), FIGURES (written by flat, compared by view), DRIVE (bufx4 if unset), EDGES (top and
# limit), TOLERANCE_PS, OCV (off drops the constraints' derates in both sessions), FLOW_HOME.

proc fail {text} {
  set where [lmap name {SESSION CORNER} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "ARCS FAIL [join $where]: $text"
  exit 1
}

foreach name {SESSION CORNER NETLIST FIGURES FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set session $::env(SESSION)
set drive [expr {[info exists ::env(DRIVE)] ? $::env(DRIVE) : "bufx4"}]
if {$drive ni {bufx4 top limit}} {
  fail "DRIVE $drive is none of bufx4, top, limit"
}
set flavour [dict get {slow SS typ TT fast FF} $::env(CORNER)]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
if {![file exists $::env(NETLIST)]} {
  fail "$::env(NETLIST) is missing"
}

# DESIGN
# The view session wraps one instance of the Liberty cell in a module with the slice's ports,
# taken from the netlist's declarations.
if {$session eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design oit_slice
  if {![file exists $::env(SPEF)]} {
    fail "$::env(SPEF) is missing"
  }
  read_spef $::env(SPEF)
} else {
  # The early and late views are read as an integrator reads them, with -min and -max.
  if {[info exists ::env(LIBERTY_EARLY)] || [info exists ::env(LIBERTY_LATE)]} {
    foreach {name flag} {LIBERTY_EARLY -min LIBERTY_LATE -max} {
      if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name is not set or missing"
      }
      read_liberty $flag $::env($name)
    }
  } elseif {[info exists ::env(LIBERTY)] && [file exists $::env(LIBERTY)]} {
    read_liberty $::env(LIBERTY)
  } else {
    fail "LIBERTY is not set or missing"
  }
  set channel [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s*)?([A-Za-z_][A-Za-z_0-9]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Z][A-Za-z0-9_]*\s)} $line] && [llength $names] > 0} {
      break
    }
  }
  close $channel
  set wrapper [file rootname $::env(FIGURES)]_view.v
  set channel [open $wrapper w]
  puts $channel "module oit_slice_view ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  oit_slice u_slice ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design oit_slice_view
}

# CONSTRAINTS
# The abstract mode of the slice's constraints, which wrote the view, before the tree is
# taken as built, so that the port delays have no reference pin and can be set to zero.
set slice_mode abstract
source constraints/oit_slice.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
# The abstract mode leaves every input undriven, so both sessions set the edges themselves.
if {$drive eq "bufx4"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  if {![info exists ::env(EDGES)] || ![file exists $::env(EDGES)]} {
    fail "EDGES is not set or missing"
  }
  set clock {}
  set edges {}
  set channel [open $::env(EDGES)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^clock (\w+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) \S+$} $line -> corner rise fall arrival]} {
      if {$corner eq $::env(CORNER)} {
        set clock [list $rise $fall $arrival]
      }
    } elseif {[regexp {^pin (\w+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> corner pin rise fall]} {
      if {$corner eq $::env(CORNER)} {
        dict set edges $pin [list $rise $fall]
      }
    } else {
      close $channel
      fail "$::env(EDGES): unparsed line: $line"
    }
  }
  close $channel
  if {[llength $clock] == 0} {
    fail "$::env(EDGES) has no clock edge at $::env(CORNER)"
  }
  lassign $clock rise fall arrival
  set_input_transition -rise $rise [get_ports clk]
  set_input_transition -fall $fall [get_ports clk]
  set_clock_latency -source $arrival [all_clocks]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$drive eq "limit"} {
      set_input_transition 280 $port
    } elseif {[dict exists $edges $name]} {
      lassign [dict get $edges $name] rise fall
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
    } else {
      fail "$::env(EDGES) has no edge for $name at $::env(CORNER)"
    }
  }
}
set_output_delay 0 -clock clk [all_outputs]
if {[info exists ::env(OCV)] && $::env(OCV) eq "off"} {
  unset_timing_derate
}

# PORT SLACKS
set found {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $through $port -path_delay $side] {
      dict set found $name:$side [expr {[get_property $path slack]}]
    }
  }
}

if {$session eq "flat"} {
  set channel [open $::env(FIGURES) w]
  puts $channel $found
  close $channel
  puts "ARCS flat $::env(CORNER) $drive: [dict size $found] port slacks"
  exit 0
}

# COMPARISON
if {![file exists $::env(FIGURES)]} {
  fail "$::env(FIGURES) is missing"
}
set channel [open $::env(FIGURES)]
set flat [read $channel]
close $channel
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set rows {}
set missing {}
dict for {key value} $flat {
  if {![dict exists $found $key]} {
    lappend missing $key
    continue
  }
  lappend rows [list $key $value [dict get $found $key] [expr {[dict get $found $key] - $value}]]
}
dict for {key value} $found {
  if {![dict exists $flat $key]} {
    lappend missing $key
  }
}
set rows [lsort -real -decreasing -index 3 [lmap row $rows {lreplace $row 3 3 [expr {abs([lindex $row 3])}]}]]
set channel [open [file rootname $::env(FIGURES)]_view.rows w]
foreach row $rows {
  puts $channel [format "%s %.2f %.2f %.2f" {*}$row]
}
close $channel
puts [format "%-28s %12s %12s %10s" "port:check" "flat (ps)" "view (ps)" "|diff|"]
foreach row [lrange $rows 0 14] {
  lassign $row key flat_slack view_slack difference
  puts [format "%-28s %12.1f %12.1f %10.1f" $key $flat_slack $view_slack $difference]
}
set over 0
foreach row $rows {
  if {[lindex $row 3] > $tolerance} {
    incr over
  }
}
set worst [expr {[llength $rows] ? [lindex $rows 0 3] : 0}]
puts [format "ARCS %s %s: %d port checks compared, largest difference %.1f ps, %d over %.1f ps, %d in one session only" \
  $::env(CORNER) $drive [llength $rows] $worst $over $tolerance [llength $missing]]
foreach key [lrange $missing 0 9] {
  puts "ONLY IN ONE SESSION $key"
}
if {$over > 0 || [llength $missing] > 0 || [llength $rows] == 0} {
  fail "$over port checks differ by more than $tolerance ps, [llength $missing] in one session only"
}
puts "ARCS PASS $::env(CORNER) $drive"
