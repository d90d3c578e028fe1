# WORST PATHS THROUGH A SLICE PIN
# The top's netlist and the sign-off's parasitics with the slice's Liberty view (SLICE_LIB),
# in one mode at one corner, constrained as flat timing is. Prints the worst setup and hold
# path that starts, ends or passes at a slice pin, for comparing two sets of slice views.
#   sta -no_init -exit scripts/slice_pin_paths.tcl
# Environment: TOP_NETLIST, TOP_OUT (the top's sign-off folder, with parasitics/CORNER.spef),
# SLICE_LIB, MODE (func, slices_off or shift), CORNER (slow, typ or fast), FLOW_HOME.
# Lines: 'PATHS MODE CORNER setup|hold SLACK_PS STARTPOINT ENDPOINT'.

proc fail {text} {
  puts "PATHS FAIL: $text"
  exit 1
}

foreach name {TOP_NETLIST TOP_OUT SLICE_LIB MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists {slow SS typ TT fast FF} $corner]} {
  fail "corner $corner is none of slow, typ, fast"
}
set flavour [dict get {slow SS typ TT fast FF} $corner]

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $flavour]
  }
}
set spef $::env(TOP_OUT)/parasitics/$flavour.spef
foreach file [list $::env(SLICE_LIB) $::env(TOP_NETLIST) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_liberty $::env(SLICE_LIB)

# DESIGN
read_verilog $::env(TOP_NETLIST)
link_design oit_top
read_spef $spef
set ::clock_tree_built 1
source constraints/oit_top_$mode.sdc
if {$mode ne "shift"} {
  set_false_path -to [get_pins -hierarchical */SI]
}

# PATHS
set pins [get_pins -of_objects [get_cells -filter "ref_name == oit_slice" *]]
if {[llength $pins] == 0} {
  fail "no slice pins"
}
foreach {side check} {max setup min hold} {
  set path [lindex [find_timing_paths -through $pins -path_delay $side] 0]
  if {$path eq ""} {
    fail "no $check path through a slice pin"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "PATHS %s %s %s %.1f %s %s" $mode $corner $check [get_property $path slack] $start $end]
}
