# Writes a level's constraints of one mode as a stand-alone SDC, or reads such an SDC back
# and compares it with the figures of the original.
#   sta -no_init -exit scripts/handoff_sdc.tcl
# Environment: STEP (write or check), LEVEL (oit_top or oit_slice), MODE, CORNER (slow, typ
# or fast), NETLIST, SPEF, SDC (the mode's file to write from, or the hand-off file to check),
# OUT (the hand-off file, for write), FIGURES (written by write, compared by check),
# SLICE_VIEWS (the folder of the slice's Liberty, for the top), FLOW_HOME.

proc fail {text} {
  set where [lmap name {LEVEL MODE STEP} {expr {[info exists ::env($name)] ? $::env($name) : "?"}}]
  puts "SDC FAIL [join $where]: $text"
  exit 1
}

foreach name {STEP LEVEL MODE CORNER NETLIST SPEF SDC FIGURES FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {![dict exists {slow SS typ TT fast FF} $corner]} {
  fail "corner $corner is not slow, typ or fast"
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
read_liberty $lib_dir/fakeram7_64x256.lib
if {$level eq "oit_top"} {
  set slice_lib $::env(SLICE_VIEWS)/oit_slice_$corner.lib
  if {![file exists $slice_lib]} {
    fail "$slice_lib is missing"
  }
  read_liberty $slice_lib
}

# NETLIST AND PARASITICS
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# CONSTRAINTS
# Every message that reading the constraints gives is kept: a name that matches nothing
# fails the check.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {source $::env(SDC)} result]
set messages [sta::redirect_string_end]
puts $messages
if {$status} {
  fail "reading $::env(SDC) stopped: $result"
}
set warnings [regexp -all -line -inline {^.*(not found|Warning|Error).*$} $messages]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings reading $::env(SDC), the first: [lindex $warnings 0]"
}

# FIGURES
# Case-analysis pins, unconstrained endpoints, worst slacks and the slack of every port
proc figures {} {
  set found {}
  set constants 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::pin_case_logic_value $pin] ne "X"} {
      incr constants
    }
  }
  foreach port [get_ports *] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
      incr constants
    }
  }
  dict set found case_pins $constants

  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
  dict set found unconstrained_endpoints $unconstrained
  dict set found clocks [llength [all_clocks]]
  dict set found period [format %.3f [get_property [get_clocks clk] period]]
  dict set found setup_ps [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  dict set found hold_ps [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set slack none
      foreach path [find_timing_paths $through $port -path_delay $side] {
        set slack [format %.2f [get_property $path slack]]
      }
      dict set found port:$name:$side $slack
    }
  }
  return $found
}

set found [figures]
puts [format "SDC %s %s %s: %d case-analysis pins, %d unconstrained endpoints, setup %s ps, hold %s ps, %d ports" \
  $level $::env(MODE) $::env(STEP) [dict get $found case_pins] [dict get $found unconstrained_endpoints] \
  [dict get $found setup_ps] [dict get $found hold_ps] [llength [get_ports *]]]

if {$::env(STEP) eq "write"} {
  write_sdc -no_timestamp -digits 4 $::env(OUT)
  set channel [open $::env(FIGURES) w]
  puts $channel $found
  close $channel
  puts "SDC WRITTEN $level $::env(MODE): $::env(OUT)"
  exit 0
}

# COMPARISON
if {![file exists $::env(FIGURES)]} {
  fail "$::env(FIGURES) is missing"
}
set channel [open $::env(FIGURES)]
set original [read $channel]
close $channel
set differences {}
dict for {key value} $original {
  if {![dict exists $found $key]} {
    lappend differences "$key: $value, missing here"
  } elseif {[dict get $found $key] ne $value} {
    lappend differences "$key: $value in the original, [dict get $found $key] here"
  }
}
dict for {key value} $found {
  if {![dict exists $original $key]} {
    lappend differences "$key: only here ($value)"
  }
}
foreach difference [lrange $differences 0 9] {
  puts "DIFFERENT $difference"
}
if {[llength $differences] > 0} {
  fail "[llength $differences] figures differ from the original constraints"
}
puts "SDC PASS $level $::env(MODE): [dict size $found] figures as with the original"
