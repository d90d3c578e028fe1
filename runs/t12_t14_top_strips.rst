t12 to t14: a clock tree for each strip, a slew step after the global route, input buffers at their pins
========================================================================================================

Runs t12 to t14 work on the top's three largest misses of run t11: port skew (119.7 ps),
hold (-53.6 ps at FF) and slew (17 pins at SS). The RTL is that of run t11.

Cause
-----

The tree builder laid one H-tree over the whole die. The top's registers sit only in the
strips between the slices, and no horizontal wire can cross a slice, since the top blocks
M6 over each one. So branch buffers landed in the spine and channels and fed leaves across
the slices: in run t11 a west-margin leaf was 95 um from its driver (116 ps of wire at FF
at the global route), and the tree hook's leaf moves and re-feeds left the registers
spread over 133 ps at the tree stage.

Fix
---

- The tree is built one strip at a time (Specification, Clocking). A hook before the tree
  puts a root buffer in each strip (west and east margins, one spine strip per slice
  column, the east channel, the north and south margins) and moves the strip's registers
  onto it; the tree builder builds inside each strip; the hook after the tree feeds the
  roots from the clock port through a trunk and repeater chains that never cross a slice,
  and balances them with BUFx4 delay buffers against the latest strip.
- Drivers of nets that leave the west margin are made at least INVx3 or BUFx4 before the
  global route, and the global route ends with a slew step (Specification, Floorplan).
- Input buffers more than 15 um from their pins are moved to the pins before the global
  route (added after run t13).

Trials and runs
---------------

============  ==============================================================================
Run           What it showed
============  ==============================================================================
trial         From run t11's placement, variant stages by hand. The tree stage put every
              register within -12.4 to +14.5 ps of its target on placement parasitics
              (t11: 133 ps), 663 hold buffers after the tree (t11: 1,234). The global route
              met setup (+0.9 ps) with 4 slew misses, the worst 400 ps on a dispatcher net
              that the incremental reroute took up the west margin, along the north margin
              and back down over slice 0 on M7. The slew step then left none (setup +4.7 ps,
              hold +11.7 ps). A first version that split a net with insert_buffer stopped
              with EST-0104; the split is now made in the database.
t12           ``make top`` with the strip tree and the west-margin drivers, no slew step.
              Global route: setup +0.1 ps, 3 slew misses (534 ps at a spine stage register,
              the dispatcher again). Stopped in detailed routing, since the slew step was
              ready.
t13           ``make top`` with the slew step (commit a4b2f7a). The step made 2 drivers
              stronger and left no slew miss at the global route (setup +0.1 ps, hold
              +10.9 ps). Detailed routing ended with 33 violations beside slice 0's west
              edge (below). Sign-off below.
t14           The slice back to run s04's layout and the input buffers at their pins
              (commit 034f4c0); see the result below.
============  ==============================================================================

Sign-off of run t13
-------------------

::

    SIGNOFF FAIL oit_top (not signed off): 24 passed; failed: clocks, electrical, levels;
      open: routing, slack, record

clocks and electrical failed only because their pending rows named misses that no longer
occur; levels failed because the slice's sign-off of the same hour had failed on a bench
check that reached into the design (withdrawn, see below).

===============  ==================================================  ==============================
Check            t13                                                 t11
===============  ==================================================  ==============================
setup (SS)       -12.8 ps, ``cull_ready`` into the cull queue's      -31.3 ps (60 endpoints)
                 output register (22 endpoints)
hold             +15.3 ps SS, +12.4 ps TT, +3.0 ps FF                -38.4, -48.9, -53.6 ps
port skew        28.7 ps SS, 26.8 ps TT, 25.8 ps FF (limit 44.5)     119.7 ps
clock-pin slew   44.7 ps at TT (limit 60)                            passed
electrical       passed                                              17 pins at SS
routing          33 violations beside slice 0's west edge            3 at slice 6's east edge
ir               VDD 1.38%, VDD_SRT 1.65%, VSS 1.47%                 1.75%, 1.65%, 1.47%
drc, lvs         pass                                                pass
mutants          pass (survivors 4, 16, 99, 100)                     pass
===============  ==================================================  ==============================

- Setup: ``cull_ready`` enters at the east edge 445 ps into the cycle. Its input buffer
  stood 129 um from the pin, beside the cull queue in the east channel, so the port's
  own driver pulled 32 fF of wire (76 ps). 64 input buffers were that far from their pins;
  run t14 moves them to the pins.
- Routing: the slice's ECO had been run with the flow's don't-use list, and its reroute put
  wires 0.52 um from the slice's west edge. The slice abstract's obstruction grew from
  1.08 um to 0.52 um of that edge, so the top lost 0.56 um beside its most crowded strip,
  and the global router sent wires into the obstruction (its report shows overflow on
  edges with no capacity at x = 10.26 to 10.83 um). The slice's ECO goes back to run s04's
  script, and the don't-use weakness stays listed.

Mutant 4
--------

A bench check was written for the clamp enables in reset (survivor 4, ``~reset_q`` stuck
at 0). It bound a checker into the power control module, which the sign-off's design check
rejects ("the bench reaches inside the design"), and the sign-off runs its mutants on a
flattened netlist where no such name exists. It was withdrawn. From the RTL the mutant
changes no port in two-state simulation: every top register that takes a clamped slice
output is in reset or ignored behind a reset qualifier at the time, and ``quad_ready`` is
low. The same probe found that the bench does not notice per-slice clamp enables stuck at
0, since the scoreboard accepts either mask for quads in flight when a clamp rises; that
mutant is not in the draw.

