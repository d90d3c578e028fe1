# INPUT CHECKS AND CLOCK-TO-OUTPUT OF A VIEW
# Sourced by slice_abstract.tcl and top_abstract.tcl after write_timing_model,
# in the view's own session with one corner loaded and the abstract mode's
# constraints. write_timing_model gives each input's setup and hold as one
# value, taken at an ideal edge and without the constraints' derates, and
# each output one clock-to-output table, from the late analysis, which it
# extends over the load from the output driver's own table. That falls
# short where the port net is long (10.8 ps at FF on the top, run t24).
# write_view_arcs measures the checks again, with the derates, at each
# clock slew of VIEW_CLOCK_SLEWS (ps, comma-separated) at the clock port
# and each input slew of VIEW_ARC_SLEWS (ps): setup as the period less the
# port's setup slack, hold as the negative of its hold slack, with the
# port's delay at zero against the clock's edge at clk and no uncertainty.
# The clock's slew at clk moves the block's own tree, and with it every
# check and clock-to-output: measured at an ideal edge only, the slice's
# hold of scan_in[2] read 7.2 ps optimistic at the 28.2 ps clock edge that
# the top gives u_slice_4 at SS (run v01). Then, without derates, it measures each output's late and
# early arrival at each clock slew and each external load of the view's
# table, with the parasitics read again after each load, since the delay
# calculator keeps the first load until then. VIEW_ARCS_SCRIPT
# (view_arcs.py) writes the checks as tables over the clock and input slew,
# the late arrivals into the clock-to-output tables, over the clock slew
# and the load, and the early ones into a second arc on every output, and
# writes the early and the late view beside it. Delays stay without
# derates, since the reader derates them itself. The session's constraints
# are changed for good.
proc write_view_arcs {liberty arcs corner spef} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  unset_clock_uncertainty -setup -hold [all_clocks]

  # Inputs first, with the outputs unconstrained, so that a path from an
  # input straight to an output (the top's rst_n to quad_ready) is no
  # check. Without -clock, unset_output_delay and unset_input_delay remove
  # nothing, and quad_ready's early arc was the path from rst_n (run t24).
  unset_output_delay -clock clk $outputs
  unset_input_delay -clock clk $inputs
  set_input_delay 0 -clock clk $inputs
  if {[llength [find_timing_paths -to $outputs -path_delay min_max]] > 0} {
    error "an output is still constrained while the input checks are measured"
  }
  set period [get_property [get_clocks clk] period]
  if {![info exists ::env(VIEW_CLOCK_SLEWS)] || $::env(VIEW_CLOCK_SLEWS) eq ""} {
    error "VIEW_CLOCK_SLEWS is not set"
  }
  set clock_slews [split $::env(VIEW_CLOCK_SLEWS) ,]
  set clock_port [get_ports clk]
  set channel [open $arcs w]
  puts $channel "# from view_arcs.tcl, corner $corner: in PORT CLOCK_SLEW_PS SLEW_PS EDGE setup|hold PS,\
    out PORT CLOCK_SLEW_PS LOAD_FF EDGE late|early PS, through INPUT OUTPUT SLEW_PS LOAD_FF EDGE late|early PS"
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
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
              puts $channel [format "in %s %s %s %s %s %.5f" $name $clock_slew $slew $edge $check $value]
            }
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

  # Then the outputs, with the inputs unconstrained, so that only paths
  # from registers count. The loads are the external loads; view_arcs.py
  # adds each pin's own capacitance (its port net) to the table's index,
  # as the reader does.
  unset_input_delay -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  if {[llength [find_timing_paths -from $inputs -path_delay min_max]] > 0} {
    close $channel
    error "an input is still constrained while the outputs are measured"
  }
  unset_timing_derate

  # Paths from an input straight to an output (the top's rst_n to
  # quad_ready) are measured at each input slew as well, since
  # write_timing_model takes them at the undriven input's zero edge (7.4 ps
  # optimistic at SS against the BUFx4's edge, run t24).
  set input_names [lmap port $inputs {get_full_name $port}]
  set through {}
  foreach port $outputs {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
      set start_name [get_full_name $start]
      if {$start_name in $input_names} {
        lappend through [get_ports $start_name] $port
      }
    }
  }
  foreach load [split [string map {" " ""} $template] ,] {
    set_load $load $outputs
    read_spef $spef
    foreach {start port} $through {
      set_input_delay 0 -clock clk $start
      foreach slew $::env(VIEW_ARC_SLEWS) {
        set_input_transition $slew $start
        foreach edge {rise fall} {
          foreach {side kind} {max late min early} {
            set paths [find_timing_paths -from $start -${edge}_to $port -path_delay $side]
            if {[llength $paths] > 0} {
              set slack [get_property [lindex $paths 0] slack]
              set value [expr {$side eq "max" ? $period - $slack : $slack}]
              puts $channel [format "through %s %s %s %s %s %s %.5f" \
                [get_full_name $start] [get_full_name $port] $slew $load $edge $kind $value]
            }
          }
        }
      }
      unset_input_delay -clock clk $start
    }
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side kind} {max late min early} {
            set paths [find_timing_paths -${edge}_to $port -path_delay $side]
            if {[llength $paths] > 0} {
              set slack [get_property [lindex $paths 0] slack]
              set value [expr {$side eq "max" ? $period - $slack : $slack}]
              puts $channel [format "out %s %s %s %s %s %.5f" $name $clock_slew $load $edge $kind $value]
            }
          }
        }
      }
    }
  }
  close $channel
  exec python3 $::env(VIEW_ARCS_SCRIPT) $liberty $arcs >@ stdout 2>@ stderr
}
