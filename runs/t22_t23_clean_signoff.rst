t22 and t23: make signoff from fresh clones, before and with the new views
==========================================================================

Runs t22 and t23 are ``make signoff``, each in a fresh clone of the repository with an
empty ``build/`` (a link to an empty folder), at the pinned thread counts (6 for the
slice's stages, 8 for the top's), side by side on one machine.

- Run t22 started at 08:45 UTC at commit b39d058, which carries the top's flow budget
  for ``scan_in`` (commit 2852472, run t21), the fix for run t20's one sign-off miss.
- Run t23 started at 09:21 at commit ddb3929, which adds the view writer of run s05
  (derated input checks over the input slew, an early clock-to-output arc, abstract
  mode without driving cells). Its clone was fast-forwarded three times, each time
  before the stage that reads the changed file (table below).

Commits during run t23
----------------------

======  ========  ====================================================  =================================
Time    Commit    Files changed                                         Run stage at that time
======  ========  ====================================================  =================================
09:21   ddb3929   --                                                    start, empty build
09:27   c8a17d4   the view writer (0645475: the top's inputs measured   slice synthesis
                  with the outputs unconstrained), run s05's record
12:13   2e8caa1   ``signoff/pending`` (the top's setup row removed)     the top's ECO
12:19   b915858   the top's ECO script (hold by a slower threshold)     the ECO's reroute, stopped at
                                                                        12:18; ``make signoff`` again
======  ========  ====================================================  =================================

No file that an earlier stage had read changed, so every stage up to the top's ECO
was current when ``make signoff`` started again at 12:19, and did not run again (the
stage hashes depend on file contents); the ECO and every stage after it ran on commit
b915858. The slice's sign-off ran again, as ``make signoff`` always runs it.

The slice
---------

Both runs built the same slice: its final netlist is equal to run t20's, byte for byte,
and its parasitics differ only in the date line. Run t22's slice stages ran from 08:45 to
10:06 (route 09:29, ECO 10:02), beside run t23's from 09:21 on. Each slice sign-off gave
``SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``.

Run t23's slice views came from the new writer: ``640 input checks as tables over 6
slews (5 to 280 ps), 162 outputs with an early arc`` at each corner. Against flat timing
of the slice at SS (``check_slice_arcs.tcl``, run by hand on run t23's build before its
top started): ``644 port checks compared, largest difference 4.4 ps, 0 over 5.0 ps``,
as in run s05.

Run t22: the top
----------------

==============================================  ======================  ======================
Figure (from the stage logs)                    run t20                 run t22
==============================================  ======================  ======================
global route, after its own slew step           setup -36.3 ps, hold    setup +2.3 ps, hold
                                                +9.3 ps                 +5.8 ps
tree stage: hold buffers                        487                     473
ECO before (top's view, extracted)              -43.0 ps, hold +6.7     -38.5 ps (TNS -65.9),
                                                                        hold +4.2 ps
threshold swaps                                 118                     128; setup +13.5 ps
setup sizes                                     6                       0
flat setup at SS before the reroute, worst      -4.9 ps                 +5.7 ps; 7 cells
                                                                        swapped, +9.7 ps
nets routed again                               14                      0
ECO after (top's view)                          +13.6 / +6.2 ps         +13.5 / +5.8 ps
slice inputs, worst slew (top's view)           240.3 ps                215.3 ps
==============================================  ======================  ======================

The top's sign-off (in ``make signoff``, ``-j 12``, ``--record``) ended ``SIGNOFF FAIL
oit_top (not signed off): 28 passed; failed: slack``, and the one failed item of
``slack`` was the pending list itself: ``nothing fails under the pending row
oit_top:slack:setup/*/SS: remove the row``. Every slack item passed, run t20's miss
included: ``setup/func/SS`` +13.5 ps (``u_power_ctrl/slice_clamp_enable[4]`` to the
resolve arbiter's ``south_beat_q[38]``), ``setup/slices_off/SS`` +18.4 ps, setup +105.5 ps
at TT and +152.6 ps at FF, hold +12.6 / +10.4 / +5.8 ps (SS / TT / FF) in all three
modes, shift setup +5.50 ns at SS. The row was removed (commit 2e8caa1) and the top's
sign-off run again on the same database with the pending list of that commit (below).

``signoff run signoff/oit_top.toml -j 6 --record`` on run t22's final database, in run
t22's checkout with ``signoff/pending`` as in commit 2e8caa1 (its own ``--out``), gave
``SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record``. Its figures equal those of the first sign-off: setup and hold as above; port
skew 25.0 ps at SS (limit 44.5 ps), clock-pin slew 35.2 ps at TT (limit 60 ps); static IR
drop VDD 1.288%, VDD_SRT 1.651%, VSS 1.469% (limit 1.8%); power 219.1 mW; DRC with no
violation beyond the stock markers, LVS and routing clean; 19,746 cells, 2,802.6 um2;
mutants 28 of 30 and 18 of 20 caught (survivors 4 and 16, and the control draw's 99 and
100, as in the records before). These figures were not committed to ``runs/signoff.csv``
(see run t23).

The rest of run t22's ``make signoff``:

- Flat timing: PASS in all six runs. ``func`` and ``slices_off``: setup +9.7 ps at SS,
  +83.0 ps at FF; hold +33.6 ps at SS, +9.5 ps at FF. ``shift``: hold +12.6 ps at SS,
  +5.8 ps at FF. Slice clock offsets from the top's register mean: +2.0 to +16.5 ps at SS,
  +6.3 to +26.7 ps at FF (slice 4 the largest at FF, 3.3 ps inside the 30 ps limit).
- Flat electrical: PASS at SS and FF, 0 slew and 0 capacitance violations.
- IR sum: PASS, (1.651% + 0.351%) x 1.25 = 2.503% (limit 3%); its bad input fails.
- ``make verify`` and ``make release``: every check and every bad input passes, except
  ``release-slice-arcs`` on run t22's views (the writer before run s05): 482 of 644 port
  checks over 5 ps, 33.7 ps at most, as in every run since s04.

``make signoff`` ended with exit status 2: the top's sign-off (the stale pending row) and
the slice Liberty comparison failed.

Run t23: the top on the new views
---------------------------------

==============================================  ======================  ======================
Figure (from the stage logs)                    run t22                 run t23
==============================================  ======================  ======================
tree stage: hold buffers                        473                     448
global route: hold buffers                      1                       45
global route, after its own slew step           setup +2.3 ps, hold     setup +1.2 ps, hold
                                                +5.8 ps                 +12.0 ps
ECO before (top's view, extracted)              -38.5 ps (TNS -65.9),   -13.8 ps (TNS -159.4),
                                                hold +4.2 ps            hold -1.2 ps
threshold swaps                                 128; setup +13.5 ps     84; setup +4.4 ps
setup sizes                                     0                       5; setup +13.6 ps
flat setup at SS before the reroute, worst      +5.7 ps; 7 cells        +1.9 ps; 17 cells
                                                swapped, +9.7 ps        swapped, +20.1 ps
hold by a slower threshold (new)                --                      2 paths, 2 steps;
                                                                        hold +2.0 ps
nets routed again                               0                       7; violations 60, 2,
                                                                        1, 0
ECO after (top's view)                          +13.5 / +5.8 ps         +15.7 / +2.0 ps
slice inputs, worst slew (top's view)           215.3 ps                227.0 ps
==============================================  ======================  ======================

The first start of run t23's ECO (on commit c8a17d4) read hold -1.2 ps after its setup
and flat repairs, on one path: the scan hop from ``u_resolve_arbiter/south_beat_q[42]``
(clocked from the south strip at 262.5 ps) through a BUFx5 placement buffer to
``south_beat_q[45]``'s scan input (clocked from the spine3 strip at 314.4 ps) at FF,
where the global route had read +12.0 ps. The top's ECO had no hold repair; its sign-off
would have failed hold in ``shift`` mode at FF, since this stage's view and the sign-off's
agreed to 0.1 ps in runs t20 and t22. The ECO was stopped in its reroute, and commit
b915858 added a step after the flat repair: a cell on a path under the hold floor (3 ps)
goes to the next slower threshold of the same outline, from the endpoint back, and a
swap that takes setup under the margin is undone. Run on the stopped ECO's database by
hand first, it took the BUFx5 and one more cell from LVT to RVT and hold to +2.0 ps, with
setup unchanged; the restarted ECO gave the same. The worst path stays at +2.0 ps, under
the 3 ps floor: its only combinational cell, the BUFx5, was then on the slowest
threshold.

Run t23: sign-off and the own checks
------------------------------------

``make signoff`` (second start, 12:19) ended at 13:45 with exit status 0. From its log:

- ``SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``.
- ``SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record``, with ``--record`` (the 18 figures are in ``runs/signoff.csv``) and an empty
  pending list (commit 6815988 empties it in the repository). Setup +15.2 ps at SS in
  ``func`` and ``slices_off`` (``scan_in[16]`` into slice 4, the path class of run t20's
  miss, now repaired by the flow), +109.5 ps at TT, +154.3 ps at FF; hold +12.8 / +7.2 /
  +2.0 ps (SS / TT / FF), the worst at every corner the scan hop above; shift setup
  +5.48 ns at SS; port skew 24.8 ps at SS (limit 44.5 ps); clock-pin slew 31.9 ps at TT
  (limit 60 ps); static IR drop VDD 1.395%, VDD_SRT 1.651%, VSS 1.470% (limit 1.8%); power
  219.0 mW; DRC with no violation beyond the stock markers, LVS and routing clean; 19,772
  cells, 2,779.7 um2; mutants 28 of 30 and 18 of 20 (the same four survivors).
- Flat timing: PASS in all six runs. ``func`` and ``slices_off``: setup +20.0 ps at SS,
  +84.2 ps at FF; hold +32.2 ps at SS, +9.5 ps at FF. ``shift``: hold +12.8 ps at SS,
  +2.0 ps at FF. Slice clock offsets from the top's register mean: +8.4 to +19.6 ps at
  SS, +10.5 to +19.2 ps at FF (slice 1 the largest at SS, slice 0 at FF).
- Flat electrical: PASS at SS and FF, 0 slew and 0 capacitance violations; every slice
  input at most 227.0 ps in the top's view.
- IR sum: PASS, (1.651% + 0.351%) x 1.25 = 2.503% (limit 3%); its bad input fails.
- ``make verify``: every check and every bad input passes (SLVT share 23.6% slice and
  27.7% top, slice utilization 56.4%, channels at most 9.744 um, isolation, reset, scan).
- ``make release``: every check and every bad input passes, ``release-slice-arcs``
  included: ``644 port checks compared, largest difference 4.4 ps, 0 over 5.0 ps``, and
  its bad input (``cull_mask[0]`` 50 ps late) fails as it must.

Run t23 is therefore the first ``make signoff`` from a fresh clone and an empty build in
which both levels give SIGNOFF PASS and every own check passes. It was not one
uninterrupted command: its first start stopped in the top's ECO for the hold fault
above, and the second start reran the ECO and everything after it on commit b915858
over the same build, as run t20 did.

Before and after
----------------

==========================================  ======================  ======================
Figure                                      run t20                 run t23
==========================================  ======================  ======================
top sign-off                                FAIL (slack, -2.2 ps)   PASS, 29 passed
slice sign-off                              PASS, 29 passed         PASS, 29 passed
top setup at SS (sign-off)                  -2.2 ps                 +15.2 ps
top hold at FF (sign-off)                   +6.2 ps                 +2.0 ps
flat setup at SS / hold at FF (func)        +13.5 / +9.5 ps         +20.0 / +9.5 ps
slice clock offsets, largest (flat, FF)     +25.3 ps (slice 0)      +19.2 ps (slice 0)
slice Liberty against flat timing (SS)      482 of 644 over 5 ps    0 of 644, 4.4 ps at
                                                                    most
port skew / clock-pin slew                  23.2 / 36.4 ps          24.8 / 31.9 ps
IR drop VDD / VDD_SRT / VSS                 1.356 / 1.651 / 1.469%  1.395 / 1.651 / 1.470%
``make signoff`` exit status                2                       0
==========================================  ======================  ======================

Weaknesses seen in these runs
-----------------------------

- Hold at FF is +2.0 ps on the scan hop into ``u_resolve_arbiter/south_beat_q[45]``, under
  the ECO's own 3 ps floor; its one combinational cell is on the slowest threshold. A
  buffer there would need the reroute of that net.
- Run t22's slice 4 came +26.7 ps from the top's registers at FF (3.3 ps inside the
  limit); run t23's largest offset is +19.2 ps. The offsets move by several ps between
  runs that differ only in the top's route.
- The top's views now carry the derates on the top's long clock paths: their input
  checks are 26 to 88 ps longer in setup and up to 59 ps longer in hold than before
  (run s05), which a reader at the chip level must meet. No check compares the top's
  views with flat timing.
