t06 and t07: where the top's blocks sit
========================================

With the return chains in the RTL (run t05), the spine's traffic fell, but the global
route still began with tens of thousands of overflow. The runs below differ only in the
regions that hold blocks during global placement. Each figure is the overflow of one
global route without rip-up on the placed database (no timing repair yet), and the
worst setup slack with ideal clocks.

====  ==============================================================  ==========================  ==========
Run   Regions                                                         Overflow                    Setup (ps)
====  ==============================================================  ==========================  ==========
t06a  resolve queue in the east margin within 100 um of the spine,    34,313                      -36.2
      cull queue in the spine's last 100 um (two cull chains)
t06b  as t06a, resolve arbiter with the resolve queue, input stage,   65,296                      -361.2
      tile table and dispatcher in the spine's west end
t06e  east margin and spine end as one region of two boxes            (cells placed over slices)
t06f  as t06a, one cull chain along the spine                         50,544                      -76.8
t07   resolve queue in the east margin, cull collect and queue in     34,055                      -216.9
      the eastern vertical channel, input stage, tile table and
      dispatcher in the west margin
====  ==============================================================  ==========================  ==========

In t06a to t06f the overflow sat in bands 5 to 10 um deep inside the slices on either
side of the spine, where no horizontal layer is free, and at x = 300 to 420 um, where
the cull queue filled the spine's last 100 um. Counting the nets that cross the spine
at x = 430 um found 118 of the cull queue's own: a queue laid out along a 10 um
channel wires its read multiplexers along the channel. In t07 the queues sit in
vertical strips, where that wiring runs on M3, M5 and M7, and the spine's cut counts
fell to 151 to 294. Its global route, with rip-up, converged in 17 passes and 42
seconds to no overflow::

    Total          6489411        670793           10.34%             0 /  0 /  0

t06b showed why the resolve arbiter stays free: held with the resolve queue, the queue
spread over the margin's full 200 um and ``resolve_ready`` reached its output register
361 ps late. t06e showed that the placer spreads a region of two boxes over their
bounding box, here over slices 3 and 7, so each region is now one box.

In t07 the tree and repair ended at -136.1 ps (TNS -1,108 ps), hold +11.7 ps. The
worst path runs from ``cull_ready`` on the east edge, 445 ps into the cycle, to the
dispatcher's credit counter in the west margin, whose registers the tree clocks 85 ps
before the mean::

    cull_ready (in)                      962.8
    _14_/Y (AND2x6)                     1065.7
    u_dispatcher/place4444/Y (BUFx12f)  1165.9
    u_dispatcher/place4443/Y (BUFx12f)  1235.9
    u_dispatcher/credits_q[3]/D         1384.2   required 1248.1, slack -136.1

A trial with the dispatcher left free (placed, tree built, stopped there) ended at
-165.0 ps on the same path: the dispatcher must sit near the input stage at the west
end, and the credit arrives from the east edge in the cycle that ``cull_ready`` is
sampled, so no placement closes it. The fix is in the RTL (the credit returned from a
register at the east end, one cycle later) and is open. The slice clock feeds, now
also allowed to start in a vertical channel and run down it to the spine, reached
every slice pin within 16.4 ps of the wanted arrival.

Routing, finish and sign-off of t07
-----------------------------------

The detailed route of t07 ended with no violation (20 passes allowed, 9 used). The
ECO stage then failed on the top three times: the resizer crashed (signal 11) in buffer
removal and in sizing, both in the global router's bookkeeping, on a session that
starts from the routed database, and repairing on a fresh global route stopped at
GRT-0228 (edge usage 65535). So the top went from routing to finishing without the
ECO; on the flow's extraction it read setup -264.0 ps (TNS -11.4 ns) and hold -44.6 ps.
GDS was written, and ``signoff run signoff/oit_top.toml -j 10`` ended::

    SIGNOFF FAIL oit_top (not signed off): 21 passed; failed: structure, macros, ir, drc, lvs, slack, clocks, electrical, record

=============  ==================================================================================
Check          Miss
=============  ==================================================================================
structure      ``quad_data[174]`` unread: the reserved bit, now listed under ``[[allow]]``
macros         the slice LEF given differs from the one the layout was made with (the M6
               obstruction); the configuration now names the top's copy
lvs            VDD shorted to VSS through slices 0 and 1
drc            M6.AUX.3 26, M6.S.1 48 (M6 inside the slices), M6.W.2 140 (pads of the M5 to M8
               stacked vias, 1.6 um tall), M9.W.5 36 (M9 straps 6.4 um wide, 2 um allowed)
ir             VDD 17.7%, VSS 28.7% (limit 1.8%), with the short above
slack          setup -305.7 ps (func SS, ``clamp_enable`` to ``scan_out[28]``), -264.0 ps
               (register paths), hold -44.6 ps (FF)
clocks         port skew 73.9 ps (44.5 ps allowed) at the reset register, clock-pin slew
               375.9 ps at two resolve arbiter registers
electrical     244 pins over the 320 ps slew limit at SS
record         no recorded figures for the top yet
=============  ==================================================================================

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings,
placement, grid, routing, parasitics, corners, power (218.9 mW for the block),
constrained, sdc, exceptions, levels (the slice's PASS on the same GDS) and goals.

The short and most DRC faults had one cause. The top's M6 blockage over the slices
was made after the grid, so the channel grid's M6 straps ran across the slices and
met their M6 supply pins. The blockage now comes first in the grid script; a trial
grid then had no top M6 inside any slice and kept every via from the slice grid's M7
straps down to the slices' pins. The M9 straps are now 1.6 um wide and the M5 to M8
via arrays two by two. Slew and the register paths are to be repaired on the global
route's parasitics in the flow's own incremental repair (run t08).

Flat timing of t07 (both final netlists, each slice on its own extraction): setup
-284.3 ps and hold -12.1 ps at SS, setup -22.8 ps and hold -44.6 ps at FF; the slices'
registers are clocked +8.5 to +49.5 ps from the top's mean at SS and -6.3 to +16.4 ps at
FF (limit 30 ps).
