# Bad input for the flat timing check: every cell 60% slower on late paths.
set_timing_derate -late -cell_delay 1.60
