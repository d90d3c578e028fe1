# Compares the top's Liberty view with flat timing of the top, its slices included as their
# own netlists and parasitics. Both sessions time every port against the ideal clock edge at
# clk (or an edge of CLOCK_SLEW ps), with zero port delays and no uncertainty, and drive every
# data input with the flow mode's BUFx4. Inputs are timed with the outputs unconstrained, outputs with the inputs
# unconstrained, and the paths from an input straight to an output with both, so that each
# figure comes from one kind of path.
#   sta -no_init -exit scripts/check_top_arcs.tcl
# Environment: SESSION (flat, then view), CORNER (slow or fast), NETLIST and SPEF (the top's),
# SLICE_NETLIST and SLICE_SPEF (flat), LIBERTY (view), or LIBERTY_EARLY and LIBERTY_LATE
# (the early and late views, read with -min and -max), FIGURES (written by flat, compared by
# view), CLOCK_SLEW, TOLERANCE_PS, OCV (off drops the derates in both sessions), FLOW_HOME, PATHS (keys
# as in the table, whose paths are reported in full).

proc fail {text} {
  set where [lmap name {SESSION CORNER} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "TOP ARCS FAIL [join $where]: $text"
  exit 1
}

proc need_file {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
  return $::env($name)
}

foreach name {SESSION CORNER NETLIST FIGURES FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set session $::env(SESSION)
if {$session ni {flat view}} {
  fail "session $session is neither flat nor view"
}
if {![dict exists {slow SS fast FF} $::env(CORNER)]} {
  fail "corner $::env(CORNER) is neither slow nor fast"
}
set flavour [dict get {slow SS fast FF} $::env(CORNER)]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
set netlist [need_file NETLIST]

# DESIGN
# The flat session links the top's netlist over the slice's and reads each slice copy's
# parasitics under its instance. The view session wraps one instance of the Liberty cell
# in a module with the top's ports, taken from the netlist's declarations.
if {$session eq "flat"} {
  set spef [need_file SPEF]
  set slice_netlist [need_file SLICE_NETLIST]
  set slice_spef [need_file SLICE_SPEF]
  read_verilog $slice_netlist
  read_verilog $netlist
  link_design oit_top
  set slices [get_cells -filter "ref_name == oit_slice" *]
  if {[llength $slices] != 8} {
    fail "[llength $slices] slice instances, expected 8"
  }
  read_spef $spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
} else {
  # The early and late views are read as an integrator reads them, with -min and -max.
  if {[info exists ::env(LIBERTY_EARLY)] || [info exists ::env(LIBERTY_LATE)]} {
    read_liberty -min [need_file LIBERTY_EARLY]
    read_liberty -max [need_file LIBERTY_LATE]
  } else {
    read_liberty [need_file LIBERTY]
  }
  set channel [open $netlist]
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
  if {[llength $names] == 0} {
    fail "no port declarations in $netlist"
  }
  set wrapper [file rootname $::env(FIGURES)]_view.v
  set channel [open $wrapper w]
  puts $channel "module oit_top_view ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  oit_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design oit_top_view
}

# CONSTRAINTS
# The abstract mode of the top's constraints, which wrote the view, before the tree is
# taken as built, so that the port delays have no reference pin and can be replaced.
set top_mode abstract
source constraints/oit_top.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
# The slices' own constraints derate the SRAM's typical-only timing by 10%, and their views
# carry it. The top's constraints do not, so the flat session sets it as the sign-off does.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
# The abstract mode leaves every input undriven; both sessions drive the data inputs as the
# flow mode does, so that the view is read at a real edge and its driver counted once.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# CLOCK_SLEW gives clk a real edge in both sessions, where the views' clock slew tables are read.
set edge_label ""
if {[info exists ::env(CLOCK_SLEW)] && $::env(CLOCK_SLEW) ne ""} {
  set_input_transition $::env(CLOCK_SLEW) [get_ports clk]
  set edge_label " at a $::env(CLOCK_SLEW) ps clock edge"
}
if {[info exists ::env(OCV)] && $::env(OCV) eq "off"} {
  unset_timing_derate
}

# measure KEY SIDE PATH_OPTIONS: keeps the slack of the worst path, if there is one
set found {}
set report [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : {}}]
proc measure {key side args} {
  foreach path [find_timing_paths {*}$args -path_delay $side] {
    dict set ::found $key:$side [get_property $path slack]
  }
  if {"$key:$side" in $::report} {
    puts "PATH $key:$side"
    report_checks {*}$args -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  }
}

# INPUT CHECKS
# With the outputs unconstrained, a path from an input straight to an output is no check.
# Without -clock, unset_output_delay and unset_input_delay leave the constraints' port
# delays in place, so each step first makes sure that the other side is free.
unset_output_delay -clock clk $outputs
set_input_delay 0 -clock clk $inputs
if {[llength [find_timing_paths -to $outputs -path_delay min_max]] > 0} {
  fail "an output is still constrained while the inputs are timed"
}
foreach port $inputs {
  foreach side {max min} {
    measure [get_full_name $port] $side -from $port
  }
}

# CLOCK TO OUTPUT
unset_input_delay -clock clk $inputs
set_output_delay 0 -clock clk $outputs
if {[llength [find_timing_paths -from $inputs -path_delay min_max]] > 0} {
  fail "an input is still constrained while the outputs are timed"
}
foreach port $outputs {
  foreach side {max min} {
    measure [get_full_name $port] $side -to $port
  }
}

# INPUT TO OUTPUT
# Every input in an output's combinational fanin, where case analysis lets a path through,
# is timed to that output. Its slack is the period less the delay (max) or the delay (min).
set_input_delay 0 -clock clk $inputs
set input_names [lmap port $inputs {get_full_name $port}]
foreach port $outputs {
  set name [get_full_name $port]
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    set start_name [get_full_name $start]
    if {$start_name ni $input_names} {
      continue
    }
    foreach side {max min} {
      measure $start_name>$name $side -from $start -to $port
    }
  }
}

