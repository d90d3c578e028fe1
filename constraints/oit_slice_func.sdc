set slice_mode func
source constraints/oit_slice.sdc
