# INPUT CHECKS AND EARLY CLOCK-TO-OUTPUT OF A VIEW
# Sourced by slice_abstract.tcl and top_abstract.tcl after write_timing_model,
# in the view's own session with one corner loaded and the abstract mode's
# constraints. write_timing_model gives each input's setup and hold as one
# value, taken at an ideal edge and without the constraints' derates, and
# each output one clock-to-output table, from the late analysis.
# write_view_arcs measures the checks again, with the derates, at each
# input slew of VIEW_ARC_SLEWS (ps): setup as the period less the port's
# setup slack, hold as the negative of its hold slack, with the port's
# delay at zero against an ideal edge at clk and no uncertainty. Then,
# without derates, it measures each output's early arrival at each load of
# the view's table. VIEW_ARCS_SCRIPT (view_arcs.py) writes the checks as
# tables over the input slew and adds an early clock-to-output arc to each
# output. Delays stay without derates, since the reader derates them
# itself. The session's constraints are changed for good.
proc write_view_arcs {liberty arcs corner} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  unset_clock_uncertainty -setup -hold [all_clocks]
  # Inputs first, with the outputs unconstrained, so that a path from an input
  # straight to an output (the top's rst_n to quad_ready) is no check.
  unset_output_delay $outputs
  unset_input_delay $inputs
  set_input_delay 0 -clock clk $inputs
  set period [get_property [get_clocks clk] period]
  set channel [open $arcs w]
  puts $channel "# from view_arcs.tcl, corner $corner: in PORT SLEW_PS EDGE setup|hold PS, out PORT LOAD_FF EDGE early PS"
  foreach slew $::env(VIEW_ARC_SLEWS) {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $side]
          if {[llength $paths] > 0} {
            set slack [get_property [lindex $paths 0] slack]
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
            puts $channel [format "in %s %s %s %s %.5f" $name $slew $edge $check $value]
          }
        }
      }
    }
  }
  set template {}
  set stream [open $liberty]
  regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]*)"\)} [read $stream] -> template
  close $stream
  if {$template eq ""} {
    close $channel
    error "no load index in template_1 of $liberty"
  }
  # Then the outputs, with the inputs unconstrained, so that only paths from
  # registers count.
  unset_input_delay $inputs
  set_output_delay 0 -clock clk $outputs
  unset_timing_derate
  foreach load [split [string map {" " ""} $template] ,] {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_to $port -path_delay min]
        if {[llength $paths] > 0} {
          set slack [get_property [lindex $paths 0] slack]
          puts $channel [format "out %s %s %s early %.5f" $name $load $edge $slack]
        }
      }
    }
  }
  close $channel
  exec python3 $::env(VIEW_ARCS_SCRIPT) $liberty $arcs >@ stdout 2>@ stderr
}
