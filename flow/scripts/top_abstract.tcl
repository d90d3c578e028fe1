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
# The abstract mode is the functional mode with clk undriven. The
# parasitics are read again because the loads set by the constraints come
# after the first reading.
set top_mode abstract
set ::clock_tree_built 1
source $::env(TOP_SDC)
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $corner -library_name oit_top_$corner -cell_name oit_top \
  $::env(RESULTS_DIR)/oit_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/oit_top.lef
