# MODE
# The flow reads this file as it stands, with scan_en free. The sign-off
# modes set slice_mode to func or shift before sourcing it, and the abstract
# sets it to abstract.
if {![info exists slice_mode]} {
  set slice_mode flow
}

# CLOCK
set clock_period [expr {$slice_mode eq "shift" ? 10000.0 : 889.0}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Shift mode and the views leave scan_en free, so that it is timed as data
# to every scan flop's enable.
if {$slice_mode eq "func"} {
  # Functional mode holds every scan flop on its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
# The abstract is written with every input undriven, because
# write_timing_model counts a driving cell into every arc of the view and
# the reader adds its own.
if {$slice_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DESIGN RULES
# Select nets of a hundred loads were routed as long chains whose extracted
# slew broke the 320 ps Liberty limit, so repair splits every net at 32.
set_max_fanout 32 [current_design]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM Liberty has a typical view only, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine registers beside the inner edge, and the top's margin stage
set nearby_inputs [get_ports {quad_valid quad_data[*] resolve_grant rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $clock_period}] $nearby_inputs
set_input_delay {*}$outside -min 0 $nearby_inputs

set nearby_outputs [get_ports {resolve_request resolve_valid resolve_data[*] scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.30 * $clock_period}] $nearby_outputs
set_output_delay {*}$outside -min 0 $nearby_outputs

# return collect register at the east end of the spine
set cull_outputs [get_ports {cull_mask[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $clock_period}] $cull_outputs
set_output_delay {*}$outside -min 0 $cull_outputs
