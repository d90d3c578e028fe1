# Compares the slice's Liberty view with flat timing of the slice's own netlist and parasitics.
# Both sessions time every port against the ideal clock edge at clk, with zero port delays and
# no uncertainty, so a port's slack is the period less its clock-to-output or its setup, and
# drive every data input with the flow mode's BUFx4, so that the view is read at a real edge.
#   sta -no_init -exit scripts/check_slice_arcs.tcl
# Environment: SESSION (flat, then view), CORNER (slow or fast), NETLIST, SPEF (flat), LIBERTY
# (view), FIGURES (written by flat, compared by view), TOLERANCE_PS, OCV (off drops the
# constraints' derates in both sessions), FLOW_HOME.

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
  if {![file exists $::env(LIBERTY)]} {
    fail "$::env(LIBERTY) is missing"
  }
  read_liberty $::env(LIBERTY)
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
# The abstract mode leaves every input undriven; both sessions drive the data inputs as the
# flow mode does, so that the view is read at a real edge and its driver counted once.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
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
  puts "ARCS flat $::env(CORNER): [dict size $found] port slacks"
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
puts [format "ARCS %s: %d port checks compared, largest difference %.1f ps, %d over %.1f ps, %d in one session only" \
  $::env(CORNER) [llength $rows] $worst $over $tolerance [llength $missing]]
foreach key [lrange $missing 0 9] {
  puts "ONLY IN ONE SESSION $key"
}
if {$over > 0 || [llength $missing] > 0 || [llength $rows] == 0} {
  fail "$over port checks differ by more than $tolerance ps, [llength $missing] in one session only"
}
puts "ARCS PASS $::env(CORNER)"
