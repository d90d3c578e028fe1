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
was not applicable because the clone's folder had no sibling lock folder; the lock was
then compared from the clone for both levels (``--only lock``, its own ``--out``): 2 of 2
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
