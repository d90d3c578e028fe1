# UPF FIRST, THEN SCAN FLOPS
set script_dir [file dirname [info script]]
source $script_dir/top_upf.tcl
source $script_dir/top_scan_flops.tcl
