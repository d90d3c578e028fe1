r02: release 1.1, one make signoff from a fresh clone at commit c02b932
=======================================================================

Release 1.1 is the design as run t23 left it (``runs/t22_t23_clean_signoff.rst``), made by
one uninterrupted ``make signoff`` at one commit. Runs t15 to t23 had closed the top's
sign-off misses class by class (run table, ``runs/index.rst``). Run t23 had reached
SIGNOFF PASS at both levels in two starts over one build, with a flow change (commit
b915858, the route-stage ECO's hold step) between them; commit c02b932 changes only
documents after b915858. This run made run t23's layout again (section Against run t23).

Run
---

- Commit c02b932, cloned into a new folder, with ``build/`` a link to an empty folder
  under ``/var/cache``. No commit during the run changed a file of that clone.
- ``make signoff`` at the pinned thread counts (6 for the slice, 8 for the top, 12 for
  the top's sign-off), beside other work on the same 15-core machine.
- Start 2026-12-27 17:31:58 UTC, end 20:06:02 UTC (2 h 34 min), exit status 0, in one
  start.

Verdicts::

    SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off ran with ``--record``; "record" is not applicable there because it
wrote its 18 figures to ``runs/signoff.csv`` instead of comparing them. The file it wrote
is byte for byte the one committed from run t23, so no recorded figure moved.

Own checks
----------

All passed in the run:

- Flat timing of the whole block (``make flat-timing``): ``FLAT PASS`` in ``func``,
  ``slices_off`` and ``shift`` at SS and FF, and flat electrical at SS and FF; func SS
  setup +20.0 ps, FF hold +9.5 ps, slice clock offsets +8.4 to +19.6 ps at SS and +10.5
  to +19.2 ps at FF; both bad inputs fail as they must.
- IR sum: (1.651% top + 0.351% slice) x 1.25 = 2.503%, limit 3%; the bad input fails.
- ``make verify``: reset (RTL and final netlist, and its fault), isolation (final
  netlist and its fault), slice scan (chains, membership, two faults), threshold share
  (slice 23.6%, top 27.7%, at most 35%), slice utilization 56.4%, channels at most
  9.744 um; each with its bad input.
- ``make release``: four-state isolation of both final netlists (three items and the
  fault), the isolation structure of the routed top (and its fault), stand-alone SDC of
  every mode of both levels (and its fault), both levels' abstracts and Liberty views
  (and three faults), and the slice's Liberty against flat timing of the slice: 644
  port checks, 4.4 ps at most, 0 over 5 ps (and its fault).

After the run, on its build:

- ``make handoff`` (the run's own commit): exit 0; ``build/handoff/`` holds each
  level's GDS, netlist, SPEF, LEF abstract and three Liberty views, the five
  stand-alone SDC files and the UPF (20 files and the manifest).
- The top's Liberty against flat timing of the top (``make release-top-arcs``, added
  after this commit and run from a later checkout on this run's build): see below.
- The top's scan simulation from a later checkout, which drives the top's chains on
  their own ports (commit c1d1ef5; the form of this commit drove ports 64 to 67, out of
  range, and so checked little of the top's chains): ``PASS scan_top``, 4 chains of 732
  to 733 flops (2,929 in all), 797 shifts at 10 ns.

Figures
-------

The recorded figures (``runs/signoff.csv``) are those of run t23, unchanged: top setup
+15.2 ps at SS, +109.5 ps at TT, +154.3 ps at FF; hold +12.8, +7.2 and +2.0 ps; output
setup +25.3 ps at SS (``rst_n`` to ``quad_ready``); shift setup +5.48 ns; port skew
24.8 ps; clock-pin slew 31.9 ps; IR drop VDD 1.395%, VDD_SRT 1.651%, VSS 1.470%; power
219.0 mW; 19,772 cells and 2,779.75 um2 of cell area in the top; mutants 28 of 30 and
18 of 20. Slice: setup +101.3 ps at SS, hold +6.2 ps at FF, power 25.78 mW, 23,405
cells at synthesis.

Against run t23
---------------

Run t23's build (commits ddb3929 to b915858, restarted once in the top's ECO) was
compared file by file with this run's (``cmp``, and ``strmcmp`` for the GDS):

=====================================  ===========================================
File                                   Against run t23
=====================================  ===========================================
synthesis netlists, both levels        equal byte for byte
final netlists, both levels            equal byte for byte
final DEF, both levels                 equal byte for byte
final SPEF, both levels                equal but for the ``*DATE`` line
sign-off parasitics, both levels,      equal but for the ``*DATE`` line
SS, TT and FF
GDS, both levels                       geometry equal (``strmcmp``); the bytes
                                       differ in the structures' dates
slice database (``6_final.odb``)       equal byte for byte
top database (``6_final.odb``)         differs in 2.2 MB of bytes; equal up to
                                       ``5_3_fillcell.odb``, so the difference
                                       comes from the route stage's ECO (not
                                       traced; its DEF, netlist and parasitics
                                       are equal)
LEF abstracts, Liberty views (three    equal byte for byte
corners), both levels
scan chain files, both levels          equal byte for byte
``runs/signoff.csv``                   equal byte for byte
=====================================  ===========================================

No recorded figure moved. Run t23's two starts and this run's one start gave the same
layout.

The top's views against flat timing
-----------------------------------

``make release-top-arcs`` compares the top's Liberty views with flat timing of the top,
port by port, at SS and FF (run t24). On this run's build it fails, as on run t23's:
83 of 758 port checks over 5 ps at SS (395.3 ps at most, ``quad_ready:min``) and
106 of 758 at FF (255.2 ps at most, ``quad_ready:min``), the figures of run t24; the
view with ``cull_mask[0]`` 50 ps late fails as it must.
The causes are in run t24's record. The view writer of this release left the port
delays in place (``unset_input_delay`` without a clock removes nothing), so the early
clock-to-output of ``quad_ready`` is the path from ``rst_n``, and the setup and hold of
``rst_n`` are those of its path to ``quad_ready``. It measured the early arcs of the
other outputs without reading the parasitics again at each load, its late arcs fall
short on outputs with long port nets, and it wrote the arc from ``rst_n`` to
``quad_ready`` at a zero-slew edge. The view writer of run s06 (commit ee844a5, after
this release) removes all four causes. Views of the same layout then fail only on ten
``scan_in`` holds at SS, up to 6.2 ps optimistic, which come through the slice's view
(runs s06 and e01). The check stays failing for release 1.1's views, and the README
lists it as open.
