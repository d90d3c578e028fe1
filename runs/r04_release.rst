r04: release 1.2, one make signoff from a fresh clone at commit abad5ea
=======================================================================

Release 1.2 adds the tile sequence number to the resolve port's header beat (Interface
specification, section Tile sequence number) as a functional ECO on release 1.1's routed
top. Run r04 made it in one ``make signoff``: release 1.1's slice and top built again from
release 1.1's own sources (commit c02b932, read from the repository's history into
``build/r11``), then the ECO on that routed top, both sign-offs and the own checks. Run
e01 (``runs/e01_tile_sequence.rst``) was the working run of the ECO stage. Run r03, the
same command at commit 440efd2, was stopped while it routed release 1.1's top, and has
no record of its own.

The change
----------

The number is 8 bits wide and sits in bits 31:24 of the header beat (Specification,
section Tile sequence counter). It comes from ``oit_tile_sequence`` in the resolve
arbiter, 53 cells at synthesis. What the design review of the change found, and what
holds, is in the Design review, rows C10 to C15 and N7 to N11.

The model numbers every header, and the bench checks the number in every run. Its run
``sequence`` resolves 282 tiles through the wrap, with ``resolve_ready`` stalls of 1, 2
and 30 cycles, and asserts ``rst_n`` three ways at a held header and once in
mid-traffic. Coverage is 335 of 335 lines and 142 of 142 branches, and the mutant draws
catch 28 of 30 and 18 of 20 (run f02, ``runs/f02_tile_sequence.rst``).

The ECO stage (``flow/scripts/top_function_eco.tcl``, then
``top_function_eco_repair.tcl``) takes ``eco/tile_sequence.patch``, the cells and joins
that ``eco/make_patch.py`` derives from the top's synthesis of the new RTL, and first
checks the committed patch against that synthesis. The new cells go into free sites
beside the queue write with every other cell locked. The registers hang on the nearest
leaf buffer and join the nearest top scan chain, and only the touched nets are routed
again. The slices and every placed cell of the top stay where they are.

Run e01 ran the stage, its finish, the views and every check on a copy of run t23's
build, whose layout equals release 1.1's, and gave the same ECO'd top as this run
(section The ECO). Its top sign-off passed every check but ``levels``, which failed only
because the slice's sign-off report in that build was a copy made before the RTL change. Flat timing, flat
electrical, the IR sum, ``make verify`` and ``make release`` passed there but for the
top's Liberty comparison, as in this run.

Run
---

- Commit abad5ea, cloned into a new folder, with ``build/`` a link to an empty folder
  under ``/var/cache``. No commit during the run changed a file of that clone.