if {$session eq "flat"} {
  set channel [open $::env(FIGURES) w]
  puts $channel $found
  close $channel
  puts "TOP ARCS flat $::env(CORNER)$edge_label: [dict size $found] port checks"
  exit 0
}

# COMPARISON
set figures [need_file FIGURES]
set channel [open $figures]
set flat [read $channel]
close $channel
if {[catch {dict size $flat} count] || $count == 0} {
  fail "$figures holds no port checks"
}
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 5.0}]
set rows {}
set missing {}
dict for {key value} $flat {
  if {![dict exists $found $key]} {
    lappend missing "$key (flat only)"
    continue
  }
  set view_slack [dict get $found $key]
  lappend rows [list $key $value $view_slack [expr {abs($view_slack - $value)}]]
}
dict for {key value} $found {
  if {![dict exists $flat $key]} {
    lappend missing "$key (view only)"
  }
}
set rows [lsort -real -decreasing -index 3 $rows]

# Ports that neither session times, such as those that case analysis holds, are listed.
set untimed {}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set timed 0
  foreach side {max min} {
    if {[dict exists $flat $name:$side] || [dict exists $found $name:$side]} {
      set timed 1
    }
  }
  if {!$timed} {
    lappend untimed $name
  }
}

# Every row goes to a file beside the figures, the worst fifteen to the log.
set header [format "%-30s %12s %12s %10s" "port:check" "flat (ps)" "view (ps)" "|diff|"]
set channel [open [file rootname $figures].compared w]
puts $channel $header
foreach row $rows {
  puts $channel [format "%-30s %12.1f %12.1f %10.1f" {*}$row]
}
foreach name $untimed {
  puts $channel "UNTIMED IN BOTH SESSIONS $name"
}
close $channel
puts $header
foreach row [lrange $rows 0 14] {
  puts [format "%-30s %12.1f %12.1f %10.1f" {*}$row]
}

set over 0
foreach row $rows {
  if {[lindex $row 3] > $tolerance} {
    incr over
  }
}
if {[llength $rows] == 0} {
  fail "no port check in both sessions"
}
lassign [lindex $rows 0] worst_key - - worst
puts [format "TOP ARCS %s%s: %d port checks compared, largest difference %.1f ps at %s, %d over %.1f ps, %d in one session only, %d ports untimed in both" \
  $::env(CORNER) $edge_label [llength $rows] $worst $worst_key $over $tolerance [llength $missing] [llength $untimed]]
foreach key [lrange $missing 0 9] {
  puts "ONLY IN ONE SESSION $key"
}
if {$over > 0 || [llength $missing] > 0} {
  fail "$over port checks differ by more than $tolerance ps, [llength $missing] in one session only"
}
puts "TOP ARCS PASS $::env(CORNER)$edge_label"
