t20: make signoff from a fresh clone on a new machine
=====================================================

Run t20 is ``make signoff`` in a fresh clone of the repository with an empty ``build/``
(a link to an empty folder on a machine that held no earlier build), at the pinned thread
counts (6 for the slice's stages, 8 for the top's). It started at 02:24 UTC at commit
6f02ed5, the first commit that carries all of:

- a 280 ps slew limit on every signal input of the slice's Liberty views, which the top's
  flow and sign-off then obey (commit 8ae21eb; Specification, Slice views), against run
  t17's flat electrical miss;
- the same limit on the top's own views (commit 0eda2ca);
- stage hashes without the checkout's path (commit 2678a4d);
- clock strips that aim 20 ps after the latest strip, so that the west slices' feeds can
  reach their wanted arrival (commit 30e06f3; Specification, Clocking), against slice 4's
  +29.9 ps in run t17.

Commits during the run
----------------------

==========  ==========  =====================================  ===================================
Time        Commit      Files changed                          Run stage at that time
==========  ==========  =====================================  ===================================
02:24       6f02ed5     --                                     start, empty build
05:32       1105829     the top's ECO script                   the top's ECO had stopped (below)
==========  ==========  =====================================  ===================================

The top's ECO stopped at 05:31 with ``Error: top_eco.tcl, 379 TypeError in method
'dbInst_swapMaster', argument 2 of type 'odb::dbMaster *'``. Its setup sizing takes the
slowest gates of each path one size up; a gate on several paths that an earlier path of
the same round had already taken to its largest size was offered again, and the swap to
no cell stopped the script (run t17 grew 3 gates, so it never met the case). Commit
1105829 skips such a gate. The clone was fast-forwarded to it and ``make signoff`` was
started again at 05:32 in the same build: every stage up to the top's detailed route was
current and was not run again (the stage hashes depend on file contents); the ECO and
every stage after it ran on commit 1105829. The slice's sign-off ran again too, as
``make signoff`` always runs it.

The slice
---------

Every slice stage ran from empty between 02:24 and 03:55 (slice route 03:13, ECO 03:50).
The slice's ECO took setup from +104.6 to +101.3 ps and hold from -0.9 to +5.7 ps, as in
runs s04 and t17. Both slice sign-offs gave ``SIGNOFF PASS oit_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, the lock among the 29.

The top up to routing
---------------------

==============================================  ======================  ======================
Figure (from the stage logs)                    run t17                 run t20
==============================================  ======================  ======================
placement, repair_design: slew violations       294                     250 (as run t18)
placement, repair_design: buffers               373 in 257 nets         407 in 237 nets
clock strips about their target                 --                      -9.2 to +7.4 ps
slice feeds from their wanted arrival (tree     slice 4 +9.8 ps         -2.4 to +5.5 ps;
stage, estimate)                                                        slice 4 -1.3 ps
global route: repair_design                     --                      184 slew violations,
                                                                        231 buffers
global route: repair_timing                     --                      -71.8 to +7.8 ps,
                                                                        30 hold buffers
global route, after its own slew step           --                      setup -36.3 ps, hold
                                                                        +9.3 ps, 0 slew
detailed route violations by iteration          --                      7,037, 1,562, 1,205,
                                                                        100, ... 0 (56 min)
==============================================  ======================  ======================

The top's ECO
-------------

From ``5_4_eco.log`` of the second start:

===================================  =====================  =====================
Figure                               run t17's ECO          run t20's ECO
===================================  =====================  =====================
setup, top's view, before            -9.6 ps                -43.0 ps (TNS -734.2)
hold, top's view, before             --                     +6.7 ps
slice feed buffers to SLVT           26                     25
threshold swaps                      66                     118; setup -19.8 ps
setup sizes                          3                      6; setup +4.0 ps
flat setup at SS, func, before the   -23.9 ps               -4.9 ps (12 paths under
reroute                                                     8 ps; none repairable
                                                            by the flat rules)
slew drivers                         2                      1 (two rounds)
nets routed again                    19                     14
route violations by iteration        224, 23, 17, 2, 0      107, 5, 4, 0
setup / hold, top's view, after      +14.1 / +7.5 ps        +13.6 / +6.2 ps
flat, func, after the reroute        setup +10.4 ps (SS),   setup +13.5 ps (SS),
                                     hold +9.5 ps (FF)      hold +9.5 ps (FF)