- ``make signoff`` at the pinned thread counts (6 for the slice, 8 for the top and the
  ECO, 12 for the top's sign-off), beside other work on the same 15-core machine.
- Start 2026-12-27 22:09:18 UTC, end 2026-12-28 02:15:47 UTC (4 h 6 min), in one start.
- Exit status 2 (make's), from one target only: ``release-top-arcs``, the top's Liberty
  against flat timing of the top, which fails at SS as ``signoff/pending`` and the
  README list (below). Every other target of the command passed.

Verdicts::

    SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oit_top: 31 passed; not applicable: antenna, rebuilt, record

The top's sign-off ran with ``--record`` and wrote its figures to ``runs/signoff.csv``,
which this commit takes over from the run. Against release 1.1's file, only the figures
that the change moves differ: cells 16,490 to 16,659 at synthesis, cell area 2,779.75 to
2,787.03 um2, wire length 372,015 to 372,287 um, timed endpoints 21,635 to 21,683,
power 218.987 to 219.001 mW, setup +15.16 to +15.35 ps and hold +2.04 to +1.95 ps.

Timeline
--------

=========================================================  ==========  ==========
Step                                                       End (UTC)   Time
=========================================================  ==========  ==========
release 1.1's sources into ``build/r11``                   22:09:20    0 min
release 1.1's slice, synthesis to views                    23:16:19    67 min
slice sign-off (SIGNOFF PASS, 29)                          23:22:41    6 min
release 1.1's top, synthesis to finish                     00:58:41    102 min
synthesis of the new RTL and the ECO's start               00:59:56    1 min
functional ECO (placement, clock, scan, routing)           01:32:37    33 min
ECO timing and repair session                              01:33:21    1 min
finish (fill, report, GDS)                                 01:36:49    3 min
top views, three corners and the slew limits               01:44:45    8 min
top sign-off (SIGNOFF PASS, 31), beside verify, release    02:11:47    27 min
flat timing, flat electrical, IR sum                       02:15:47    4 min
=========================================================  ==========  ==========

The ECO from its start to its views took 45 min, against 102 min for release 1.1's top
from synthesis to its finish in the same run.

Release 1.1 built again
-----------------------

The layout under ``build/r11`` was compared with run r02's (``cmp``, and ``strmcmp``
for the GDS):

=====================================  ===========================================
File                                   Against run r02
=====================================  ===========================================
slice: synthesis and final netlist,    equal byte for byte
DEF, database, LEF abstract, Liberty
(three corners), scan chain file
slice GDS                              geometry equal (``strmcmp``); the bytes
                                       differ in the structures' dates
slice SPEF                             equal but for the ``*DATE`` line
top: synthesis and final netlist,      equal byte for byte
DEF, ``5_3_fillcell.odb``, scan chain
file
top ``6_final.odb``                    differs in bytes, as run r02's did from run
                                       t23's
top SPEF                               equal but for the ``*DATE`` line
top GDS                                geometry equal (``strmcmp``)
=====================================  ===========================================

The slices of release 1.2 are release 1.1's: their LEF abstract and Liberty views are
run r02's byte for byte, and their GDS is run r02's in geometry, with other structure
dates (listed open in the README). The GDS writer stamps each structure with the date it
was written, so a GDS built again from the same sources differs from the earlier one in
those bytes alone. Run r03 had found the same for the slice before it was stopped, and
run r02 for both levels against run t23.

The ECO
-------

The ECO stage's log, ``5_5_function_eco.log``::

    [INFO FLW-0970] ECO start, corner slow: setup 15.6 ps, hold 12.8 ps
    [INFO FLW-0973] functional ECO: 53 cells of u_resolve_arbiter/u_tile_sequence, 8 nets split, 4 joins
    [INFO FLW-0980] functional ECO: 1091 fill cells taken out of 35.0 x 30.5 um
    [INFO FLW-0975] functional ECO: 53 cells placed, at most 2.2 um from their start
    [INFO FLW-0977] functional ECO: 8 registers joined scan chain 34 ahead of u_resolve_arbiter/south_beat_q\[67\]$_DFF_P_
    [INFO FLW-0978] functional ECO: 66 nets to route again
    [INFO FLW-0979] functional ECO: detailed routing ended with 0 violations
    [INFO FLW-0983] functional ECO: all 29163 start cells but the fill in place and unchanged

The joins (``reset_n`` 38.8 um, ``resolve_push_data[124]`` 35.4 um, the scan enable
6.3 um from the new cells), the leaf buffer (``clkbuf_4_15__f_clk_strip_spine3``, 3.6 to
6.3 um from the registers) and the 8 registers' place on chain 34 are those of run e01.
The detailed router took four passes (269, 97, 83, then 0 violations). The stage's own
view of the start layout read hold -5.9 ps at FF (its log line ``ECO start, corner
fast``), under the flow's constraints, in which every input may arrive 20 ps early;
sign-off read +2.0 ps on the same layout in run r02. The repair session, which times
the inputs at the clock tree's mean arrival as the route stage's ECO does, read setup
+30.5 ps at SS and hold +1.9 ps at FF, the sign-off's hold, and made 0 threshold swaps
on the new cells. The -5.9 ps path itself was not traced.

The sign-off's frozen check against release 1.1's routed top (ports, pins, pin order,
outline and placement kept) passed: 53 cells added, 0 removed, 0 resized, 0 moved, 85
nets rerouted (the 66 that the stage routed again, and nets whose wires the router
changed beside them).

The ECO'd top of this run equals run e01's: its synthesis and final netlist, DEF, LEF
abstract, three Liberty views and scan chain file equal byte for byte, its SPEF but for
the date, its GDS in geometry. The picture of run e01 (``runs/e01_oit_top_eco.png``)
therefore shows this layout.

Scan chains: 732, 732, 740 and 733 flops (from 732, 732, 732 and 733), and the top's
scan simulation on the ECO'd netlist passed::

    PASS scan_top: ... scan checked: 4 chains of 732 to 740 flops (2937 in all), 804 shifts at 10 ns

Timing against release 1.1
--------------------------

Sign-off's worst paths of the top, release 1.1 (run r02) against release 1.2 (this
run), in ps; the same in ``func`` and ``slices_off``:

