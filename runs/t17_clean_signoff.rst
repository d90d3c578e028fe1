t17: make signoff from a fresh clone
====================================

Run t17 is ``make signoff`` in a fresh clone of the repository with an empty ``build/``
(a link to an empty folder), at the pinned thread counts (6 for the slice's stages, 8 for
the top's), on the machine's 15 cores. It started at 17:32 UTC at commit ec774ae.

Commits during the run
----------------------

The clone was fast-forwarded while the run went on, each time before any stage that reads
a changed file had started, so that every stage ran on the inputs of the last commit:

=========  ==========  =====================================  ===================================
Time       Commit      Files changed                          Run stage at that time
=========  ==========  =====================================  ===================================
19:20      7617718     the top's ECO script; the flat         the slice's views
                       electrical check (Makefile, script,
                       bad input)
20:42      2874320     the top's ECO script                   the top's detailed route
20:52      9f535dd     the top's ECO script                   the top's detailed route
21:32      2a41d56     Makefile (top sign-off records),       the top's ECO
                       pending list, documents
21:48      1a0232a     Makefile (flat runs side by side),     the top's ECO
                       documents
22:05      4c0e0ab     Makefile (top sign-off on 12 cores)    the top's ECO
=========  ==========  =====================================  ===================================

No file that a stage reads changed while that stage ran; the flow stages' input hashes
depend on file contents, and the stages up to the top's route stage have the same inputs
at ec774ae and at 4c0e0ab. The make that runs the sign-off and the own checks reads the
Makefile when it starts, after the last of these commits.

Levels up to the top's routing
------------------------------

The slice's final netlist is byte for byte that of run t15 (and of run s04), and so are
the top's synthesized netlist and the extraction of its routed database: up to the top's
ECO, run t17 repeats run t15. The slice's sign-off gave ``SIGNOFF PASS oit_slice: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``. Its lock check
was not applicable, since in the clone's folder the command found no locked limits to
compare; once they were reachable from there, the lock was compared from the clone for both levels (``--only lock``, its own ``--out``): 2 of 2
items passed at each.

The top's ECO
-------------

The ECO stage at commit 9f535dd: the flat repair on, the slice input edge repair off,
up to two further routing passes if violations remain (none were needed). From
``5_4_eco.log``:

===================================  =====================  =====================
Figure                               run t15's ECO          run t17's ECO
===================================  =====================  =====================
setup, top's view, before            -9.6 ps                -9.6 ps
feed and threshold swaps             26 and 66              26 and 66
setup sizes                          3                      3
flat setup at SS, func, before       -23.9 ps (not judged)  -23.9 ps
flat repair                          --                     7 cells to SLVT, the
                                                            BUFx2 ``place4520`` to
                                                            BUFx3; +10.4 ps
slew drivers                         2                      2
nets routed again                    17                     19
route violations by iteration        190, 18, 17, 2, 0      224, 23, 17, 2, 0
setup / hold, top's view, after      +13.4 / +7.5 ps        +14.1 / +7.5 ps
slew pins, after                     0                      0
flat, func, after the reroute        --                     setup +10.4 ps (SS),
                                                            hold +9.5 ps (FF)
slice 4's registers from the top's   +21.4 / +30.1 ps       +21.2 / +29.9 ps
(SS / FF, flat)
slice inputs over 320 ps (top view)  --                     241 (worst 694.6 ps)
===================================  =====================  =====================

Sign-off and the own checks
---------------------------

The top's sign-off (``-j 12``, ``--record``) ran beside ``make verify`` and ``make release``,
then flat timing and the IR sum. From the run's log:

- ``SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record`` (DRC 2,206 s of the run). Setup +14.1 ps at SS, +62.4 ps at TT, +81.1 ps at FF;
  hold +22.6 / +11.9 / +7.5 ps (SS / TT / FF), the same in ``func``, ``slices_off`` and
  ``shift``; port skew 26.0 ps, clock-pin slew 28.5 ps; IR drop VDD 1.297%, VDD_SRT
  1.651%, VSS 1.469% (limit 1.8%); power 219.1 mW; no route violation; DRC and LVS pass;
  mutants 93.3% (control 90%). Its figures are in ``runs/signoff.csv``.
- ``SIGNOFF PASS oit_slice: 28 passed`` (above).
- Flat timing: PASS in all six runs. ``func`` and ``slices_off``: setup +10.4 ps at SS,
  +81.1 ps at FF; hold +33.6 ps at SS, +9.5 ps at FF. ``shift``: hold +22.6 ps at SS,
  +7.5 ps at FF. Slice clock offsets from the top's register mean: -4.5 to +21.2 ps at SS,
  -4.1 to +29.9 ps at FF; slice 4 at +29.9 ps, 0.1 ps inside the 30 ps limit.
- Flat electrical: FAIL, 241 pins over 320 ps at SS (694.9 ps worst, slice 3's hold
  buffer behind ``scan_in[3]``) and 145 at FF (636.3 ps). Listed open in the pending list.
- IR sum: PASS, (1.651% + 0.351%) x 1.25 = 2.503% (limit 3%); its bad input fails.
- ``make verify``: every check and every bad input passes (reset, isolation, scan, SLVT
  share 23.6% slice and 27.9% top, slice utilization 56.4%, channels 9.684 to 9.744 um).
- ``make release``: every check passes except ``release-slice-arcs`` (482 of 644 port
  checks over 5 ps, 33.7 ps at most; listed open, as since run s04).

``make signoff`` therefore ended with exit status 2, on the two listed items only. The
block's timing across the levels is met; its electrical check across the levels is
not.

Layout picture: ``runs/oit_top_route.png``. IR maps: ``runs/t17_ir_VDD.png``,
``runs/t17_ir_VDD_SRT.png``, ``runs/t17_ir_VSS.png``.

Timings of the run
------------------

Start 17:32; the slice's views at about 19:25; the top's route stage ended 21:24; the
ECO 21:24 to about 22:34 (its detailed route about 55 minutes); finish and views by
22:43; the top's sign-off 22:43 to 23:20; flat timing and IR sum 23:20 to 23:24: 5 hours
52 minutes in all, with other runs beside it until 21:32.
