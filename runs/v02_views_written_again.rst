v02: release 1.3's views on release 1.2's layout
=================================================

Run v02 writes both levels' Liberty views again with the view writer of release 1.3 and
runs every check that reads them, on a copy of run r04's build (release 1.2). No layout
stage ran, so the layout is run r04's. The scripts are those of commit d8d326e. The
writer (``flow/scripts/view_arcs.tcl`` and ``view_arcs.py``) is unchanged since commit
9ce014b. Release 1.3 itself is one ``make signoff`` from a fresh clone, which this run
is not. It is a check of the flow on which that release will be made.

The views
---------

Each check and clock-to-output is measured at six clock edges at ``clk`` (5, 20, 40, 80,
160 and 280 ps) as well as at the six data edges or seven loads as before, and written as
a table over both (run v01 gives the cause). Each corner has three files from the same
measurements:

- ``NAME_CORNER.lib`` is the single view that the sign-off's macro table reads, with the
  early clock-to-output as a second arc under ``when : "clk"``.
- ``NAME_CORNER_early.lib`` and ``NAME_CORNER_late.lib`` are the early and late views for
  ``read_liberty -min`` and ``-max``, with one arc per pin pair and no condition.

================  ==============================  ==============================
                  slice                           top
================  ==============================  ==============================
input checks      640 tables, 6 x 6               868 tables, 6 x 6
outputs           162, late and early, 6 x 7      161, late and early, 6 x 7
input to output   none                            ``rst_n`` to ``quad_ready``
writing           15 min, three corners side by   9 min a corner, one after
                  side at 8 threads               another at 8 threads
================  ==============================  ==============================

The slice's views come from release 1.1's routed slice (its ``6_final.odb`` and
``6_final.spef``) into ``build/oit_slice/results/asap7/oit_slice/views``, with release
1.1's abstract copied beside them unchanged (``cmp``). The top's views come from release
1.2's routed top, read with the new slice views. A first attempt ran the top's three
corners side by side, and the fast and typical runs stopped. Each start of the top's ORFS
rewrites the top's copy of the slice abstract (``flow/oit_top/config.mk``), and three at
once removed each other's copy. The corners now run one after another.

The slice's comparison
----------------------

``make release-slice-arcs``, every port check against flat timing of the slice with the
sign-off's derates, at three sets of edges (run v01), in both forms:

=========================================  =============  =============
Edges (largest difference, over 5 ps)      SS             FF
=========================================  =============  =============
BUFx4 on every input, ideal clock          4.2 ps, 0      3.3 ps, 0
the top's edge at each pin                 0.9 ps, 0      0.4 ps, 0
280 ps on every input, the top's clock     0.1 ps, 0      0.0 ps, 0
=========================================  =============  =============

The early and late views gave the same largest differences as the single view in every
row. Both bad inputs failed as they must. The SS view with ``cull_mask[0]`` 50 ps late
topped the list, and release 1.1's SS view, at the top's edges, failed
(``ARCS FAIL view slow``). Release 1.2's views failed on 644 of 644 checks at SS at the
top's edges (run v01).

The top's comparison
--------------------

``make release-top-arcs``, against flat timing of the top with every slice on its own
netlist and parasitics, at an ideal clock edge and at a 40 ps one, in both forms:

::

    TOP ARCS slow: 758 port checks compared, largest difference 4.5 ps at scan_in[6]:max, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS slow at a 40 ps clock edge: 758 port checks compared, largest difference 4.3 ps at scan_in[6]:max, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS fast: 758 port checks compared, largest difference 2.5 ps at scan_in[6]:max, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS fast at a 40 ps clock edge: 758 port checks compared, largest difference 2.2 ps at scan_in[6]:max, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both

Each line is the same in both forms. The bad input (the SS view with ``cull_mask[0]``
50 ps late) failed as it must. Release 1.2's views had failed at SS with 10 of 758 checks
over 5 ps, up to 6.2 ps optimistic on the ``scan_in`` holds (runs s06, e01 and r04).

The ``scan_in`` ports still differ most, now the other way: the top's view reads their
setup up to 4.5 ps optimistic and their hold up to 4.1 ps pessimistic (``scan_in[6]``:
setup slack 1061.5 ps flat, 1066.1 ps in the view; hold slack -292.4 ps and -296.6 ps).
The slice's view matches flat timing of the slice at those edges to 0.9 ps, so the 4 ps
lies between the top's session on the slice's view and flat timing of the top. It is the
part that run v01 found but did not trace, with its sign reversed now that the slice's
view no longer cancels it. The two paths of ``scan_in[6]`` (setup, SS, into
``u_slice_1/scan_in[2]``) show where it comes from. They agree to 0.1 ps up to the slice's
pin and differ in the clock path at the last feed buffer, ``u_slice_1_clock_feed_buffer_1``
(BUFx4):

==============================  =======================  =======================
                                top on the slice's view  flat timing of the top
==============================  =======================  =======================
feed buffer delay               31.2 ps                  27.3 ps
wire to the next cell           2.5 ps (to the pin)      13.2 ps (to
                                                         ``clkbuf_0_clk``)
edge at that cell               37.9 ps at the pin       56.9 ps at
                                                         ``clkbuf_0_clk``
==============================  =======================  =======================

The view gives its clock pin the capacitance of the whole port net as one lumped load
(10.7 fF), so the top's delay calculator sees the buffer drive it with no wire resistance
in between, 3.9 ps slower than flat timing finds with the slice's wire as an RC network.
The slice's share of that wire is measured inside the view from the pin, at the pin's
edge. The clock therefore reaches the slice's registers about 4 ps later in the top's
session than in flat timing, which makes the view's setups optimistic and its holds
pessimistic by that much. It is the usual limit of a lumped pin load, and it stays inside
the 5 ps.

