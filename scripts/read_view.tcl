# Reads one Liberty view alone in OpenSTA and fails on any error or warning that reading
# gives. Each view is read in a session of its own: the single view and the early and late
# views of one corner name the same cell with different arcs, which one session reports as
# mismatches between libraries.
#   LIBERTY=... sta -no_init -exit scripts/read_view.tcl
if {![info exists ::env(LIBERTY)] || ![file exists $::env(LIBERTY)]} {
  puts "READ FAIL: LIBERTY is not set or missing"
  exit 1
}
sta::redirect_string_begin
set status [catch {read_liberty $::env(LIBERTY)} result]
set messages [sta::redirect_string_end]
set name [file tail $::env(LIBERTY)]
if {$status} {
  puts "READ FAIL $name: $result"
  exit 1
}
set warnings [regexp -all -line -inline {^.*(Warning|Error).*$} $messages]
if {[llength $warnings] > 0} {
  puts "READ FAIL $name: [llength $warnings] messages, the first: [lindex $warnings 0]"
  exit 1
}
set cells [llength [get_lib_cells */*]]
if {$cells != 1} {
  puts "READ FAIL $name: $cells cells"
  exit 1
}
puts "READ PASS $name: one cell, [llength [get_lib_pins */*/*]] pins"
