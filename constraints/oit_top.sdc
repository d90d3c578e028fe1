# MODE
# The flow reads this file as it stands, with scan_en and the clamp enable
# free. The sign-off modes set top_mode to func, slices_off or shift first,
# and the hand-off views set it to abstract.
if {![info exists top_mode]} {
  set top_mode flow
}

# CLOCK
set clock_period [expr {$top_mode eq "shift" ? 10000.0 : 889.0}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Shift mode leaves scan_en free, so that it is timed as data at the shift
# period to every scan flop's enable, the slices' scan_en pins and the gates
# in front of scan_out. The views leave it free too, so that they carry its
# checks and its arcs to scan_out.
if {$top_mode in {func slices_off}} {
  # Functional modes hold every scan flop on its data input.
  set_case_analysis 0 [get_ports scan_en]
}
if {$top_mode eq "slices_off"} {
  # With the slices off the clamp enable register holds 1, so every slice
  # output ends at its clamp. Synthesis names the register after the
  # clamp_enable wire that it drives, and the flop has only QN, hence 0.
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *clamp_enable* -filter "ref_name =~ DFF*"] -filter "direction == output"]
}

# DRIVE AND LOAD
# The abstract is written with every input undriven, because
# write_timing_model counts a driving cell into every arc of the view and
# the reader adds its own.
if {$top_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$top_mode eq "shift"} {
  set quad_budget [expr {0.40 * $clock_period}]
  set cull_budget $quad_budget
  set resolve_budget $quad_budget
  set control_budget $quad_budget
} else {
  set quad_budget 356
  set cull_budget 445
  set resolve_budget 356
  set control_budget 356
}
set scan_budget [expr {0.40 * $clock_period}]

# quads in, west edge
set_input_delay {*}$outside -max $quad_budget [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$outside -max $quad_budget [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# cull masks, east edge
set_input_delay {*}$outside -max $cull_budget [get_ports cull_ready]
set_input_delay {*}$outside -min 0 [get_ports cull_ready]
set_output_delay {*}$outside -max $cull_budget [get_ports {cull_valid cull_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cull_valid cull_mask[*]}]

# resolve, east edge
set_input_delay {*}$outside -max $resolve_budget [get_ports resolve_ready]
set_input_delay {*}$outside -min 0 [get_ports resolve_ready]
set_output_delay {*}$outside -max $resolve_budget [get_ports {resolve_valid resolve_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {resolve_valid resolve_data[*]}]

# power control and reset, north edge
set_input_delay {*}$outside -max $control_budget [get_ports {srt_clamp srt_rst_n rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {srt_clamp srt_rst_n rst_n}]
set_output_delay {*}$outside -max $control_budget [get_ports srt_idle]
set_output_delay {*}$outside -min 0 [get_ports srt_idle]

# scan, north edge
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# INPUT HOLD IN THE FLOW
# Sign-off takes each corner's own mean register as the ports' reference,
# so an input's hold at the typical corner differs from what the flow sees
# at its two corners by the spread of the tree (-4.3 ps at TT in run t08).
# The flow lets every input arrive 20 ps early to cover that spread.
if {$top_mode eq "flow"} {
  set_input_delay {*}$outside -min -20 [all_inputs -no_clocks]
}

# SCAN PORTS IN THE FLOW
# scan_en changes only while the 10 ns shift clock runs, so the flow gives
# it and scan_out the shift period (11 cycles for setup, the hold check stays
# at the launch edge). Sign-off times both in shift mode only, since the
# functional modes hold scan_en at 0 and scan_out with it. scan_in keeps its
# functional budget at 889 ps: the slice's view checks its scan inputs
# against clk whatever scan_en is, so sign-off times it in func and
# slices_off too.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
}