The top's sign-off on the new slice views
-----------------------------------------

``make signoff-top-only`` (``-j 6``) gave ``SIGNOFF PASS oit_top: 31 passed; not
applicable: antenna, rebuilt, record``, the verdict of run r04. Of the figures that it
records in ``runs/signoff.csv``, one moves against run r04:

=======================  ============  ============
Figure                   r04           v02
=======================  ============  ============
``setup_slack_ns``       0.015353      0.021943
=======================  ============  ============

Among the report's items, only the setups whose worst path ends at a slice pin move:
``setup/func/SS`` and ``setup/slices_off/SS`` from +15.4 to +21.9 ps, and the shift
mode's setups from +5482.0 to +5488.5 ps (SS), +5600.3 to +5604.1 ps (TT) and +5672.4 to
+5674.7 ps (FF). Each worst path is ``scan_in[16]`` into ``u_slice_4/scan_in[0]``, as
before. Every hold, every other setup, the electrical checks and the power are equal.
The power figures differ in the ninth digit.

The worst paths through a slice pin (``make slice-pin-paths``: OpenSTA on the top's
netlist and the sign-off's parasitics with the slice's views, constrained as flat timing
is, so its slacks differ a little from the sign-off's own):

===========  ======  =====  ===============  ===============  ====================================================
Mode         Corner  Check  release 1.1's    release 1.3's    Worst path, release 1.3's views
                            views (ps)       views (ps)
===========  ======  =====  ===============  ===============  ====================================================
func         SS      setup  +14.9            +21.5            ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
func         SS      hold   +82.5            +87.6            ``scan_in[8]`` to ``u_slice_2/scan_in[0]``
func         TT      setup  +134.1           +137.9           ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
func         TT      hold   +56.7            +52.6            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
func         FF      setup  +206.1           +208.4           ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
func         FF      hold   +25.7            +23.2            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
slices_off   SS      setup  +14.9            +21.5            ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
slices_off   SS      hold   +97.0            +87.6            ``scan_in[8]`` to ``u_slice_2/scan_in[0]``
slices_off   TT      setup  +134.1           +137.9           ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
slices_off   TT      hold   +56.7            +52.6            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
slices_off   FF      setup  +206.1           +208.4           ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
slices_off   FF      hold   +25.7            +23.2            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
shift        SS      setup  +5475.5          +5468.3          ``u_slice_7/scan_out[3]`` to ``scan_out[31]``
shift        SS      hold   +82.5            +87.6            ``scan_in[8]`` to ``u_slice_2/scan_in[0]``
shift        TT      setup  +5600.7          +5601.1          ``u_slice_7/scan_out[3]`` to ``scan_out[31]``
shift        TT      hold   +56.7            +52.6            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
shift        FF      setup  +5672.7          +5675.0          ``scan_in[16]`` to ``u_slice_4/scan_in[0]``
shift        FF      hold   +25.7            +23.2            ``out_packet[49]`` to ``u_slice_0/quad_data[49]``
===========  ======  =====  ===============  ===============  ====================================================

``out_packet[49]`` is the register ``u_spine_stage/out_packet[49]``. With release 1.1's
views the worst hold at SS in ``func`` and ``shift`` was ``u_slice_7/resolve_data[82]``
into ``u_resolve_arbiter/south_beat_q[82]``, and the worst setup at TT in ``shift`` was
``scan_in[16]`` into ``u_slice_4/scan_in[0]``. Every other worst path is the same with
both sets of views. The inputs' setups gain what the old
views took from them at the top's clock edge (run v01), and the holds into the slices
lose 2 to 4 ps at TT and FF.

Other checks
------------

- ``make flat-timing`` and ``make ir-sum`` gave run r04's figures, since the layout and
  parasitics are the same: ``FLAT PASS`` in every mode at SS and FF, ``func`` SS setup
  +20.6 ps, FF hold +9.5 ps.
- ``make flat-edges``: ``EDGES PASS: views/oit_slice_top_edges.txt equals what 8 logs
  give (320 pin edges)``, and it failed on its bad input.
- ``make release-sdc``: every mode of both levels equal to its original. A first attempt
  failed on 65 figures of the top's ``func`` mode. It read the slice's views while they
  were being written again, which was then the raw ``write_timing_model`` output.
- ``make release-views``: both abstracts and all 18 views against the layouts, and each
  view read alone by OpenSTA with no error or warning (``READ PASS``), with its four bad
  inputs failing.
- ``make handoff``: 32 files and the manifest, among them the single, early and late view
  of each level and corner.
- Yosys 0.69 read every one of the 18 views with ``read_liberty -lib`` without an error.
  OpenROAD read the slice's three single views in the top's view sessions without a
  warning.

The whole command on this build
-------------------------------

Last, ``make signoff`` ran once on the same build, 05:29 to 06:10 UTC (41 min). No flow
stage ran again, since every stage's inputs were current. The sign-offs and own checks
all ran, with these results:

- ``SIGNOFF PASS oit_slice: 29 passed`` and ``SIGNOFF PASS oit_top: 31 passed``.
- Flat timing (``FLAT PASS`` in all 8 runs), the slice pins' edges (``EDGES PASS``) and
  the IR sum (2.503%).
- Every verify check and every release check, each bad input failing as it must. This
  covers the slice's and the top's Liberty comparisons above and the 18 views read alone.
- Exit status 0.

It is not a release, since the build was not empty.

Not done
--------

TT was not compared against
flat timing at either level. No layout stage ran, so the byte-for-byte comparisons of
release 1.3 against release 1.2 wait for the release's own run. The lumped clock pin
load was read from one path (``scan_in[6]``), not from every slice.