==============================  ===========================  ===========================  =================================
Check                           r02                          r04                          Worst path (the same in both)
==============================  ===========================  ===========================  =================================
setup SS                        +15.2                        +15.4                        ``scan_in[16]`` into slice 4
setup TT                        +109.5                       +109.6                       ``cull_ready`` to the cull queue
setup FF                        +154.3                       +153.8                       ``cull_ready`` to the cull queue
output setup SS / TT / FF       +25.3 / +63.2 / +84.2        +25.3 / +63.2 / +84.2        ``rst_n`` to ``quad_ready``
hold SS / TT / FF (every mode)  +12.8 / +7.2 / +2.0          +12.6 / +7.1 / +1.9          a scan hop in the resolve arbiter
setup SS / TT / FF (shift)      +5481.8 / +5600.2 / +5673.0  +5482.0 / +5600.3 / +5672.4  ``scan_in[16]`` into slice 4
port skew                       24.8                         24.6
clock-pin slew (TT)             31.9                         31.9
==============================  ===========================  ===========================  =================================

Flat timing across the levels (``make flat-timing``), release 1.1 (run r02) against
this run:

==================================  ================  ================
Figure                              r02               r04
==================================  ================  ================
func SS setup                       +20.0             +20.6
func / slices_off FF hold           +9.5              +9.5
shift FF hold                       +2.0              +1.9
slice clock offsets, SS             +8.4 to +19.6     +8.6 to +19.8
slice clock offsets, FF             +10.5 to +19.2    +10.7 to +19.4
flat electrical, SS and FF          0 violations      0 violations
==================================  ================  ================

The offsets move by several ps between runs that differ only in the top's route. Slice
4, which came +26.7 ps from the top's registers at FF in run t22 (3.3 ps inside the
30 ps limit), came +18.0 ps in runs t23 and r02 and +18.1 ps in this run.

Other figures of the top: IR drop VDD_SRT 1.651% (unchanged), power 219.0 mW, 19,825
cells and 2,787.03 um2 of cell area; coverage 335 of 335 lines and 142 of 142 branches,
mutants 28 of 30 and 18 of 20. Slice: setup +101.3 ps at SS, hold +6.2 ps at FF, 25.78
mW, 23,405 cells at synthesis, as in run r02.

Own checks
----------

All passed in the run but the top's Liberty comparison:

- Flat timing: ``FLAT PASS`` in ``func``, ``slices_off`` and ``shift`` at SS and FF,
  flat electrical at SS and FF; both bad inputs fail as they must.
- IR sum: (1.651% top + 0.351% slice) x 1.25 = 2.503%, limit 3%; the bad input fails.
- The sign-off's bump list against the bumps that release 1.1's floorplan placed
  (``scripts/power_sources.py --check``). The top's sign-off target runs it before the
  sign-off itself, so it passed here.
- ``make verify``: reset (RTL and the ECO'd netlist, and its fault), isolation (the
  ECO'd netlist and its fault), slice scan (chains, membership, two faults), the top's
  scan simulation on the ECO'd netlist and chain file (and its swapped-pair fault),
  threshold share (slice 23.6%, top 27.7%), slice utilization 56.4%, channels at most
  9.744 um.
- ``make release``: four-state isolation of both final netlists (three items and the
  fault), the isolation structure of the routed top (and its fault), stand-alone SDC of
  every mode of both levels (and its fault), both levels' abstracts and Liberty views
  (and three faults), the slice's Liberty against flat timing of the slice (644 port
  checks, 4.4 ps at most, 0 over 5 ps).
- The top's Liberty against flat timing of the top (``make release-top-arcs``) fails at
  SS and passes at FF, as in run e01::

      TOP ARCS slow: 758 port checks compared, largest difference 6.2 ps at scan_in[18]:min, 10 over 5.0 ps, 0 in one session only, 41 ports untimed in both
      TOP ARCS fast: 758 port checks compared, largest difference 2.2 ps at scan_in[18]:min, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both

  The ten are ``scan_in`` holds read through the slice's view at the top's edge, which
  the slice's own comparison does not check (run s06). The slice's views are release
  1.1's by the requirement of this release, so the item stays open.

The floorplan targets and the view writer's bench are landing checks (``make ci``), not
part of ``make signoff``, so this run did not run them.

After the run, on its build, ``make handoff`` (the run's own commit) ended with exit
status 0; every flow stage was up to date by its hashes, and only the stand-alone SDC
files were written and checked again (``SDC PASS`` in every mode of both levels).
``build/handoff/`` holds each level's GDS, netlist, SPEF, LEF abstract and three
Liberty views, the five stand-alone SDC files and the UPF (20 files and the manifest).

Not run
-------

- The netlist scan simulation with the slices' chains and the shift in reset
  (``make verify-scan-top-slices``) came after commit abad5ea and was not part of this
  run; run f03 ran it on run e01's ECO'd top, whose netlist this run's equals.
- The top bench's later runs (the clamp at the acceptance of a culled quad, run f03)
  came after commit abad5ea; the bench of this run is that of run f02.
