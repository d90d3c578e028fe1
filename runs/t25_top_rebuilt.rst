t25: the top built again with the dispatcher mend and scan_en timed in shift
============================================================================

Two faults changed the design after release 1.2. One tile offered back to back was
dispatched at one quad every 3.5 cycles instead of every two, and no sign-off mode timed
``scan_en``. The first is an RTL change in the top and the second a change of the
sign-off constraints and views of both levels, so the top was built again from its
sources as a new layout, on release 1.1's slice, whose sources have not changed. Run t25
is that build and its sign-off at both levels. A third item, the side of ``rst_n``, is
listed as missed rather than changed (section The reset pin).

The RTL, constraints and flow scripts of the build are those of commit a4d5a61; the
checks ran at commits e7714ee and 02bc8ba, which change only the bench, the documents and
the recorded figures. It is no release: it ran in several starts on one build folder
(section Timeline), not as one ``make signoff`` from a fresh clone.

The dispatcher
--------------

``oit_dispatcher`` refuses a packet for a slice that was sent one exactly one or three
cycles before, and a packet refused because its slice's last packet was sent exactly
three cycles before waits for the fifth cycle after that packet (Design review, row C1).
It marked the head as held at a gap of three (``held_three_q``) whenever the slice had a
packet three cycles back, even when a later packet had gone to the same slice. With one
tile offered in every cycle, the third quad was refused at edge 4 for the gap of one,
also marked as held against the first quad, refused again at edge 5 by the gap-four
term, and so on: dispatch at edges 1, 3, 8, 10, 15, 17, ..., gaps of 2 and 5 in turn.
``held_three_q`` is now set only when neither ``dispatch_valid_q`` nor ``sent_two_q`` is
set for that slice, that is, when the slice's last packet went exactly three cycles
before.

The bench's run ``two_tile`` now also offers 300 quads of one tile back to back, once at
one address and once at random addresses, and checks from the ports that successive
cull masks are exactly two edges apart. On the dispatcher before the mend it fails::

    ERROR cycle 4953: every quad at address (1,4): gap of 5 cycles between cull masks 2 and 3 (edges 3910 and 3915), expected 2; first gaps 2 5 2 5 2 5 2 5; 3.49 cycles per quad over 300 masks, expected 2.0

and after it passes with 2.00 cycles per quad in both passes, at SLOTS 5 and 3. The old
line is kept as a sign-off fault (``tests/cases/dispatch_hold_after_later_packet.patch``),
which the top's sign-off saw fail run ``two_tile`` with the line above. The check sits in
run ``two_tile`` rather than a run of its own, since the locked limits allow twelve runs
and a thirteenth made the sign-off's ``design`` check fail. The two-tile lock cases of
Design review row C1 still run at one quad per cycle on every slice pair (100 quads per
100 cycles in the sign-off's bench). Coverage and both mutant draws pass as before, with
the same survivors (4, 17, 99 and 100).

``scan_en``
-----------

Every sign-off mode held ``scan_en`` by case analysis (0 in ``func`` and ``slices_off``,
1 in ``shift``), and the views were written with it at 0. No sign-off timing therefore
had a path from ``scan_en``, and the views had no check on it and no arc from it to
``scan_out``. Now ``shift`` leaves it free at both levels, so that it is timed as data at
the 10 ns period with the 40% port budget (4 ns in, 4 ns out), for setup and hold, to
every scan flop's SE pin, the slices' ``scan_en`` pins and the AND gates in front of
``scan_out``. The views of both levels are written with it free, so that they carry its
checks and its arcs to ``scan_out``, and the stand-alone SDC of ``shift`` leaves it free
too. The flow's own constraint file keeps its 11-cycle multicycle path from ``scan_en``
and to ``scan_out``; only its comment, which said that sign-off passed ``scan_out`` at
889 ps in ``func``, was corrected. The sign-off's count of exceptions fell from 3 to 2 at
the top and from 2 to 1 at the slice; the only change of the sign-off constraints is the
case analysis that ``shift`` no longer sets.

The paths from ``scan_en`` in ``shift`` (flat timing of the whole block, both netlists
with the sign-off's parasitics, run by ``scripts/flat_timing.tcl`` with a query of
``find_timing_paths -from scan_en`` added; the query is not in the tree):

=============================  ==============  ==============  ===============================================
Path                           setup SS / FF   hold SS / FF    Worst endpoint
=============================  ==============  ==============  ===============================================
``scan_en`` to a flop's SE     +4623 / +5129   +79.3 / +57.5   setup ``u_dispatcher/dispatch_packet[74]``,
                                                               hold ``u_resolve_arbiter/south_beat_q[12]``
``scan_en`` to ``scan_out``    +1357 / +1599   +124.9 / +62.5  setup ``scan_out[30]``, hold ``scan_out[6]``
=============================  ==============  ==============  ===============================================

The figures are slacks in ps. The top's sign-off gives the same setups (``setup/shift/SS``
+4.6235 ns to ``u_dispatcher/dispatch_packet[74]``, ``output_setup/shift/SS`` +1.3569 ns
from ``scan_en`` to ``scan_out[30]``). Its worst shift holds are scan hops, not
``scan_en``; its own figures for ``scan_en`` (the timing tables of its ``shift`` runs)
are holds of +79.5 ps at SS and +52.0 ps at FF to ``u_resolve_arbiter/south_beat_q[12]``'s
SE pin, where the query above gives +57.5 ps at FF, and +124.9 and +62.5 ps to
``scan_out``, as the query. The slice's sign-off gives ``setup/shift/SS`` +6.484 ns from ``scan_en`` to
``u_reader/current_pixels[13]``.

