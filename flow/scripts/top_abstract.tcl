# ROUTED TOP
# Run once for each corner, with CORNERS naming that corner alone. With
# several corners loaded, every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

# CONSTRAINTS
# The abstract mode is the functional mode with every input undriven,
# since write_timing_model counts a driving cell into the view's arcs and
# the reader adds its own. The parasitics are read again because the loads
# set by the constraints come after the first reading. The constraints are
# read as before the tree, and the clock propagated after them, so that the
# port delays have no reference pin: OpenSTA can neither replace nor unset
# one that has, and the view writer replaces them all.
set top_mode abstract
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
set liberty $::env(RESULTS_DIR)/oit_top_$corner.lib
write_timing_model -scene $corner -library_name oit_top_$corner -cell_name oit_top $liberty
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/oit_top.lef

# INPUT CHECKS AND CLOCK-TO-OUTPUT, AND THE EARLY AND LATE VIEWS
source [file join [file dirname $::env(VIEW_ARCS_SCRIPT)] view_arcs.tcl]
write_view_arcs $liberty $::env(RESULTS_DIR)/oit_top_$corner.arcs $corner $spef
