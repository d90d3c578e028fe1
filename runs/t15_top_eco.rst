t15: the routed-database ECO of the top, and the whole block from an empty build
=================================================================================

Run t15 is ``make signoff`` at commit 149b5d7 in a checkout with an empty ``build/``,
at the pinned thread counts (6 for the slice's stages, 8 for the top's). Up to detailed
routing it repeats run t14 (the same RTL, slice and top scripts); new is the top's ECO
stage between routing and the finish stage (``flow/scripts/top_eco.tcl``,
Specification, Floorplan).

Cause
-----

Run t14 ended with four kinds of misses that no stage before routing could see:

- Setup -9.7 ps at SS: ``cull_ready`` into the cull queue's output register, through a
  NOR2x1 with seven loads (101 ps).
- Slew: 4 pins over 320 ps at SS, on two input stage nets that the detailed router took
  on detours through the west and north margins (405 ps at a hold buffer's input).
- Routing: 12 detailed-route violations.
- Flat timing: slice 4's clock feed, along the spine's crowded west end, came 25.7 ps
  late on the routed parasitics in the top's own view, and 55.1 ps late against the
  top's registers in flat timing (limit 30 ps).

Earlier ECO attempts failed on the routed database (run t10: a fresh global and detailed
route of the whole block after repairs judged without parasitics, setup -228 ps; the
run t14 trial: an incremental route crashed). Two causes were found while building this
stage:

- ``extract_parasitics`` rewrites the wires that it reads: it orders them and drops the
  router's minimum-area patches. A detailed route started in the same process over
  those wires began with about 700,000 violations. This was also why the run t14 trial
  began with 372,901. Each extraction now runs in a process of its own on a written
  database, and only the SPEF is read back.
- A global route rebuilt from the routed database carries no usage, so the incremental
  global route reroutes at random. The stage keeps the global route's own guides
  (stored in the database) and adds guide boxes only where a cell moved.

Fix
---

The ECO stage, on the extracted parasitics of the routed database, read at each corner,
with the inputs' minimum delay at 0 (as the sign-off's modes have it):

1. Slice clock feeds: the feed buffers of a slice whose clock pin arrives later than
   30 ps before the mean of the top's registers less the slice's insertion delay go to
   the SLVT cell of the same outline, from the pin back, with a hold guard.
2. Cells on paths under 12 ps of setup, and the drivers of nets over the slew limit, go
   to the SLVT cell of the same outline (no wire changes); a swap that leaves hold under
   3 ps is undone. Clock tree cells and delay cells keep theirs.
3. Where that is not enough, the slowest gate of a path is made one size stronger if its
   path gains; a slew driver one size a round.
4. The nets of the cells that changed size, and the nets in the route stage's violation
   report, lose their wires; the latter get their guides grown by one gcell on every
   side. The moved cells are legalized with all others locked, and the detailed router
   routes the touched nets around every other wire.
5. Extraction again, and steps 1 and 2 once more on the new parasitics.

Trial on run t14's database
---------------------------

Before it entered the chain, the stage ran on a copy of run t14's routed database
(variant e14, 8 threads), without the guide growth of step 4:

===================  ============================  ============================
Figure               before (t14 routed)           after the ECO
===================  ============================  ============================
setup (SS)           -9.6 ps                       +13.4 ps
hold                 +7.6 ps                       +7.5 ps
slew pins            4                             0
route violations     12                            4
===================  ============================  ============================

The feeds: slice 4 from 25.7 ps late to 7.6 ps early (its six buffers all at SLVT), the
others to 19.5 to 34.2 ps early (26 swaps). 66 threshold swaps took setup to +8.3 ps,
three sizings (a BUFx4f, an AND2x4 and an AO22x2) to +9.9 ps; the two slew drivers went
one size up (BUFx2 to BUFx4, BUFx12f to BUFx16f). 17 nets were routed again: 217
violations after the first iteration, 4 at the end, all at slice 6's east edge (a scan
enable net's M3 trunk beside a grid via stack, and an M7-to-M6 via of a cull queue net
in the gcell column that straddles the slice's edge). The guide growth of step 4 was
added for those two nets.