The reset pin
-------------

The requirements bring power control and reset in on the north edge. The top's pin
script places ``rst_n`` in the west band with the quad port, since the fix of Design
review row C4 gates ``quad_ready`` with the ``rst_n`` pin through one AND gate, and that
path is timed against both port budgets at once (356 ps in, 356 ps out, 27 ps of
uncertainty, so 150 ps for the path across the block). In this run ``rst_n`` sits at
(0.0, 124.4) um and ``quad_ready`` at (0.0, 85.5) um, 39 um apart, and the path has
+17.0 ps of setup slack at SS, the top's smallest output slack (``output_setup/func/SS``).
The nearest point of the north edge (the die's north-west corner, y = 250.56 um) is
165 um from ``quad_ready``. The pin was not moved, and no run tried it; the miss is listed
in the README's targets table and in the Integration notes, whose two tables now both
give the west edge.

Timeline
--------

All on 8 threads a run, on a 15-core machine whose cores ran at 2.0 GHz.

======================  ===============  ===============================================
Step                    Time (UTC)       Result
======================  ===============  ===============================================
release 1.1's slice     12-28 19:31 to   ``make r11-slice`` from commit c02b932 into
                        21:24 (113 min)  ``build/r11``
slice views             21:24 to 21:56   three corners, one session each, ``scan_en`` free
slice sign-off          22:06 to 22:37   first ``SIGNOFF FAIL`` on ``record`` alone (the
                                         recorded figures were the old constraints'),
                                         then with ``--record`` and again by ``make
                                         signoff-slice``: ``SIGNOFF PASS oit_slice: 29
                                         passed``
top, synthesis to GDS   21:24 to 00:09   ``make top``, 165 min (below)
                        (165 min)
top sign-off, views,    12-29 04:48 to   the next session, on the same build folder with
verify, release         06:07            a new checkout at e7714ee: every stage hash equal
                                         to its stamp, so no flow stage ran again
flat timing, IR sum     05:48 to 05:57   ``FLAT PASS`` in all 8 runs, 2.503%
slice pins' edges       05:57 to 06:20   ``make slice-pin-edges`` wrote the new file,
                                         then ``make flat-edges release-slice-arcs``
======================  ===============  ===============================================

The top's stages:

==============  ===========  ===============================================================
Stage           Minutes      Result
==============  ===========  ===============================================================
synthesis       1            16,674 cells
floorplan       3            179 pins on the west edge, rst_n at (0.0, 124.4) um
placement       8            setup -8.1 ps in the flow's constraints
clock tree      8            setup +0.1 ps, hold +10.9 ps after the tree's repair
global route    8            overflow 0 on every layer, setup +0.6 ps, hold +9.2 ps, 0 slew
                             violations after the flow's slew round
detailed route  74           0 violations, 27.9 GB peak
ECO             59           23 slice feed buffers on the faster threshold; flat timing
                             before and after: SS setup +14.3 ps, FF hold +9.5 ps, no path
                             under the stage's margins, so no cell swapped or grown
finish          4            GDS merged, no orphan cells
==============  ===========  ===============================================================

Verdicts
--------

- ``SIGNOFF PASS oit_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``.
- ``SIGNOFF PASS oit_top: 30 passed; not applicable: frozen, antenna, rebuilt, record``,
  with ``--record``, which wrote the top's rows of ``runs/signoff.csv``.

Figures from the two reports:

==========================================  ===================  ===================
Figure                                      release 1.2 (r04)    t25
==========================================  ===================  ===================
top setup, ``func`` SS                      +15.4 ps             +14.3 ps
top hold, FF / TT / SS                      +1.9 / +7.1 / +12.6  +3.6 / +6.6 / +8.6
``rst_n`` to ``quad_ready``, SS             not recorded         +17.0 ps
top shift setup, SS                         +5.48 ns             +1.357 ns
                                                                 (``scan_en`` to
                                                                 ``scan_out[30]``)
top port skew / clock-pin slew              24.6 ps / 31.9 ps    25.3 ps / 34.5 ps
top IR drop VDD / VSS / VDD_SRT             1.40 / 1.47 / 1.65%  1.33 / 1.47 / 1.65%
top cells / cell area                       19,825 / 2,787.0     19,981 / 2,806.8 um2
top wire length                             372,287 um           381,648 um
top power, TT, run ``workload``             219.0 mW             219.3 mW
top timed endpoints                         21,683               24,628
slice setup SS / hold FF                    +101.3 / +6.2 ps     +101.3 / +6.2 ps
slice shift setup, SS                       +3.82 ns (output)    +3.82 ns (output),
                                                                 +6.484 ns (scan_en)
==========================================  ===================  ===================

The top's worst setup runs from ``u_tile_table/open_entries[0]`` to
``u_input_stage/head_match_y_q[6]``; its worst hold at FF is a scan hop in the resolve
arbiter (``south_beat_q[29]`` to ``north_beat_q[79]``, through one LVT BUFx3), as in
release 1.2. The launch flop is on the south clock strip and the capture flop on spine
strip 3, whose clock arrives 49 ps later at FF (0.3163 ns against 0.2671 ns in the
sign-off's shift hold report at FF). DRC ran 258 rules clean, LVS passed, the layout has
0 routing violations, and equivalence proved every output and register of both levels
equal to its synthesised netlist.

Own checks
----------

All ran on this build after the sign-offs:

- ``make verify``: every check passed, each bad input failing as it must; among them the
  top's scan simulation (4 chains of 734 to 735 flops, 799 shifts at 10 ns), the slice's
  (4 chains of 907 to 908 flops), the isolation simulations on the netlists, and the
  power sources against the floorplan's bumps.
- ``make release``: isolation, stand-alone SDC and views. ``make release-views`` checked
  both abstracts and all 18 views against the layouts, with every view read alone by
  OpenSTA without an error or warning. Every bad input failed.
- ``make release-slice-arcs`` at the new edges file, in both forms: largest differences
  4.2 ps (BUFx4), 0.9 ps (the top's edges) and 0.1 ps (280 ps) at SS, 3.3, 0.4 and 0.1 ps
  at FF, 0 of 644 port checks over 5 ps. The same figures came with the old edges file
  before it was written again.
- ``make release-top-arcs``: 904 port checks (758 in release 1.2; the new ones are the
  ``scan_en`` checks and its 36 arcs to ``scan_out`` at both clock edges), largest
  difference 4.0 ps at SS (``scan_out[12]`` early) and 1.9 ps at FF at an ideal clock
  edge, 3.9 and 1.7 ps at a 40 ps edge, 0 over 5 ps, in the single view and in the early
  and late pair. Four ports are untimed in both sessions, the listed constant outputs
  ``resolve_data[125:123]`` and the unread input ``quad_data[174]``. The ``scan_en``
  checks differ by 0.7 ps at most, ``rst_n`` to ``quad_ready`` by 0.5 ps.
- ``make flat-timing``: ``FLAT PASS`` in ``func``, ``slices_off`` and ``shift`` at SS and
  FF and in the two electrical runs (0 slew and 0 capacitance violations); ``func`` SS
  setup +14.3 ps, FF hold +9.5 ps; ``shift`` SS setup +1356.9 ps, FF hold +3.6 ps; slice
  clock offsets from the top's registers -11.3 to +8.4 ps at SS and -10.6 to +15.3 ps at
  FF. Both bad inputs failed.
- ``make slice-pin-edges`` wrote ``views/oit_slice_top_edges.txt`` again from this
  layout: 320 pin edges, up to 112 ps away from release 1.2's, at most 218.6 ps at SS and
  202.0 ps at FF. ``make flat-edges`` then passed (``EDGES PASS``) and failed on its bad
  input.
- ``make ir-sum``: (1.651% top + 0.351% slice) x 1.25 = 2.503%, under 3.0%; its bad input
  failed.
- Yosys 0.69 read each of the 18 views with ``read_liberty -lib`` without an error or
  warning.

The whole command on this build
-------------------------------

Last, ``make signoff`` ran once on the same build, 06:33 to 07:38 UTC on 2026-12-29
(65 min), from a checkout at commit 02bc8ba. No flow stage ran again, since every
stage's inputs were current. The sign-offs and own checks all ran, with these results:

- ``SIGNOFF PASS oit_slice: 29 passed`` and ``SIGNOFF PASS oit_top: 30 passed``.
- Flat timing (``FLAT PASS`` in all 8 runs), the slice pins' edges (``EDGES PASS``, 320
  pin edges) and the IR sum (2.503%), each with its bad input failing.
- Every verify check and every release check, each bad input failing as it must. This
  covers the slice's and the top's Liberty comparisons above and the 18 views read alone.
- Exit status 0.

It is not a release, since the build was not empty.

Then ``make handoff`` ran on the same build, 14:41 to 14:48 UTC on 2026-12-29 (7 min,
from a checkout at 02bc8ba; it wrote the stand-alone SDC again and checked it, ``SDC
PASS`` for all five with its bad input failing). It gave 32 files and the manifest: the
GDS, netlist, SPEF and LEF of each level, the single, early and late Liberty of each
level and corner, the five stand-alone SDC files and the UPF. The shift-mode SDC of both
levels sets no case analysis on ``scan_en``; the func and slices_off files hold it at 0.

The views' clock tree path
--------------------------

The Figures table of the Integration notes lists the clock tree path of its views as
``write_timing_model`` wrote it: ``min_clock_tree_path`` and ``max_clock_tree_path`` of
237/255 and 473/518 ps at SS (rise/fall), 183/193 and 214/229 ps at TT, 154/160 and
186/198 ps at FF. The spread at SS is twice that at FF, so a session set up as the
view stage's (``flow/scripts/top_abstract.tcl`` up to ``write_timing_model``, run by
hand through the flow's ``run`` target on this build, with a query of every register
clock pin's arrival added; the query is not in the tree) was run at FF and SS. It wrote
the same clock tree paths again and gave these arrivals after ``clk``:

======  ==========================  ==========================
Corner  Top registers, rise         Slice clock pins, rise
======  ==========================  ==========================
SS      396.9 to 496.4 ps           225.0 to 280.1 ps
FF      244.9 to 319.6 ps           146.4 to 195.5 ps
======  ==========================  ==========================

At FF the view's 154 to 198 ps lie within the slice clock pins' range and below every
top register's (186.2 ps rise is within 1 ps of ``u_slice_7/clk``'s late arrival). At SS the
smallest is near the slices' clock pins, and the largest, 472.8 ps rise, is the late
arrival of many registers of the cull and resolve queues, not the largest of all. How
``write_timing_model`` picks these pins was not found, since its source is not on this
machine. The flow does not rewrite these attributes; the Integration notes point to the
mean clock arrival instead, and the README lists the item as open.

Not done
--------

- No release was made: ``make signoff`` from a fresh clone at one commit, at the pinned
  thread counts, did not run in this run.
- ``rst_n`` was not moved to the north edge, and no layout with it there was tried.
- The ``scan_en`` query above is not a check of the tree; the sign-off times the same
  paths.
- Neither ``make signoff-1.1`` nor ``make signoff-1.2`` ran.