Run t14
-------

``make top`` (8 threads) at commit 034f4c0, on the slice of run s04 (its abstract again
leaves the 1.08 um west strip open). The tree hook put the registers within -34.8 to
-8.1 ps of its target; 78 input buffers were moved to their pins and 204 west-margin
drivers made stronger; the slew step made 6 drivers stronger in three rounds and left no
slew miss at the global route (setup +4.8 ps, hold +12.0 ps). Detailed routing ended with
12 violations.

``signoff run signoff/oit_top.toml -j 8``:

::

    SIGNOFF OPEN oit_top (not signed off): 26 passed; open: routing, slack, electrical,
      record; not applicable: frozen, antenna, rebuilt, faults

===============  ====================================================  ==========================
Check            t14                                                   t13
===============  ====================================================  ==========================
setup (SS)       -9.7 ps, ``cull_ready`` into the cull queue's output  -12.8 ps (22 endpoints)
                 register (10 endpoints, TNS -49.5 ps)
hold             +28.1 ps SS, +16.4 ps TT, +7.6 ps FF                  +15.3, +12.4, +3.0 ps
port skew        25.7 ps SS, 22.9 ps TT, 21.6 ps FF (limit 44.5)       28.7, 26.8, 25.8 ps
clock-pin slew   28.4 ps at TT (limit 60)                              44.7 ps
electrical       4 pins over 320 ps at SS, 3 at TT (405 ps), input     passed
                 stage nets in the west margin
routing          12 violations (slice 6's east edge, slice 0's west    33 beside slice 0
                 strip, one in the east margin)
ir               VDD 1.30%, VDD_SRT 1.65%, VSS 1.47% (limit 1.8%)      1.38%, 1.65%, 1.47%
drc, lvs         pass (258 rules), pass                                pass
===============  ====================================================  ==========================

- Setup: with the input buffer at its pin, the port and buffer take 24 ps (t13: 117 ps),
  but the first gate behind them is now a NOR2x1 driving seven loads, 101 ps at SS, where
  run t13 had a NOR2x2 at 27 ps; the repair on the global route's estimates did not size
  it up. Sizing that gate up on the routed database is the next fix to try, the kind of
  last repair that a routed-database ECO makes; it has not been run.
- Electrical: the slew step left no miss at the global route; the detailed route then
  took four input stage nets in the west margin on longer paths than their guides
  promised (405 ps at a hold buffer's input at SS). Run t13 had none on the same flow with
  the wider slice abstract, so the west margin is at the edge of its routing capacity.
- Routing: the same kind of leftovers as run t11 at slice 6's east edge, one dispatcher
  net against the M6 blockage at the inner boundary of slice 0's open west strip, and one
  net in the east margin.

Own checks on run t14: flat timing (``make flat-timing``) fails: setup -31.4 ps at SS in
``func`` and ``slices_off`` on the same ``cull_ready`` path, and slice 4's registers
+55.1 ps at SS and +42.3 ps at FF from the top's (limit 30 ps); hold is met in every mode
(+3.1 ps at FF). Slice 4's feed was already 12.1 ps late at the tree stage (the feed
search's tolerance is 8 ps), and routing along the spine's crowded west end added the
rest. The IR sum of the levels (``make ir-sum``) passes: (1.651% + 0.351%) x 1.25 = 2.503%, and fails as it must on its bad input. ``make -k verify release`` on this layout: reset, isolation (simulation of both final
netlists and the structural check), scan, SLVT share (top 27.4%), utilization, channels,
the stand-alone SDC of every mode and the views of both levels pass, each also failing on
its bad input; the slice Liberty against flat timing fails as before (482 of 644 port
checks over 5 ps, 33.7 ps).

ECO trial on run t14
--------------------

A sizing-only ECO was tried on a copy of run t14's routed database, by a script outside
the flow: the extracted parasitics read for each corner, three cells one size up (the
NOR2x1 behind ``cull_ready`` to NOR2x2, and the drivers of two slew-failing nets; the
third, a BUFx12f hold buffer, has no larger size), the other cells locked during
legalization, the wires of the 7 touched nets removed, an incremental global route and a
detailed route. On the old parasitics the sizing gave setup -2.0 ps and one slew pin.
The resizer's setup repair crashed (signal 11) when run in place of the hand sizing, and
with global routing in incremental mode it stopped at RSZ-0074 (a restored global route
that reaches one of two pins). The detailed route kept the other nets' wires and started
with 372,901 violations, reported connectivity breaks on untouched nets and crashed
(signal 11) after 20 minutes. The trial is not in the flow; a routed ECO of the top still
needs the fresh global and detailed route of ``top_eco.tcl``.

The slice's don't-use list
--------------------------

The slice's routed-database ECO (``eco.tcl``) sets no don't-use list, so its hold repair
in run s04 took three HB4xp67 delay cells that the flow bars elsewhere. Commit 34e3175
gave the ECO the list, and run t13's slice was built with it. Its reroute moved the
slice's wires to 0.52 um from the west edge, the abstract's obstruction widened, and the top had 33 route
violations beside slice 0 (section Sign-off of run t13). The list was taken out again
(commit c871e7a), and every later run keeps run s04's slice with the three cells. The
slice's west strip should be kept free by a routing blockage before the list returns.
