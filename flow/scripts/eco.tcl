# TIMING ECO ON THE ROUTED DATABASE
# Runs after detailed routing and filling, on extracted parasitics, and
# writes 5_route.odb for the finish stage. It always starts again from
# 5_3_fillcell.odb, so a second run gives the same result. The placement
# changes only where repair adds or resizes cells.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# One extraction, read for each corner: read once, the fast corner's hold
# was found off by a few ps against sign-off's.
proc extract_for_timing {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {when} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 930 [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $when \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

extract_for_timing 5_4_eco_before
report_slack before

# REPAIR
remove_fillers
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# ROUTING AGAIN
# An incremental route of the touched nets stopped with broken connections
# on thousands of untouched ones, so every signal wire is removed and the
# block is routed again from a fresh global route.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 931 "ECO: wires of $removed nets removed"
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
  {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction, which drops the router's
# minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_for_timing 5_4_eco_after
report_slack after
