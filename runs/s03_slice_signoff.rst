s03: slice scan, clock tree, routing and sign-off
=================================================

The slice of commit 55d473b (SLOTS = 5) went from a clean synthesis to GDS and views,
and ``signoff run signoff/oit_slice.toml -j 6 --record`` ended with::

    SIGNOFF PASS oit_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Scan swaps every DFFHQN for SDFH by a database script after the floorplan and stitches
four chains by location after global placement (907, 908, 907 and 908 flops). The
SRAM clock pins are taken off the net before the tree is built and each SRAM then gets
its own copy of the nearest leaf buffer, one tree stage higher, so that the SRAMs are
clocked about 22 ps (slow) before the registers. A first version with the buffer at the
SRAM pin clocked them 65 ps late and needed 2,803 hold buffers; this one needed 1,050.

======  =====================  ====================  =========  ============  ======  ===========
Stage   WNS flow SDC (ps)      WNS, scan_en 0 (ps)   Hold (ps)  Hold buffers  Cells   Utilization
======  =====================  ====================  =========  ============  ======  ===========
place   +132.0                 +193.7                -1.1       0             21,697  43.3%
cts     +76.3                  +182.8                +11.8      1,050         23,575  46.4%
grt     +41.7                  +160.0                +11.6      1,111         23,636  46.4%
final   +53.6                  +176.3                +8.3       1,111         23,636  46.4%
======  =====================  ====================  =========  ============  ======  ===========

The flow's own constraint file leaves ``scan_en`` free, so its worst path is
``scan_en`` to the scan enables at 889 ps, which sign-off never times; the second
column holds ``scan_en`` at 0. Global route had no overflow and detailed route ended
with no violation.

Sign-off figures: setup slack +176.3 ps (func, SS), hold slack +8.2 ps (func, FF), shift
setup +3.83 ns; clock insertion 210.1 ps mean at SS, 154.1 ps at TT and 123.1 ps at FF;
clock skew 22.8 ps, port skew 9.3 ps, clock-pin slew 15.5 ps at TT; 150,013 um of wire
and 245,542 vias; power 25.78 mW over the workload window, of which 12.70 mW are the four
SRAMs (3.2 mW each from the Liberty's energy per clock edge, above the specification's
2.5 mW); static IR drop 0.39% (2.74 mV) against the slice's 0.6%; DRC clean apart from
13,200 markers of classes that stock blocks also show; LVS by tracing, clean; 93% of the
mutants and 100% of the control mutants caught. The worst hold path is an input port
into the slice input register; the worst register-to-register hold is +10.0 ps, which
keeps the 6 ps that flat timing may take.

Problems met on the way: two M4 spacing violations where the two SRAMs of a column
abutted (the upper SRAM now sits four rows higher); an SRAM clock buffer and its net
with the same name, which broke the SPEF reading and netlist reading; and slews up to
356.7 ps against 320 ps on nets of 80 to 124 loads, where extraction read 1.8 times the
estimate. A fanout limit of 32 in the constraints cleared those. The first gate-level
runs failed from random start states because the bench judged the output queues at the
first edge, before the reset had cleared them; the bench now waits for the reset.

The project's own checks on the final database: scan shift through all four chains
passes (972 shifts at 10 ns) and fails on a swapped chain file and on a broken scan
input; SLVT share 23.5%. Utilization is 46.4% of the core less the SRAMs against the
specification's 56%: the outline's estimate of the routed area (3,760 um2, from five
hold buffers an SRAM input and 10% growth) was 21% above the 3,137 um2 routed. This stays
open; the next outline uses this run's growth.

.. image:: oit_slice_route.png
