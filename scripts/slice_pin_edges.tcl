# THE EDGES THAT THE TOP GIVES THE SLICE'S PINS
# LEVEL flat: flat timing of the whole block as scripts/flat_timing.tcl loads it (both final
# netlists, each slice copy on the slice's own extracted parasitics, one mode, one corner).
# For every slice copy and every slice data input it prints the largest rise and fall slew at
# the slice's first cells on the pin's net. A slice pin is a hierarchical pin in flat timing
# and has no slew of its own; the first cells of the data inputs sit at the pins, so their
# slew is the pin's within the slice's short wire.
# LEVEL top: the top's netlist and parasitics with the slice's Liberty view (SLICE_LIB), as
# the top's sign-off times it. For every slice copy it prints the slew and arrival at the
# clock pin, which is a pin of the view there. The slice's clock pin is not read from flat
# timing, since its first cell sits behind 12 ps of the slice's own wire (u_slice_4: 28.2 ps
# at the pin, 49.9 ps at that cell, run v01), which the slice's own session adds again.
# scripts/slice_pin_edges.py gathers the lines of every mode and corner. Run as
#   sta -no_init -exit scripts/slice_pin_edges.tcl
# with TOP_NETLIST, SLICE_NETLIST (flat) or SLICE_LIB (top), TOP_OUT, SLICE_OUT, MODE, CORNER
# and LEVEL. Lines: 'EDGE SLICE PIN RISE_PS FALL_PS' and 'CLOCK SLICE clk RISE_PS FALL_PS
# ARRIVAL_PS'.

proc fail {text} {
  puts "EDGES FAIL $::env(LEVEL) $::env(MODE) $::env(CORNER): $text"
  exit 1
}

foreach name {LEVEL MODE CORNER} {
  if {![info exists ::env($name)]} {
    set ::env($name) ?
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
if {$level ni {flat top}} {
  fail "LEVEL is neither flat nor top"
}
foreach name [concat TOP_NETLIST TOP_OUT FLOW_HOME [dict get {flat {SLICE_NETLIST SLICE_OUT} top SLICE_LIB} $level]] {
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
if {$level eq "flat"} {
  set slice_spef $::env(SLICE_OUT)/parasitics/$flavour.spef
  set files [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $top_spef $slice_spef]
} else {
  set files [list $::env(SLICE_LIB) $::env(TOP_NETLIST) $top_spef]
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
if {$level eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
} else {
  read_liberty $::env(SLICE_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design oit_top
set slices [get_cells -filter "ref_name == oit_slice" *]
if {[llength $slices] != 8} {
  fail "[llength $slices] slice instances, expected 8"
}
read_spef $top_spef
if {$level eq "flat"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}

# CONSTRAINTS, as flat timing reads them
set ::clock_tree_built 1
source constraints/oit_top_$mode.sdc
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# CLOCK PINS OF THE VIEW
if {$level eq "top"} {
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    set values [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
      [get_property $pin arrival_max_rise]]
    foreach value $values {
      if {![string is double -strict $value]} {
        fail "[get_full_name $pin] has no slew or arrival ($value)"
      }
    }
    puts [format "CLOCK %s clk %.2f %.2f %.2f" [get_full_name $slice] {*}$values]
  }
  puts "EDGES top $mode $corner: [llength $slices] slice clock pins"
  exit 0
}

# DATA PINS IN FLAT TIMING
set count 0
foreach slice $slices {
  set owner [get_full_name $slice]
  foreach pin [get_pins $owner/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [string range [get_full_name $pin] [string length $owner/] end]
    if {$port in {VDD VSS VDD_SRT clk}} {
      continue
    }
    set net [get_nets -quiet $owner/$port]
    if {$net eq ""} {
      fail "no net $owner/$port inside the slice"
    }
    set rise {}
    set fall {}
    foreach load [get_pins -of_objects $net] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      lappend rise [get_property $load slew_max_rise]
      lappend fall [get_property $load slew_max_fall]
    }
    if {[llength $rise] == 0} {
      fail "no cell on $owner/$port inside the slice"
    }
    foreach value [concat $rise $fall] {
      if {![string is double -strict $value]} {
        fail "$owner/$port has no slew ($value)"
      }
    }
    puts [format "EDGE %s %s %.2f %.2f" $owner $port [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall]]
    incr count
  }
}
puts "EDGES flat $mode $corner: $count slice pins"