Run t15
-------

``make signoff`` rebuilt every stage from the committed files. The slice's stages and
the top's up to detailed routing gave the figures of runs s04 and t14 again (the top's
global route: 6 drivers made stronger by the slew step, setup +4.8 ps, hold +12.0 ps;
12 detailed-route violations). The ECO stage (``5_4_eco.log``, 8 threads) then did what
the trial did, up to its detailed route:

::

    [INFO FLW-0940] ECO before: setup -9.6 ps (TNS -48.5 ps), hold 7.6 ps, slew 4, capacitance 0
    [INFO FLW-0948] ECO slice clock: u_slice_4 late by 25.7 ps before, -7.6 ps after (target -30.0 ps)
    [INFO FLW-0950] ECO on the routed database: 26 slice feed buffers on the faster threshold
    [INFO FLW-0942] ECO on the routed database: 66 cells on a faster threshold in all, 0 swaps undone for hold
    [INFO FLW-0951] ECO setup sizes, round 2: 1 of 13 tried gates one size stronger, setup 9.9 ps, hold 7.5 ps
    [INFO FLW-0945] ECO slew round 1: 2 drivers, 2 changed, slew 0
    [INFO FLW-0946] ECO: 17 nets to route again, 12 from the route stage's violations
    [INFO DRT-0199]   Number of violations = 190.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0947] ECO: detailed routing ended with 0 violations
    [INFO FLW-0940] ECO rerouted: setup 7.3 ps (TNS 0.0 ps), hold 7.5 ps, slew 0, capacitance 0
    [INFO FLW-0941] ECO after the reroute, threshold round 1: 2 cells swapped, setup 13.4 ps, hold 7.5 ps, slew 0
    [INFO FLW-0940] ECO after: setup 13.4 ps (TNS 0.0 ps), hold 7.5 ps, slew 0, capacitance 0

With the guides of the violating nets grown by one gcell, the reroute ended with no
violation (trial: 4). Its first two iterations took 25 minutes each, the detailed route
52 minutes and the stage 56. The new wires cost 2.6 ps of setup (9.9 to 7.3 ps), and the
second threshold pass on their parasitics gave +13.4 ps.

Sign-off
--------

The slice: ``SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; its figures are within 2% of the record.

The top, ``signoff run signoff/oit_top.toml -j 8 --record``, started together with the
slice's and with the pending list of run t14:

::

    SIGNOFF FAIL oit_top (not signed off): 25 passed; failed: routing, slack, electrical,
      levels, record; not applicable: frozen, antenna, rebuilt, faults

Slack, electrical, routing and record failed only because their pending rows no longer
matched anything (``nothing fails under the pending row oit_top:routing: remove the
row``); the rows were removed. Levels failed with ``oit_slice: no run of its own has
judged this GDS``: the check ran in the first second, before the slice's own sign-off
(SIGNOFF PASS, 15:46) had written its report. On the same database ``--only
slack,electrical,routing`` then passed (``PASS slack 45 of 45``, ``PASS electrical 19 of
19``, ``PASS routing 6 of 6``), and so did ``--only levels``. The missing slice report
also left the slices' power out of the top's power and IR figures: VDD_SRT showed 0%,
VSS 1.00% and the power 12.85 mW. Those figures are not used, and the figures that this run wrote to
``runs/signoff.csv`` were not kept. A full top sign-off after the slice's, ``signoff
run signoff/oit_top.toml -j 12 --record --out build/signoff/oit_top_full``, with the
pending list as committed:

::

    SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in ``runs/signoff.csv``; the table below is from it.

