# Times the whole block flat: the top's and the slice's final netlists, each copy of the
# slice with its own parasitics, in one mode at one corner. Also reports the clock
# arrival at the registers on each side of the slice boundary.
# Usage: sta -no_init -exit scripts/flat_timing.tcl
# Environment: TOP_OUT and SLICE_OUT (the two levels' sign-off output folders, which hold
# layout/final.v and parasitics/CORNER.spef), MODE (func, slices_off or shift),
# CORNER (slow or fast).

set corner $::env(CORNER)
set mode $::env(MODE)
set flavour [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The dated releases are the ones the flow maps to.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# NETLISTS AND PARASITICS
foreach file [list $::env(SLICE_OUT)/layout/final.v $::env(TOP_OUT)/layout/final.v] {
  if {![file exists $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
  read_verilog $file
}
link_design oit_top

set slices [get_cells -filter "ref_name == oit_slice" *]
if {[llength $slices] != 8} {
  puts "FLAT FAIL: [llength $slices] slice instances, expected 8"
  exit 1
}
read_spef -corner default $::env(TOP_OUT)/parasitics/$corner.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_OUT)/parasitics/$corner.spef
}

# CONSTRAINTS
# The top's own mode file, with the SRAM derate that the slice's file carries.
set ::clock_tree_built 1
source constraints/oit_top_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# CLOCK ARRIVAL ACROSS THE BOUNDARY
# Registers on cross-level paths: the top's spine and return registers and the slice's
# input and output registers should see the clock within 30 ps of each other.
set top_arrivals {}
set slice_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  set arrival [sta::pin_arrival_cmd $pin rise max]
  if {[string match u_slice_* $name]} {
    lappend slice_arrivals $arrival
  } else {
    lappend top_arrivals $arrival
  }
}
proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

puts [format "FLAT %s %s: setup %.1f ps, hold %.1f ps" $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {[llength $top_arrivals] > 0 && [llength $slice_arrivals] > 0} {
  lassign [spread $top_arrivals] top_early top_late
  lassign [spread $slice_arrivals] slice_early slice_late
  puts [format "FLAT clock arrival: top registers %.1f to %.1f ps, slice registers %.1f to %.1f ps" \
    [expr {$top_early * 1e12}] [expr {$top_late * 1e12}] [expr {$slice_early * 1e12}] [expr {$slice_late * 1e12}]]
}
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
