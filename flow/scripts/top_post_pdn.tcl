# After the grid: the top's own M6 blockage over the slices, then the bump
# list for the drop analysis.
set post_pdn_dir [file dirname [file normalize [info script]]]
source $post_pdn_dir/top_slice_blockages.tcl
source $post_pdn_dir/top_bumps.tcl
