set top_mode slices_off
source constraints/oit_top.sdc
