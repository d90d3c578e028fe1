set top_mode func
source constraints/oit_top.sdc
