# Where the tile sequence counter joins release 1.1's routed top. Written by hand; the
# patch generator adds the cells from synthesis of the new RTL.
#
# module  oit_tile_sequence, instance u_resolve_arbiter/u_tile_sequence
#
# join PORT clock                 each register's clock pin goes to the nearest leaf buffer
#                                 of the clock tree
# join PORT copy NET              the port takes NET, or the copy of NET through buffers
#                                 that is driven nearest to the new cells
# split NET IN OUT                NET's driver moves to a new net, which is port IN; port
#                                 OUT then drives NET, whose loads stay as they are
# scan PORT copy NET              the scan enable of the new registers, which join the
#                                 nearest top scan chain
join clk clock
# The top's reset register's output, the arbiter's reset_n
join reset_n copy reset_n
# The resolve queue entry's header flag, token_header_q[3] of the arbiter
join header copy resolve_push_data[124]
# Bits 31:24 of the resolve queue's write data: the arbiter's entry goes through the select
split resolve_push_data[24] beat_bits[0] entry_bits[0]
split resolve_push_data[25] beat_bits[1] entry_bits[1]
split resolve_push_data[26] beat_bits[2] entry_bits[2]
split resolve_push_data[27] beat_bits[3] entry_bits[3]
split resolve_push_data[28] beat_bits[4] entry_bits[4]
split resolve_push_data[29] beat_bits[5] entry_bits[5]
split resolve_push_data[30] beat_bits[6] entry_bits[6]
split resolve_push_data[31] beat_bits[7] entry_bits[7]
scan scan_en copy scan_en
