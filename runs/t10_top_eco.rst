t10: the top with the grid reaching every rail, the balanced tree and the routed-database ECO
=============================================================================================

Run t10 built the top from synthesis at commit eea831e with everything that run t09 and
the review asked for: the dispatcher's fix for two alternating tiles, ``quad_ready`` gated by the
``rst_n`` pin (now on the west edge), ``scan_out`` held at 0 outside shift, the tile
table's registered read, one isolation strategy per slice, the slice output nets kept
from repair, the channel grid past the outermost rails with wider M5 and M8 straps and
single M9 straps at the die's ends, M6 blocked over each slice from its west strip to
its east edge, the clock tree hook that delays early leaves to the 95th-percentile
arrival, slice feeds with repeaters at most 60 um apart, and the routed-database ECO.

The first attempt blocked M1 to M5 in both side strips of each slice; its global route
overflowed at slice 0's west edge and was stopped. With only the east strip blocked,
``make top`` (8 threads) gave no overflow after 27 extra passes of the global router and
no violation after detailed routing.

The ECO ran three times, each from the same routed database (5_3_fillcell.odb):

=====================  ==========================  ==========================  =====================
ECO                    before (extracted)          after repair (estimate)     after reroute
=====================  ==========================  ==========================  =====================
first                  setup -24.4, hold -3.4 ps,  setup +0.3, hold +12.0 ps   setup -471.3 ps,
                       11 slew misses                                          hold -39.9 ps
second (don't-use)     same                        same                        setup -363.7 ps,
                                                                               hold -21.4 ps
third                  setup -18.1, hold -3.4 ps   setup +0.6, hold +5.8 ps    see below
=====================  ==========================  ==========================  =====================

- The first ECO ran without the flow's don't-use list, so hold repair used HB1xp67 and
  HB4xp67 delay cells of 200 to 280 ps on the ``srt_clamp`` paths to the nine clamp
  enable registers.
- The second still repaired hold against the flow's 20 ps early inputs and 12 ps margin.
  The buffers it strung on ``srt_clamp`` had no parasitics until the reroute, after
  which setup fell to -364 ps.
- The third repairs on the inputs' own minimum delay and to 5 ps of hold, then setup
  again.
- The third ran to the end too, and its reroute still left setup at -228.5 ps and hold
  at -25.8 ps: its hold repair still strung buffers on ``srt_clamp``, whose nine
  registers are clocked up to 96 ps after the mean, and judged them without
  parasitics. Three runs missed, so the ECO is out of the chain, and the finish stage
  takes the route stage's database (setup -18.1 ps, hold -3.4 ps on the ECO's own
  extraction). The stage stays runnable by itself.

``signoff run signoff/oit_top.toml -j 10`` on the final layout (built at commit eea831e and
finished at commit ff11d90, with the same RTL and constraints):

::

    SIGNOFF FAIL oit_top (not signed off): 22 passed; failed: routing, ir, drc, lvs;
      open: slack, clocks, electrical, record

routing, ir, drc and lvs failed only because their pending rows named faults that no
longer occur; they are removed.

============  =====================================================  ==========================
Check         t10                                                    t09
============  =====================================================  ==========================
ir            VDD 1.74%, VSS 1.47%, VDD_SRT 1.65% (limit 1.8%)       2.85%, 22.05%, 1.78%
drc           no class beyond a stock block's (260 windows)          same
routing, lvs  clean                                                  7 violations at slice 0
slack         setup -16.7 ps (4 endpoints), hold -3.4 ps at FF       -38.1, -41.5, hold -42.2
              (7 endpoints)
clocks        port skew 95.8 ps at 4 of 610 port registers,          101.7 ps at 253 of 612,
              clock-pin slew passes                                  slew passes
electrical    11 pins over 320 ps at SS (545 ps)                     5 pins (410.7 ps)
============  =====================================================  ==========================

- setup: ``resolve_ready`` (356 ps into the cycle at the east edge) into the resolve
  arbiter's credit counter, 4 endpoints. It is the same kind of path as the cull credit
  before the credit register.
- hold: inside the resolve queue's scan chain at FF, 7 endpoints, 11.6 ps in all.
- port skew: only the nine clamp enable registers, which load ``srt_clamp``, sit up to
  96 ps after the mean; every other port register is within 44.5 ps.
- electrical: a spine stage register's D pin (545 ps at SS) and the dispatcher's net
  feeding it, with a few clamp gate inputs at TT and FF.

Own checks on this run:

- Flat timing: func and slices_off SS setup -28.2 ps (the same ``resolve_ready`` path),
  FF hold met in func and slices_off, shift FF hold -3.4 ps (the resolve queue's chain).
  Every slice is clocked within +24.6 ps of the top's register mean at SS and +16.2 ps
  at FF, which passes. The flat script now leaves the scan inputs' checks out of the
  functional modes: the Liberty's SI checks hold only while SE is 1, OpenSTA applies
  them regardless, and without that the func SS figure was -125.0 ps on ``scan_in[16]``
  into slice 4's chain. The FF setup miss of run t08 (-7.1 ps) was of the same nature as
  its SS miss, the single clamp enable to ``scan_out[28]`` across the die, mostly wire,
  against a budget of 40% of the period; that path no longer exists.
- IR sum: (1.737% + 0.351%) x 1.25 = 2.61%, under 3%.
- Isolation: the four-state simulation of both final netlists passes through power-down
  and power-up, also with the clamp cleared at the earliest edge allowed, and fails
  with one clamp made a buffer; the structural check finds every slice output on a
  clamp of its own slice's register (the kept nets: 0 buffers where run t08 had 99).
- Stand-alone SDC of all five modes read back with equal figures; LEF and Liberty of
  both levels match the layout; the slice's Liberty differs from flat timing by up to
  33.7 ps (listed).
- Scan, SLVT (top 25.6%), utilization and channel checks pass; the reset simulation's
  RTL item does not compile in Icarus 13 (listed).

IR maps of this run:

.. image:: t10_ir_VDD.png
.. image:: t10_ir_VSS.png
.. image:: t10_ir_VDD_SRT.png

.. image:: oit_top_route.png
