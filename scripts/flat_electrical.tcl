# FLAT ELECTRICAL CHECK
# Sourced by scripts/flat_timing.tcl as its EXTRA_SDC, once the whole block is linked flat
# with each slice on its own extraction and the mode's constraints are read:
#   EXTRA_SDC=scripts/flat_electrical.tcl MODE=func CORNER=slow ... sta -no_init -exit scripts/flat_timing.tcl
# The slice's Liberty views give its input pins no slew or capacitance limit, so neither
# level's sign-off limits the edge that the top gives the slice's first cells behind its
# pins; only the flat netlist has both. Every pin is held to its library's limits. Passes
# with 'FLAT PASS electrical', fails with 'FLAT FAIL <mode> <corner>: electrical ...', and
# ends the run either way (flat_timing.tcl's own run judges timing). BAD_SDC, if set, is read
# first: the check's bad input.
if {[info exists ::env(BAD_SDC)] && $::env(BAD_SDC) ne ""} {
  source $::env(BAD_SDC)
}
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
close [file tempfile report]
report_check_types -max_slew -violators -no_line_splits > $report
set stream [open $report]
set text [read $stream]
close $stream
file delete $report
set worst ""
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    if {$worst eq "" || $slew > [lindex $worst 1]} {
      set worst [list $pin $slew $limit]
    }
  }
}
if {$slew_count > 0 && $worst eq ""} {
  fail "electrical: $slew_count slew violations, but none could be read from the report"
}
set summary [format "%d slew and %d capacitance violations" $slew_count $capacitance_count]
if {$worst ne ""} {
  append summary [format ", worst slew %.1f ps at %s (limit %.1f ps)" [lindex $worst 1] [lindex $worst 0] [lindex $worst 2]]
}
puts "FLAT electrical $::env(MODE) $::env(CORNER): $summary"
if {$slew_count > 0 || $capacitance_count > 0} {
  fail "electrical: $summary"
}
puts "FLAT PASS electrical $::env(MODE) $::env(CORNER)"
exit 0
