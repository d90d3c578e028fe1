# Bad input for the flat electrical check: a 20 ps slew limit on the whole block.
set_max_transition 20 [current_design]