slice clocks from the top's          up to +21.2 / +29.9    up to +17.0 / +25.3
registers (SS / FF, flat)
slice inputs over 280 ps (top view)  376 (limit applied     0; worst 240.3 ps
                                     to t17's top later)
===================================  =====================  =====================

The worst path before the ECO (read from the ECO's own extraction, ``report_checks`` at SS)
runs from the top's reset register ``u_power_ctrl/reset_n`` through an INVx8 with 39
loads and four placement buffers on long wires (36 to 55 ps of wire each) to the enables
of the cull queue's output register (``u_cull_queue/out_data[5]``). Its launch is a leaf
of the spine0 strip at 491.0 ps (late derate) and its capture a leaf of the channel2
strip at 406.2 ps (early derate); with about 380 ps of each clock path not shared, the
5% derates alone take some 38 ps of the cycle. The flat paths under 8 ps before the
reroute ran from the ``cull_ready`` input buffer to the same register's bits 3 to 18;
they were all top cells already on SLVT, with no top cell driving a slice, so the flat
repair had nothing to change, and they passed after the reroute of the sized nets
(+13.5 ps).

Sign-off and the own checks
---------------------------

The top's sign-off (``-j 12``, ``--record``) ran beside ``make verify`` and ``make
release``, then flat timing and the IR sum. From the run's log:

- ``SIGNOFF FAIL oit_top (not signed off): 28 passed; failed: slack; not applicable:
  frozen, antenna, rebuilt, faults, record`` (DRC 1,354 s of the run). The one miss:
  ``setup/func/SS`` and ``setup/slices_off/SS``, -2.2 ps, ``scan_in[0] to
  u_slice_0/scan_in[0]``, 1 of 7,141 endpoints. Every other slack item passed: setup
  +104.5 ps at TT and +147.6 ps at FF (``cull_ready`` into the cull queue's output
  register), hold +19.8 / +10.8 / +6.2 ps (SS / TT / FF), the same in all three modes;
  port skew 23.2 ps at most (limit 44.5 ps); clock-pin slew 36.4 ps (limit 60 ps); IR
  drop VDD 1.356%, VDD_SRT 1.651%, VSS 1.469% (limit 1.8%); power 219.2 mW; routing,
  DRC and LVS pass; electrical passes, now with the slice inputs' 280 ps limit;
  mutants 93.3% (control 90%). The 18 figures that ``--record`` wrote were not kept: the
  committed ``runs/signoff.csv`` holds run t17's, from a passing sign-off.
- ``SIGNOFF PASS oit_slice: 29 passed`` (above).
- Flat timing: PASS in all six runs. ``func`` and ``slices_off``: setup +13.5 ps at SS,
  +85.5 ps at FF; hold +33.6 ps at SS, +9.5 ps at FF. ``shift``: hold +19.8 ps at SS,
  +6.2 ps at FF. Slice clock offsets from the top's register mean: +3.7 to +17.0 ps at
  SS, +8.1 to +25.3 ps at FF (slice 0 the largest at both); slice 4 at +5.7 ps (SS) and
  +19.8 ps (FF), from +21.2 and +29.9 ps in run t17.
- Flat electrical: PASS at SS and FF, 0 slew and 0 capacitance violations (run t17: 241
  pins over 320 ps at SS and 145 at FF). Its bad input still fails.
- IR sum: PASS, (1.651% + 0.351%) x 1.25 = 2.503% (limit 3%); its bad input fails.
- ``make verify``: every check and every bad input passes (reset, isolation, scan, SLVT
  share 23.6% slice and 27.9% top, slice utilization 56.4%, channels 9.684 to 9.744 um).
- ``make release``: every check passes, the new views slew check and its bad input
  (``views_slew_fault``) included, except ``release-slice-arcs`` (482 of 644 port checks
  over 5 ps, 33.7 ps at most; listed open, as since run s04).

``make signoff`` ended with exit status 2: the top's sign-off and the slice Liberty
comparison failed.

The setup miss
--------------

From ``timing/func/SS/setup.rpt`` of the top's sign-off: ``scan_in[0]`` enters 355.6 ps
after the reference register's clock (its functional budget, 40% of the cycle, counted
from ``u_power_ctrl/clamp_enable`` at 492.8 ps) and runs through six buffers (315 ps) to
slice 0's ``scan_in[0]`` pin; slice 0's clock pin is at 263.9 ps, fed from the hub by
five SLVT buffers, and the view's setup time is -37.8 ps. The cause, read from the
constraints, and what was not traced:

- The top's flow constraints gave ``scan_en``, ``scan_in`` and ``scan_out`` the shift
  period (a setup multicycle of 11) in the flow, on the ground that the functional modes
  hold ``scan_en`` at 0. But ``scan_in`` and ``scan_out`` are not held in those modes,
  and the slice's Liberty view checks its ``scan_in`` pins against ``clk`` whatever
  ``scan_en`` is, so sign-off times them at 889 ps in ``func`` and ``slices_off``.
  Neither the flow's repair nor the ECO ever saw the path at its real budget, and the
  ECO's +13.6 ps was read without it. Flat timing passes it, since inside the slice the
  pin reaches only scan inputs (SI), whose checks flat timing leaves out of the
  functional modes.
- Why the path had room in run t17 (whose worst setup path was +14.1 ps) and not here
  was not traced. Its slack moves with slice 0's clock against the top's reference
  register, which both the strips' new 20 ps target and the ECO's feed swaps move.

Fix: ``scan_in`` keeps its functional budget in the flow, as sign-off times it. A first
form (commit 612262f), which gave ``scan_out`` its functional budget too, stopped the
top's tree stage (run t21, trial a); the second keeps the shift period on ``scan_en``
and ``scan_out``. It changes the top's constraints and so every top stage, and was run
only to the tree stage (run t21, trial b); the miss stays open in the pending list
(``oit_top:slack``) until a run shows it closed.

Layout picture: ``runs/oit_top_route.png``. IR maps: ``runs/t20_ir_VDD.png``,
``runs/t20_ir_VDD_SRT.png``, ``runs/t20_ir_VSS.png``.

Timings of the run
------------------

On this machine: start 02:24; the slice's views at 03:55; the top's synthesis 03:57,
placement 04:07, tree 04:13, global route 04:22, detailed route to about 05:20 (56 min);
the ECO's stop 05:31; second start 05:32; ECO to 06:13 (its detailed route about 30
minutes); finish and views by 06:19; the top's sign-off 06:19 to about 06:45 (DRC 1,354 s
of it), with verify and release beside it; flat timing and IR sum to 06:55. About 4 hours
30 minutes of work in all, with the landing checks (``make ci``, 17 of 17 passed at
6f02ed5 in a separate clone) beside it for the first half hour.
