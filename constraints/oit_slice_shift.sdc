set slice_mode shift
source constraints/oit_slice.sdc