===============  ===============================================  ============================
Check            t15                                              t14
===============  ===============================================  ============================
setup (SS)       +13.4 ps (func, slices_off)                      -9.7 ps (10 endpoints)
hold             +22.6 ps SS, +11.9 ps TT, +7.5 ps FF             +28.1, +16.4, +7.6 ps
slew             met; worst 308.9 ps at SS (limit 320)            4 pins at SS, 3 at TT
routing          no violation                                     12 violations
port skew        25.7 ps SS, 23.0 ps TT, 21.6 ps FF (limit 44.5)  25.7, 22.9, 21.6 ps
clock-pin slew   28.5 ps at TT (limit 60)                         28.4 ps
IR               VDD 1.30%, VDD_SRT 1.65%, VSS 1.47%              VDD 1.30%, VDD_SRT 1.65%,
                 (limit 1.8%)                                     VSS 1.47%
drc, lvs         pass (258 rules), pass                           pass, pass
SLVT share       27.9%                                            27.4%
mutants          28 of 30, control 18 of 20 (survivors 4, 16,     the same
                 99, 100)
===============  ===============================================  ============================

Own checks
----------

``make -k verify release`` on run t15: reset, isolation (simulation of both final
netlists, also with the clamp cleared at the earliest edge, and the structural check),
scan, SLVT share, utilization, channels, the stand-alone SDC of every mode and the views
of both levels pass, each also failing on its bad input. The slice Liberty against flat
timing fails as before (482 of 644 port checks over 5 ps, 33.7 ps).

``make flat-timing``:

==============  ===================  ================  ==================================
Mode, corner    setup                hold              slice clock offset (limit 30 ps)
==============  ===================  ================  ==================================
func SS         -23.9 ps             +33.6 ps          +21.4 ps (slice 4)
func FF         +81.1 ps             +9.5 ps           +30.1 ps (slice 4)
slices_off SS   -23.9 ps             +33.6 ps          +21.4 ps
slices_off FF   +81.1 ps             +9.5 ps           +30.1 ps
shift SS        +1851.7 ps           +22.6 ps          +21.4 ps
shift FF        +1904.1 ps           +7.5 ps           +30.1 ps
==============  ===================  ================  ==================================

Run t14 had setup -31.4 ps at SS, slice 4 at +55.1 ps (SS) and +42.3 ps (FF), and hold
+3.1 ps at FF.

- The slice clock pins: the feed swaps took slice 4 from +55.1 to +21.4 ps at SS and
  from +42.3 to +30.1 ps at FF, 0.1 ps over the limit there. All six of its feed
  buffers are on SLVT already; the next step is a stronger or shorter feed along the
  spine's west end, at the tree stage.
- Setup at SS, -23.9 ps in ``func`` and ``slices_off``: the path runs from the spine
  stage's packet register (``u_spine_stage/out_packet[81]``) into slice 3's input
  register. A BUFx2 at the end of the spine's wire (``place4520``, 171 ps) gives a slow
  edge to the slice's HB4xp67 hold buffer behind its pin (246 ps). The top's own
  sign-off times the same path through the slice's Liberty view with at least 13.4 ps of
  slack: the view's input setup is lower than flat timing finds, which is the open
  slice-view item. The feed swaps also moved slice 3's capture clock 10 ps earlier
  (from -11.4 to -21.9 ps in the top's view). Run t14's flat miss (-31.4 ps, on
  ``cull_ready``) is gone. The ECO stage judges setup in the top's view only, so it did
  not see this path; timing the spine-to-slice paths flat inside the ECO, or sizing the
  spine's end buffers by the flat figure, is the next fix, not yet tried.
- Hold is met in every mode (+9.5 ps at FF, run t14: +3.1 ps).

``make ir-sum`` ran first on the top report without the slices' power (2.06%, not a
valid figure). ``scripts/ir_sum.py build/signoff/oit_top_full/report.json
build/signoff/oit_slice/report.json`` on the full sign-off: ``PASS ir_sum: (1.651% top + 0.351% slice) x 1.25 = 2.503%, limit 3.0%``.

Files
-----

``runs/oit_top_route.png`` is the routed top of run t15 (``scripts/layout_picture.tcl``
and ``scripts/layout_picture.py``).
