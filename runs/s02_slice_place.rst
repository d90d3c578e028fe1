s02: slice floorplan and placement
==================================

The slice RTL of commit a8ebf11 went through floorplan and placement at 889 ps. The
outline script sizes the core from the synthesized area, plus the area that scan flops
(227 um2) and five hold buffers per SRAM input (385 um2) will add, plus 10%, for 56%
standard-cell utilization of the core less the SRAMs. At SLOTS = 4 that gave a core of
110.16 um square (die 112.32 um). The four SRAMs sit in two columns against the left
and right sides, the left column mirrored, so that every SRAM's pins face the logic in
the middle. Resolve pins are on the north (outer) edge, all others on the south
(inner) edge, on M5.

Results at SLOTS = 4: 37.9% utilization after placement (18,527 cells and 1,096 taps,
2,240 um2), 30.5% SLVT, worst setup slack +223.5 ps at the slow corner. The five worst
paths are the registered cull outputs against their 60% output budget::

    cull_mask[17]$_SDFF_PN0_/QN (DFFHQNx1_ASAP7_75t_L)   52.63   52.63 v
    _090_/Y (INVx1_ASAP7_75t_R)                          16.87   69.50 ^
    output412/Y (BUFx2_ASAP7_75t_L)                      34.99  104.49 ^
                                                        -533.40  output external delay
                                                         223.54  slack (MET)

The worst register-to-register path runs from ``u_bank_3/old_ahead[1]`` through insert
B into ``u_bank_3/read_covered[2]`` in 13 stages and arrives at 583.8 ps, with
+255.7 ps of slack. Logic depth does not limit the slice. Hold at the fast corner,
with ideal clocks, is -5.2 ps on the input ports into the slice input register; the
flow repairs hold after the clock tree.

The same RTL at SLOTS = 5 placed at +211.9 ps in a die of 116.10 um, 39.0%
utilization, 21,255 cells, 26.0% SLVT. At SLOTS = 4 without SLVT cells (LVT and RVT
only) it placed at +151.6 ps, so SLVT is not needed for timing yet.

The project's floorplan check failed on the first placed database: 1,134 supply pins
of buffers added during placement were on no supply net. The flow now runs
``global_connect`` after detailed placement, and the check passes 20 of 20 items.
``signoff run --early`` on the placed database passed all five of its checks (lock,
taps, exceptions, constrained, sdc), with 8,120 timed endpoints.

Not run here: clock tree, routing, power, IR drop.
