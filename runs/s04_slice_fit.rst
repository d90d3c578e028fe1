s04: slice outline at 56%, routed ECO and sign-off
==================================================

Run s03 routed the slice at 46.4% utilization of the core less the SRAMs, against the
specification's 56%. Its outline had assumed five hold buffers on every SRAM input and
10% more for the tree and repair (3,760 um2 routed); the SRAMs are clocked ahead of the
registers, and the routed cells took 3,137 um2, 3.5% over the scan netlist. The outline
script now takes that growth and rounds the side down:

    Slice outline: cells 2768.4 um2, scan 264.6 um2, routed estimate 3139.2 um2
    Slice outline: core 108.54 x 108.54 um, die 110.70 x 110.70 um

The routed slice then failed sign-off's hold check at the fast corner by 0.5 ps, on
two input ports (``quad_data[50]`` to the slice input register): the flow repairs hold
after the tree on estimated parasitics. An ECO stage (``eco.tcl``) now runs after
routing on the flow's own extraction, read for each corner, repairs setup and hold
with a 5 ps hold margin, and routes the block again. It read hold at -0.9 ps before,
inserted three hold buffers and ended at +5.7 ps.

The first ECO routed only the nets that it had touched; the detailed router stopped
with broken connections on about 4,200 untouched nets, so the ECO now removes every
signal wire and routes from a fresh global route (about 12 minutes on six threads).
The second ECO wrote the database after its closing extraction, which drops the
router's minimum-area patches, and sign-off's routing check failed on 133 M5
min-area faults; the database is now written before the extraction.

``signoff run signoff/oit_slice.toml -j 6 --record`` on the final layout::

    SIGNOFF PASS oit_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ===============  ==================
Figure                           s03              s04
===============================  ===============  ==================
die                              116.10 um        110.70 um
utilization (core less SRAMs)    46.4%            56.4%
setup slack, func SS             +176.3 ps        +101.3 ps
hold slack, func FF              +8.2 ps          +6.2 ps
clock insertion SS / TT / FF     210 / 154 / 123  217 / 159 / 127 ps
clock skew                       22.8 ps          44.6 ps
static IR drop                   0.39%            0.35%
power (workload)                 25.78 mW         25.78 mW
wire                             150,013 um       164,947 um
DRC (kit deck)                   0                0
===============================  ===============  ==================

The figures rest on the SRAM's typical-only Liberty and are estimates where they
touch it. The flow's final report read setup +101.3 ps, equal to sign-off's. The worst
hold path is again an input port into the slice input register; flat timing of the
whole block decides whether the 6.2 ps holds at the top.

.. image:: oit_slice_route.png
