t11: the resolve credit register and the clamp request register
================================================================

Run t11 built the top from synthesis with two RTL changes taken from run t10's misses
(Specification, section RTL freeze; Design review, rows C7 to C9 and N4 to N6):

- the resolve port's transfer is registered beside the resolve queue and returns its
  credit to the resolve arbiter one cycle later (t10: setup -16.7 ps from
  ``resolve_ready`` into the arbiter's credit counter);
- ``srt_clamp`` is registered once beside its pin, and the nine clamp enable registers
  load from that register (t10: the nine registers sat up to 96 ps after the tree's
  mean, against the port skew limit of 44.5 ps).

The cull OR chain's generate was rewritten so that Icarus compiles it, with the same
netlist. The scan flop swap keeps the new request register off the chains (11 flops
kept, 2,929 swapped), and the resolve return register joins the resolve queue's region
in the east margin.

Tries that were stopped
-----------------------

Three further changes were tried with the RTL above and taken out again, each judged at
global route or after routing against run t10:

=====  ==============================================  =======================================================
Try    Change                                          Result
=====  ==============================================  =======================================================
a      hold margin 20 ps after the tree and on the     2,791 hold buffers after the tree (t10: 1,475); setup
       global route; clamps beside their slice pins;   -43.2 ps at global route on ``quad_data`` into the input
       a second slew repair after the global route's   stage, seven hold buffers on the path; the second slew
       timing repair                                   repair's incremental route stopped with GRT-0232 at
                                                       slice 0's west edge
a'     as a, the second slew repair followed by a      the route ended with 3 overflows on M5 and M6 after 50
       full global route (on try a's tree)             passes (GRT-0116)
b      hold margin 12 ps after the tree and 20 ps on   setup -62.2 ps at global route, again on ``quad_data``
       the global route, early inputs cut from 20 to   into the input stage behind hold buffers; stopped
       12 ps, buffer removal off in timing repair,
       clamps beside their pins
c      run t10's repair settings, clamps beside their  routed: setup -59.1 ps (resolve arbiter into the resolve
       pins                                            queue's store), hold -8.3 ps, 24 slew misses, and
                                                       detailed routing left 17 violations at slice edges (t10:
                                                       0); stopped before sign-off
=====  ==============================================  =======================================================

- The clamp placement put each of 626 clamps just outside its slice's edge at the pin
  (all 1,296 within 10 um after placement, where t10 had 226 of them 20 to 175 um away).
  The clamps on the outer slices' east edges crowded the resolve queue in the east
  margin, and the clamps at the slice edges met the top's routes into the slice pins;
  so the clamps are left to the placer, as in t10, and the slew at slice 0's
  ``scan_out`` clamp stays open.
- A hold margin of 20 ps strings hold buffers on the quad port's paths (five to seven
  on the worst ones), whose setup then fails. The margin stays at 12 ps, and the shift
  hold miss at the fast corner stays open.
- The dispatcher's outputs into the spine stage show no slew miss on placement
  parasitics and up to 590 ps of slew on the global route's (try b's database, read
  again by hand). The global route's slew repair reports them fixed before timing
  repair; after it they are back. Removing no buffers in timing repair did not change
  that, and a second slew repair could not be routed. The cause is not found.

Result
------

``make top`` (8 threads) at commit 55a9f4c gave no global-route overflow and ended
detailed routing with 3 violations at the east edge of slice 6 (t10: 0). ``make signoff``
(slice sign-off, then the top's) on that layout:

::

    SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL oit_top (not signed off): 25 passed; failed: routing;
      open: slack, clocks, electrical, record

============  =====================================================  =====================================
Check         t11                                                    t10
============  =====================================================  =====================================
slack         setup -31.3 ps at SS (60 endpoints, resolve arbiter    setup -16.7 ps (``resolve_ready``
              into the resolve queue's store); hold -38.4 ps at SS,  into the credit counter); hold
              -48.9 ps at TT, -53.6 ps at FF (the spine stage's      -3.4 ps at FF
              scan chain)
clocks        port skew 119.7 ps at 41 of 599 port registers, the    95.8 ps at the 4 clamp enable
              input stage's (102 at FF)                              registers
electrical    17 pins over 320 ps at SS (538 ps, the dispatcher's    11 pins (545 ps)
              outputs into the spine stage), clock leaf inputs at
              381 ps at TT and FF
routing       3 violations at slice 6's east edge (M3 spacing, one   clean
              M6 short with an obstruction)
ir            VDD 1.75%, VDD_SRT 1.65%, VSS 1.47%                    1.74%, 1.65%, 1.47%
drc, lvs      pass                                                   pass
mutants       28 of 30, control 18 of 20                             29 of 30, 18 of 20
============  =====================================================  =====================================

Both RTL misses of t10 are gone: no path from ``resolve_ready`` and no clamp enable
register is among the misses. The clock tree is worse. The global route's report
already showed input stage leaves fed through a long clock net (``max_length5535``
driving 58.6 fF, 350 ps of slew and 116.6 ps of wire to ``clkbuf_leaf_112_clk_regs`` at
the fast corner), hold at -75.0 ps on ``quad_data[98]`` and an unrepaired -42.9 ps in the
stage's own repair. The tree stage's hook had put its registers within 133 ps of its
target. With t10's flow settings, the small changes of this RTL and its regions gave a
tree that misses port skew and hold by far more than t10's, so the tree hook's leaf
moves and re-feeds are the next cause to work on, together with the dispatcher's
detours (below).

Cause of the dispatcher's slew misses
-------------------------------------

The global-route stage was run again step by step on a copy of its database (try b's
tree, one thread), with the same counts as the stage's log. Before the slew repair, the
dispatcher's nets into the spine stage route directly (51 to 106 um, 139 to 207 ps). The
slew repair then buffers 33 other dispatcher nets at the crowded corner where the west
margin meets the spine, legalization moves the dispatcher's output inverters by up to
1.7 um, and the incremental route that follows reroutes those nets while every other
net stays put. With no room left at the corner, it takes them up the west margin, east
along the north margin and back down over slice 0 (185 to 251 um, 3.5 times their
Manhattan length), and nothing repairs slew after that step. A full global route of the
same netlist routes them directly again. INVx3 drivers hold such a detour at 182 ps.
Sizing the dispatcher's output drivers up before the global route, or narrowing the
dispatcher's region toward the spine, are the fixes to try next; neither has been run.
