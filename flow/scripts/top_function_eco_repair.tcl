# TIMING OF THE FUNCTIONAL ECO
# Runs in a session of its own after top_function_eco.tcl, on the database
# that it wrote: the timer of the session that added the cells does not take
# the new cells' parasitics. It times the patched top on one extraction read
# for each corner, beside the start's figures, and repairs only what the
# patch broke: a path through a new cell under the setup margin gets its new
# cells on the faster threshold of the same outline, and one under the hold
# floor its new cells on the slower threshold, from the endpoint back. No
# wire changes, so the database keeps its routing.
source $::env(SCRIPTS_DIR)/load.tcl

set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 12}]
set hold_floor [expr {[env_var_exists_and_non_empty ECO_HOLD_FLOOR] ? $::env(ECO_HOLD_FLOOR) : 3}]
# The patch names the new cells' instance path.
set stream [open $::env(ECO_PATCH)]
if {![regexp -line {^instance (\S+)$} [read $stream] -> instance_prefix]} {
  error "functional ECO timing: $::env(ECO_PATCH) names no instance"
}
close $stream
erase_non_stage_variables route
load_design 5_5_function_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The inputs' early arrival at the mean of the tree, as the route stage's ECO
# times them (the flow's constraints let every input arrive 20 ps early)
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]

proc fail {text} {
  utl::error FLW 990 "functional ECO timing: $text"
}
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Every new cell's output must have its parasitics: the timer finds an
  # instance of the extraction only in its module.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fail "no parasitic annotation report: $text"
  }
  set missing 0
  foreach line [split $text "\n"] {
    if {[string match "$::instance_prefix/*" [string trim $line]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fail "$missing drivers of new cells without parasitics"
  }
}
proc worst {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
proc report_timing_figures {when} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 991 [format "functional ECO %s, corner %s: setup %s ps, hold %s ps" $when $corner \
      [worst $corner max] [worst $corner min]]
  }
  utl::info FLW 992 [format "functional ECO %s: slew %d, capacitance %d violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc new_cells_on {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [string match $::instance_prefix/* [$inst getName]] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}
proc other_threshold {inst side} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
    return ""
  }
  set order {SL L R}
  set index [lsearch $order $vt]
  set index [expr {$side eq "max" ? $index - 1 : $index + 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# The start's figures, on its own extraction from the ECO stage
set ::instance_prefix $instance_prefix
read_parasitics $::env(RESULTS_DIR)/5_5_function_eco.spef
report_timing_figures "after the patch"

# REPAIR
# Paths through a new cell only; each round swaps the new cells of every
# such path under its bar, latest cell first, and times again.
set swaps 0
foreach side {max min} bar [list $setup_margin $hold_floor] {
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay $side -slack_max $bar -group_path_count 500 -endpoint_path_count 1] {
      set cells [new_cells_on $path]
      foreach inst [lreverse $cells] {
        set other [other_threshold $inst $side]
        if {$other ne ""} {
          utl::info FLW 993 [format "functional ECO: %s from %s to %s (%s slack %.1f ps)" [$inst getName] \
            [[$inst getMaster] getName] [$other getName] [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack]]
          $inst swapMaster $other
          incr changed
          break
        }
      }
    }
    incr swaps $changed
    if {$changed == 0} {
      break
    }
  }
}
utl::info FLW 994 "functional ECO: $swaps threshold swaps on new cells"
report_timing_figures "after repair"

# Paths through new cells that stay under their bars are reported; the
# sign-off judges them.
foreach side {max min} bar [list $setup_margin $hold_floor] {
  foreach path [find_timing_paths -path_delay $side -slack_max $bar -group_path_count 50 -endpoint_path_count 1] {
    if {[llength [new_cells_on $path]] > 0} {
      utl::warn FLW 995 [format "functional ECO: %s path to %s through new cells at %.1f ps" \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
