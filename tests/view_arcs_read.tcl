# Reads a view rewritten by flow/scripts/view_arcs.py from tests/cases/view_arcs and checks
# that OpenSTA takes the late clock-to-output in the late analysis, the early arc in the
# early one, and the input checks and the input-to-output arc at the edges' slews, at a
# clock edge of 5 ps and of 80 ps. LIBERTY is the single view; LIBERTY_EARLY and
# LIBERTY_LATE instead are the early and late views, read with -min and -max.
#   LIBERTY=... sta -no_init -exit tests/view_arcs_read.tcl
proc fail {text} {
  puts "VIEW ARCS READ FAIL: $text"
  exit 1
}
if {[info exists ::env(LIBERTY_EARLY)]} {
  read_liberty -min $::env(LIBERTY_EARLY)
  read_liberty -max $::env(LIBERTY_LATE)
  set netlist [file rootname $::env(LIBERTY_LATE)].v
} else {
  read_liberty $::env(LIBERTY)
  set netlist [file rootname $::env(LIBERTY)].v
}
set channel [open $netlist w]
puts $channel "module wrapper (clk, d, q, r, y);\n  input clk, d, r;\n  output q, y;\n  block u_block (.clk(clk), .d(d), .q(q), .r(r), .y(y));\nendmodule"
close $channel
read_verilog $netlist
link_design wrapper
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports {d r}]
set_output_delay 0 -clock clk [get_ports {q y}]
# the 5.76 fF load of the arcs' figures, which the view indexes with the pin's own 0.1 fF
set_load 5.76 [get_ports {q y}]
set_input_transition 280 [get_ports {d r}]

# expected at a 5 ps clock edge: the measured late rise 341 (write_timing_model's table gave
# 338), early rise 323; setup at 280 ps: rise -10, fall -20; hold 80, 90; from r to y at
# 280 ps, late rise 100 (write_timing_model's table gave 90), early rise 94. At an 80 ps
# clock edge the clock-to-output and hold are 12 ps more and setup 12 ps less; the path
# from r to y does not move.
foreach {clock shift} {5 0.0 80 12.0} {
  set_input_transition $clock [get_ports clk]
  set checks [list \
    [list -rise_to q max [expr {341.0 + $shift}]] [list -rise_to q min [expr {323.0 + $shift}]] \
    [list -fall_to q max [expr {334.0 + $shift}]] [list -fall_to q min [expr {316.0 + $shift}]] \
    {-rise_to y max 100.0} {-rise_to y min 94.0} {-fall_to y max 104.0} {-fall_to y min 98.0}]
  foreach check $checks {
    lassign $check edge pin side expected
    set path [lindex [find_timing_paths $edge [get_ports $pin] -path_delay $side] 0]
    # with the output delay at zero, the late slack is the period less the arrival and the
    # early slack is the arrival
    set slack [get_property $path slack]
    set arrival [expr {$side eq "max" ? 1000.0 - $slack : $slack}]
    if {abs($arrival - $expected) > 0.01} {
      fail "clock $clock ps: $edge $pin $side arrival $arrival, expected $expected"
    }
    puts "VIEW ARCS READ clock $clock ps: $edge $pin $side: $arrival"
  }
  foreach {edge side expected} [list rise max [expr {-10.0 - $shift}] fall max [expr {-20.0 - $shift}] \
                                  rise min [expr {80.0 + $shift}] fall min [expr {90.0 + $shift}]] {
    set path [lindex [find_timing_paths -${edge}_from [get_ports d] -path_delay $side] 0]
    set slack [get_property $path slack]
    set value [expr {$side eq "max" ? 1000.0 - $slack : -$slack}]
    if {abs($value - $expected) > 0.01} {
      fail "clock $clock ps: d $edge $side check $value, expected $expected"
    }
    puts "VIEW ARCS READ clock $clock ps: d $edge $side check: $value"
  }
}
puts "VIEW ARCS READ PASS"
