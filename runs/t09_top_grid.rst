t09: the top with the credit register, a clamp enable per slice and the channel grid fed at every channel
=========================================================================================================

Run t09 built the top from synthesis at commit 08d5d4d (sign-off bump list from commit
d656508), with the RTL changes for the cull credit and the clamp enables, a channel
grid without M6 straps, M6 blocked over each slice's whole outline, and the first
version of the clock tree hook (far registers and late leaves moved, no delay
buffers). ``make top`` at 8 threads took 70 minutes, 44 of them in detailed routing.
Global route ended with no overflow. Detailed routing ended with 7 violations.

``signoff run signoff/oit_top.toml -j 12`` from a checkout of commit d656508, so that
the RTL matched the netlist:

::

    SIGNOFF FAIL oit_top (not signed off): 21 passed; failed: drc, lvs, levels;
      open: routing, ir, slack, clocks, electrical, record

drc and lvs failed only because their pending rows named faults that no longer occur:
the deck finds no class of error beyond a stock block's, and the traced layout has no
short. levels failed because the slice's sign-off report predates the top's RTL
changes, which its bench reads; the slice sign-off is run again on the final RTL.

============  ===================================================  ===============================
Check         t09                                                  t08
============  ===================================================  ===============================
drc           no class beyond a stock block's (260 windows)        552 V6.S.1-2-3
lvs           passes                                               1 short (VDD_SRT)
routing       7 violations at slice 0's west edge                  3 M6 shorts at slice 5
ir            VSS 22.05%, VDD 2.85%, VDD_SRT under 1.8% (1.78%)     VSS 79.3%, VDD 29.1%, 2.56%
slack         setup -38.1 ps, output -41.5 ps, hold -42.2 ps (FF)  -84.1, -279.8, hold -4.3 (TT)
clocks        port skew 101.7 ps (253 of 612 registers over)       63.6 ps (19 over)
electrical    5 pins over 320 ps (410.7 ps)                        3 pins (344 ps)
============  ===================================================  ===============================

Flow figures: setup -31.1 ps (TNS -302 ps) in the final report, against -101.4 ps in
t08. Flat timing (own script, each slice on its own extraction): func SS setup -106.6
ps and hold -27.4 ps, func FF setup +72.0 ps and hold -48.6 ps; slices 0 and 4 clocked
+55.6 and +84.1 ps from the top's register mean at SS. IR sum (22.05 + 0.35) x 1.25 =
28.0%.

Causes and fixes
----------------

- IR: the channel grid now reaches every channel, and VDD_SRT passes for the first
  time. The VSS rails along both edges of the spine had no via, because the slice
  grid's halo equalled the rows' halo and pdngen drops vias on a rail that lies on the
  grid's edge; the spine's edge rows hang on those rails alone (22.05% at
  ``clkbuf_4_5_0_clk_regs``, 129.06 um). VDD dropped 2.85% in the end channels, 25 to
  40 um from the nearest VDD strap. Fixed for the next run: the grid's halo is 0.3 um
  short of the rows', M5 straps are 0.312 um with two by four cuts, M8 straps 1.96 um,
  and single VDD and VSS straps stand at the die's ends (commit 8bfc0d4).
- Routing: with M6 blocked over the whole outline, the router still ran M5 in the
  1.08 um strip at slice 0's west edge that the abstract leaves open, and its via pads
  hit the blockage. M1 to M5 are now blocked in those strips too.
- Clocks and slack: the first hook left registers from -90 to +80 ps about the mean,
  so the resolve queue's registers were 100 ps late and the arbiter's 84 ps early
  (port skew, and the ``resolve_ready`` input path). The slice feeds, aimed at the
  top's mean at SS on placement parasitics, came 55 and 84 ps late at slices 0 and 4
  once routed, and up to 70 ps late at FF, where their 100 um stages were mostly wire:
  258 hold misses from the spine into the slices. For the next run early leaves are
  delayed to the 95th-percentile arrival, feed repeaters stand 60 um apart, and the
  routed-database ECO repairs hold, setup and slew on extracted parasitics.
- Output setup: ``scan_out`` now holds 0 while ``scan_en`` is low, so no functional
  path reaches it.
- The worst flow path ran from the resolve arbiter's selection to the tile table's read
  mux and back to the resolve queue; the table now registers its read.

IR maps of this run (black none, yellow at the 1.8% limit, red at 3.6% or more):

.. image:: t09_ir_VSS.png
.. image:: t09_ir_VDD.png
.. image:: t09_ir_VDD_SRT.png
