# TIMING ECO ON THE ROUTED TOP
# Runs after detailed routing and filling, on extracted parasitics, and
# writes 5_route.odb for the finish stage. It always starts again from
# 5_3_fillcell.odb, so a second run gives the same result.
source $::env(SCRIPTS_DIR)/load.tcl

# The margins and router arguments belong to earlier stages, so they are
# read before those variables are cleared.
set slew_margin $::env(SLEW_MARGIN)
# Hold is repaired to 5 ps here, on extracted parasitics, against the
# flow's 12 ps on estimates.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 5}]
set global_route_args $::env(GLOBAL_ROUTE_ARGS)
set dont_use $::env(DONT_USE_CELLS)
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc

# The flow's stages bar the platform's delay cells and others; a script
# of its own must bar them too. Without it, hold repair put HB1xp67 and
# HB4xp67 cells of 200 to 280 ps on the srt_clamp paths and left setup at
# -471 ps after the reroute (run t10).
set_dont_use $dont_use

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# One extraction, read for each corner. Repair runs on these parasitics
# only. The global routes that the router restores from a routed
# database's guides carry no usage in its grid, and the resizer's updates
# on them wrapped an edge's usage to 65535 (GRT-0228, run t07), so the
# router is not started before the fresh route below.
proc extract_for_timing {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco {when} {
  set output_paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]
  set output_slack [expr {[llength $output_paths] ? [sta::time_ui_sta [get_property [lindex $output_paths 0] slack]] : 0}]
  utl::info FLW 940 [format "ECO %s: setup %.1f ps (TNS %.1f ps, outputs %.1f ps), hold %.1f ps,\
    slew %d, capacitance %d" $when [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$output_slack * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

extract_for_timing 5_4_eco_before

# INPUT HOLD
# The flow's constraints let every input arrive 20 ps early, to cover the
# estimates. On extracted parasitics the inputs' own minimum (0) is used:
# with the margin, hold repair strung buffers on srt_clamp to the nine
# clamp enable registers and setup fell to -364 ps after the reroute (run
# t10).
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
report_eco before

# REPAIR
remove_fillers
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin $slew_margin -verbose
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
report_eco repaired
detailed_placement
check_placement -verbose

# ROUTING AGAIN
# Detailed routing over the old wires of untouched nets ran into tens of
# thousands of violations in its first pass, so every signal wire is
# removed and the block is routed again from a fresh global route.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 942 "ECO: wires of $removed nets removed"
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$global_route_args

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::warn FLW 943 "ECO: detailed routing ended with $violations violations; the sign-off's routing check judges them"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's
# minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_for_timing 5_4_eco_after
report_eco after
