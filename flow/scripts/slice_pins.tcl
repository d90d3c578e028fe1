# INNER EDGE
# South faces the spine: clock, reset, quads, grant, scan and cull masks.
set inner_ports [get_ports {clk rst_n scan_en scan_in[*] scan_out[*] quad_valid quad_data[*] cull_mask[*] resolve_grant resolve_request}]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $inner_ports { get_name $port }]

# OUTER EDGE
# North faces the margin that carries the resolve chain.
set outer_ports [get_ports {resolve_valid resolve_data[*]}]
set_io_pin_constraint -region top:* -pin_names [lmap port $outer_ports { get_name $port }]
