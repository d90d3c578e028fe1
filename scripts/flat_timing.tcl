# FLAT TIMING OF THE WHOLE BLOCK
# The top's and the slice's final netlists, linked flat, with each slice copy on the
# slice's own extracted parasitics, in one mode at one corner. Also judges the clock
# arrival across the levels. Run as
#   sta -no_init -exit scripts/flat_timing.tcl
# with TOP_NETLIST and SLICE_NETLIST (the levels' final netlists), TOP_OUT and SLICE_OUT
# (their sign-off folders, which hold parasitics/SS.spef and FF.spef), MODE (func,
# slices_off or shift) and CORNER (slow or fast). EXTRA_SDC, if given, is read last.

proc fail {text} {
  puts "FLAT FAIL $::env(MODE) $::env(CORNER): $text"
  exit 1
}

foreach name {TOP_NETLIST SLICE_NETLIST TOP_OUT SLICE_OUT MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  fail "corner $corner is neither slow nor fast"
}
set flavour [dict get {slow SS fast FF} $corner]

# LIBRARIES
# The dated releases are the ones the flow maps to.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# NETLISTS AND PARASITICS
set top_spef $::env(TOP_OUT)/parasitics/$flavour.spef
set slice_spef $::env(SLICE_OUT)/parasitics/$flavour.spef
foreach file [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $top_spef $slice_spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design oit_top

set slices [get_cells -filter "ref_name == oit_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, expected 8"
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# CONSTRAINTS
# The top's mode file, with the 10% derate on the SRAM's typical-only timing that the
# sign-off applies.
set ::clock_tree_built 1
source constraints/oit_top_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
# A scan flop's SI checks hold only while SE is 1 (the Liberty's 'when'), but
# OpenSTA applies them whatever SE is. The functional modes hold scan_en at 0,
# so SI never reaches a flop there, and its checks are left out of them.
if {$mode ne "shift"} {
  set_false_path -to [get_pins -hierarchical */SI]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# CLOCK ARRIVAL ACROSS THE LEVELS
# Registers on cross-level paths are to be clocked within 30 ps of each other. Each
# slice's registers, on their mean, are held to the mean of the top's registers.
set top_sum 0.0
set top_count 0
foreach slice $slices {
  set slice_sum([get_full_name $slice]) 0.0
  set slice_count([get_full_name $slice]) 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set owner [lindex [split $name /] 0]
  if {[info exists slice_sum($owner)]} {
    set slice_sum($owner) [expr {$slice_sum($owner) + $arrival}]
    incr slice_count($owner)
  } else {
    set top_sum [expr {$top_sum + $arrival}]
    incr top_count
  }
}
if {$top_count == 0} {
  fail "no top register has a clock arrival"
}
set top_mean [expr {$top_sum / $top_count}]
set skew_ok 1
set worst_skew 0.0
foreach slice $slices {
  set owner [get_full_name $slice]
  if {$slice_count($owner) == 0} {
    fail "no register of $owner has a clock arrival"
  }
  set mean [expr {$slice_sum($owner) / $slice_count($owner)}]
  set offset [expr {$mean - $top_mean}]
  puts [format "FLAT clock %s: %d registers at %.1f ps mean, %+.1f ps from the top's %.1f ps" \
    $owner $slice_count($owner) $mean $offset $top_mean]
  if {abs($offset) > abs($worst_skew)} {
    set worst_skew $offset
  }
  if {abs($offset) > 30.0} {
    set skew_ok 0
  }
}

puts [format "FLAT %s %s: setup %.1f ps, hold %.1f ps, slice clock offset up to %+.1f ps" \
  $mode $corner $setup $hold $worst_skew]
if {$setup < 0 || $hold < 0 || !$skew_ok} {
  fail [format "setup %.1f ps, hold %.1f ps, slice clock offset %+.1f ps (limit 30 ps)" $setup $hold $worst_skew]
}
puts "FLAT PASS $mode $corner"
