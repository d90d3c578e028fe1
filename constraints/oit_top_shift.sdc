set top_mode shift
source constraints/oit_top.sdc
