source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's figure, which is three times M5's resistance.
set_wire_rc -clock -layer M5

# The platform gives the M8 and M9 straps no resistance, which stops the
# drop analysis of the final report (PSM-0021). These are the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
