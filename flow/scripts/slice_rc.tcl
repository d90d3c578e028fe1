# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's figure, which is three times M5's resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
