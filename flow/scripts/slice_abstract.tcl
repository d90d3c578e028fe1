# ROUTED SLICE
# Writes the slice's Liberty view of one corner from the routed slice in
# SLICE_START (its 6_final.odb and 6_final.spef, release 1.1's routed slice)
# into this variant's results folder. Run once for each corner, with
# CORNERS naming that corner alone: with several corners loaded, every view
# takes the slow clock-to-output. The abstract LEF is not written here: the
# stage copies release 1.1's, which this layout keeps.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_START)/6_final.odb
set corner $::env(CORNERS)
set spef $::env(SLICE_START)/6_final.spef
read_spef $spef

# CONSTRAINTS
# The abstract mode leaves every input undriven, since write_timing_model
# counts a driving cell into the view's arcs and the reader adds its own.
# The parasitics are read again because the loads set by the constraints
# come after the first reading. The constraints are read as before the
# tree, and the clock propagated after them, so that the port delays have
# no reference pin: OpenSTA can neither replace nor unset one that has,
# and the view writer replaces them all.
set slice_mode abstract
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(RESULTS_DIR)
set liberty $::env(RESULTS_DIR)/oit_slice_$corner.lib
write_timing_model -scene $corner -library_name oit_slice_$corner -cell_name oit_slice $liberty

# INPUT CHECKS AND CLOCK-TO-OUTPUT, AND THE EARLY AND LATE VIEWS
source [file join [file dirname $::env(VIEW_ARCS_SCRIPT)] view_arcs.tcl]
write_view_arcs $liberty $::env(RESULTS_DIR)/oit_slice_$corner.arcs $corner $spef
