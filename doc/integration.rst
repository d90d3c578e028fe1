Bentong-OIT integration notes
=============================

Bentong-OIT is placed as one hard macro, ``oit_top``, sixteen times in the GPU. The
macro holds an always-on top on VDD and eight hardened ``oit_slice`` partitions on the
switched rail VDD_SRT. It runs on one clock at 889 ps and keeps five fragments per
pixel (SLOTS = 5). The ports and their protocols are given in the Interface
specification, and the pipeline, floorplan and power plan in the specification. These
notes give what the chip team needs beyond that: pin placement, budgets, supplies,
the power sequence, scan and the views.

These notes are for the layout of run t25, built from commit a4d5a61 and signed off at
commit 02bc8ba, whose flow inputs are the same: SIGNOFF PASS for ``oit_slice`` and
``oit_top``, and every check of the project's own passing. It is not a release, since it
ran in several starts on one build rather than as one ``make signoff`` from a fresh
clone. Its top is a new layout of this commit's sources, with the dispatcher's hold rule
of Design review row C1 as now specified and ``scan_en`` timed in shift; its slice is
release 1.1's (commit c02b932), the layout of run s04, built again. The latest release,
1.2 (commit abad5ea, run r04), differs from it in the dispatcher, in ``scan_en``, which
no mode of release 1.2 times, and in its views. The open items are listed in the README
and the run records.

Figures
-------

Every figure that comes from a run is kept in this table, so that a new run changes
only this table. Figures marked (est.) rest on the SRAM's typical-only Liberty.

=========================================  =================================  ===============================================
Figure                                     Value                              Source
=========================================  =================================  ===============================================
die, ``oit_top``                           491.40 x 250.56 um                 t25, final database
die, ``oit_slice``                         110.70 x 110.70 um                 s04, final database
signal pins, top / slice                   423 / 323                          t25 / s04, ``make release-views``
mean clock arrival at the top's            500.4 ps (SS), 315.3 ps (FF)       t25, flat timing (``func``)
registers from ``clk``
clock tree path in the top's Liberty       237 to 518 ps (SS), 183 to 229     t25, ``oit_top_{slow,typ,fast}.lib``
                                           ps (TT), 154 to 198 ps (FF); see
                                           section Hand-off views
slice clock insertion                      217 / 159 / 127 ps (SS / TT / FF)  s04
worst setup, ``func`` SS                   +14.3 ps (``u_tile_table`` to      t25, sign-off
                                           ``u_input_stage``)
worst setup, ``slices_off`` SS             +17.0 ps (``rst_n`` to             t25, sign-off
                                           ``quad_ready``)
worst hold                                 +3.6 ps at FF (a scan hop in the   t25, sign-off
                                           resolve arbiter)
worst setup, ``shift`` SS                  +1357 ps (``scan_en`` to           t25, sign-off
                                           ``scan_out[30]``)
``scan_en`` hold, ``shift``                +79.5 ps SS, +52.0 ps FF (to an    t25, sign-off
                                           SE pin); +124.9 ps SS, +62.5 ps
                                           FF (to ``scan_out``)
flat timing, ``func`` SS (est.)            setup +14.3 ps, hold +33.6 ps      t25, ``make flat-timing``
static IR drop                             VDD 1.33%, VSS 1.47%,              t25, sign-off (limit 1.8% at the top)
                                           VDD_SRT 1.65%
slice static IR drop                       0.35%                              s04, sign-off (limit 0.6%)
slice power, workload (est.)               25.78 mW                           s04, sign-off
scan chain lengths, slice                  907, 908, 907, 908 flops           s04, ``scan_chains.txt``
scan chain lengths, top                    734, 734, 734, 735 flops           t25, ``scan_chains.txt``
bumps                                      9 VDD, 36 VDD_SRT, 45 VSS          t10, ``signoff/oit_top.toml``
slice outputs buffered before their clamp  0 (t08: 99)                        t25, ``make release-isolation-db``
slice Liberty against flat timing, SS      every port check within 4.2 ps     t25, ``make release-slice-arcs``
                                           (0 of 644 over 5 ps)
slice Liberty against flat timing, FF      every port check within 3.3 ps     t25, ``make release-slice-arcs``
top Liberty against flat timing, SS        every port check within 4.0 ps     t25, ``make release-top-arcs``
                                           (0 of 904 over 5 ps)
top Liberty against flat timing, FF        every port check within 1.9 ps     t25, ``make release-top-arcs``
                                           (0 of 904 over 5 ps)
=========================================  =================================  ===============================================

Pins and sides
--------------

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the
north edge. The south edge has no pins. Coordinates are from the lower left corner of
the macro (run t25).

=====  =====  =====================================================  ====  =============================
Edge   Layer  Ports                                                  Pins  Span
=====  =====  =====================================================  ====  =============================
west   M4     ``quad_valid``, ``quad_data[175:0]``, ``quad_ready``,  179   y = 85.4 to 165.2 um;
              ``rst_n``                                                    ``rst_n`` at y = 124.4 um,
                                                                           ``quad_ready`` at 85.5 um
east   M4     ``cull_valid``, ``cull_mask[31:0]``, ``cull_ready``    34    y = 113.3 to 137.2 um
east   M4     ``resolve_valid``, ``resolve_data[127:0]``,            130   y = 45.3 to 205.3 um
              ``resolve_ready``
north  M5     ``clk``, ``srt_clamp``, ``srt_rst_n``,                 77    x = 205.7 to 285.6 um
              ``srt_idle``, ``scan_en``, ``scan_in[35:0]``,
              ``scan_out[35:0]``
=====  =====  =====================================================  ====  =============================

``rst_n`` is on the west edge, not on the north edge that the requirements give it
(section Port budgets and clock arrival).

The supply pins VDD, VDD_SRT and VSS are the M9 straps, which run north to south over
the whole macro. Inside the macro, each slice has 198 pins on its inner edge (toward
the spine) and 125 on its outer edge (``resolve_valid`` and ``resolve_data``), all on
M5. The slice abstract names its supply VDD, which the top connects to VDD_SRT.

Port budgets and clock arrival
------------------------------

Every port is characterized with a ``BUFx4_ASAP7_75t_R`` driver and 5 fF of load. The
budgets count from the mean clock arrival at the block's own registers, not from the
``clk`` pin.

=====================================  ==========  =====================  ====================
Ports                                  Edge        Budget (func)          Far end
=====================================  ==========  =====================  ====================
``quad_*``                             west        356 ps                 rasterizer
``cull_*``                             east        445 ps                 shader dispatcher
``resolve_*``                          east        356 ps                 blend unit, adjacent
``srt_*``                              north       356 ps                 power controller
``rst_n``                              west        356 ps                 power controller
``scan_*``                             north       40% of the period
=====================================  ==========  =====================  ====================

The requirements bring reset in on the north edge with power control. ``rst_n`` enters
on the west edge instead, beside ``quad_ready``, which it gates through one AND gate
(Interface specification, section Ports). That path is timed against both port budgets
at once and has the smallest output slack of the top (section Paths from an input to an
output), so the pin stays next to ``quad_ready``. This misses the requirement, and the
README lists it.

In ``shift`` every port has 40% of the 10 ns period. The block's registers are clocked
at the mean arrival in the Figures table after the clock reaches ``clk``. For the
budgets to hold as given, the chip's tree must therefore reach ``clk`` that much
earlier than the registers at the far end, in the same way as the top's tree reaches
each slice early. The hand-off SDC expresses the budgets against the register whose
clock arrival is nearest the mean (``-reference_pin``), so a chip-level session that
reads the block's netlist and SDC times them as the block did.

``clk`` is the only clock, 889 ps in ``func`` and ``slices_off`` and 10 ns in
``shift``. There are no other clocks and no asynchronous inputs. ``rst_n`` and
``srt_rst_n`` are synchronous, active low, and timed like data inputs.

Paths from an input to an output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's Liberty view was searched for arcs from an input pin to an output pin
(every ``timing()`` group of an output whose related pin is not ``clk``). The slice's
views have none. The top's views have two kinds (Interface specification, sections Ports
and Scan): ``rst_n`` to ``quad_ready``, the AND that keeps ``quad_ready`` low while
``rst_n`` is low, and ``scan_en`` to each of the 36 ``scan_out``, the AND that ends each
chain. Each arc is a table over the input's edge (5 to 280 ps) and the output's load.
The first is timed in ``func`` and ``slices_off``, the second in ``shift``, since
``func`` and ``slices_off`` hold ``scan_en`` at 0. The top's sign-off of run t25 leaves
the integrator these slacks:

=================================  =======  =====================  =====================
Path                               Corner   Setup                  Hold
=================================  =======  =====================  =====================
``rst_n`` to ``quad_ready``        SS       +17.0 ps               +108.1 ps
                                   TT       +53.0 ps               +76.6 ps
                                   FF       +72.9 ps               +58.7 ps
``scan_en`` to ``scan_out``        SS       +1356.9 ps             +124.9 ps
(worst of the 36)                  TT       +1509.6 ps             +86.2 ps
                                   FF       +1598.9 ps             +62.5 ps
=================================  =======  =====================  =====================

Each path is timed against both budgets at once: in ``func``, ``rst_n`` arriving 356 ps
after the clock edge and ``quad_ready`` needed 356 ps before the next; in ``shift``,
4 ns and 4 ns of the 10 ns period. The setup slack is what the chip may add to the sum of
the two external delays. ``rst_n`` to ``quad_ready`` is the top's smallest output slack
at SS, and the worst ``scan_en`` setup is to ``scan_out[30]``. ``make release-top-arcs``
compares both paths in the views with flat timing of the block, with the rest of the
port checks (section Hand-off views).

Supplies and bumps
------------------

VDD (always on) and VDD_SRT (switched at the package regulator) are both 0.7 V and
share VSS. The top's cells are on VDD, the slices and their SRAMs on VDD_SRT. Both
grids are carried on M8 and M9 over the whole macro. The bumps have a 50 um pitch and
16 um pads.

=========  =====  ====================================================================
Supply     Bumps  Placement (run t10)
=========  =====  ====================================================================
VDD        9      one row over the spine (y = 125.3 um), x = 39.5 to 439.5 um
VDD_SRT    36     four rows over the slices (y = 25.3, 75.3, 175.3, 225.3 um),
                  x = 27.0 to 427.0 um
VSS        45     the same five rows, between the supply bumps: x = 52.0 to 452.0 um
                  over the slices, 64.5 to 464.5 um over the spine
=========  =====  ====================================================================

The static IR-drop limit is 3% at 1.25 times the peak load, shared as 1.8% at the top
and 0.6% inside a slice. Run t25 meets it on every rail (Figures table).

Power-down and power-up
-----------------------

The power controller drives ``srt_clamp`` and ``srt_rst_n`` and switches VDD_SRT.
``srt_clamp`` is sampled at every edge into a register beside its pin, from which the
clamp enable registers load at the next edge: one for each slice's clamps and one for
the top's logic. While the clamp enable is 1, every slice output is held at zero by an
AND gate on VDD and the top answers quads in bypass.

=====  ================================================================================
Step   Action
=====  ================================================================================
1      Wait for ``srt_idle`` = 1.
2      Raise ``srt_clamp``. With it first sampled high at edge ``e``, the clamps hold
       from edge ``e+1``.
3      Switch VDD_SRT off no earlier than edge ``e+2``. The block keeps accepting
       quads and answers them with all-pass masks.
4      Switch VDD_SRT on, with ``srt_clamp`` still high.
5      Hold ``srt_rst_n`` low for at least two edges, then release it.
6      Clear ``srt_clamp``, no earlier than the Interface specification allows
       (section Power control).
=====  ================================================================================

A slice register sees the slice reset three edges after the pin, so the earliest edge
for step 6 is the first at which every slice register has taken a reset edge. The
gate-level isolation simulation (``make release-isolation-sim``) clears the clamp four
cycles after the reset rises. On the netlists of run t10, run by hand with the clamp
sampled low at that earliest edge, it also passed, and with the clamp sampled low one
edge earlier, unknown values from the unreset slices reached the top's cull return
registers. Since then the clamp enables follow ``srt_clamp`` one edge later, which adds
one edge of margin to the rule. Clearing the clamp without step 5 is not allowed,
because the slices' contents are undefined after power-up. ``rst_n`` also resets the
slices and sets every clamp enable to 1.

Scan
----

There are 36 chains, each on its own ``scan_in`` and ``scan_out`` pair. Chains ``4s`` to
``4s+3`` run through slice ``s`` and chains 32 to 35 through the top. The lengths are in
the Figures table, and ``scan_chains.txt`` in each level's results gives the order.
``scan_en`` high shifts at 10 ns. In ``shift`` the sign-off times ``scan_en`` as data,
with 40% of the period at its pin, to the SE pin of every scan flop, the slices'
``scan_en`` pins and the AND gates in front of ``scan_out``; the views carry its checks
and its arcs to ``scan_out``, and the stand-alone SDC of ``shift`` leaves it free.
``func`` and ``slices_off`` hold it at 0. ASAP7's scan flop has an inverting output
only, so a chain may invert. The clamp enable registers, the clamp request register and
the top's reset register are on no chain. The slice chains leave through the clamps, so
they shift only with VDD_SRT on and ``srt_clamp`` low. With ``scan_en`` low, every
``scan_out`` is 0.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff/``. The corners are slow (SS,
0.63 V, 100 C), typical (TT) and fast (FF).

===============  ===========================  =================================================
View             Corners                      Notes
===============  ===========================  =================================================
GDS              none                         each level, the slice GDS referenced by the top
netlist          none                         ``6_final.v`` of each level
SPEF             the flow's extraction        ``6_final.spef`` of each level
LEF abstract     none                         the slice abstract keeps its M6 obstruction
Liberty          slow, typical, fast          three files per corner (below), with a 280 ps
                                              slew limit on every signal input
SDC              ``func``, ``slices_off``,    stand-alone, every value resolved, written by
                 ``shift`` (slice: ``func``,  ``make release-sdc`` from the final netlist
                 ``shift``)                   and parasitics at the slow corner
UPF              none                         ``upf/oit_top.upf``
===============  ===========================  =================================================

The Liberty views are timing models, written by ``write_timing_model`` one corner per
session and then rewritten by the flow (``flow/scripts/view_arcs.tcl`` and
``view_arcs.py``), with ``scan_en`` free. Each input's setup and hold is measured on the
level's own netlist and parasitics with the sign-off's 5% derates (10% on the SRAM), at
six clock edges at ``clk`` (5 to 280 ps) and six input edges (5 to 280 ps), and written
as a table over both. Each clock-to-output is measured without derates, late and early,
at the six clock edges and seven loads. Each path from an input straight to an output
(section Paths from an input to an output) is measured at the six input edges and the
seven loads. The clock edge matters because it moves the level's own tree: the top's
tree gives the slices' clock pins edges of about 20 to 40 ps at SS, and at such an edge
a check measured at an ideal edge reads up to 12 ps off. Delays carry no derate, since
the reader applies its own. The views list VDD and VSS as plain pins.

Each level and corner has three files, written from the same measurements:

===========================  ==================================================  ===========================================
File                         Form                                                Read by
===========================  ==================================================  ===========================================
``NAME_CORNER.lib``          one file per corner, the early clock-to-output as   the sign-off's macro table, for the top's
                             a second arc under ``when : "clk"``                 sign-off; the top's view sessions
``NAME_CORNER_early.lib``    early delays only, no condition on any arc          ``read_liberty -min``
``NAME_CORNER_late.lib``     late delays only, no condition on any arc           ``read_liberty -max``
===========================  ==================================================  ===========================================

The checks are the same in all three. The condition in the single file is there only
so that a reader keeps the second arc: OpenSTA dropped a second, unconditioned arc
between the same pins, and with the condition it takes the later arc in the late
analysis and the earlier in the early one. No mode holds ``clk`` constant, so the
condition never disables the arc. A reader that treats conditional arcs otherwise
should read the early and late pair instead.

The readers that were run on the views of run t25, and what each gave:

=================================  ==========================================================  ==========================================
Reader                             Commands                                                    Result
=================================  ==========================================================  ==========================================
OpenSTA 3.1.0 (``sta``)            ``read_liberty`` of each of the 18 files alone              no error or warning (``make
                                                                                               release-views``)
OpenSTA 3.1.0                      the single view, and the early and late pair with           the comparison with flat timing below
                                   ``read_liberty -min`` and ``-max``; a wrapper module with
                                   one instance of the cell; ``create_clock``,
                                   ``set_input_delay``, ``set_output_delay``,
                                   ``set_input_transition``; ``find_timing_paths
                                   -path_delay max|min``
OpenROAD 26Q2                      ``read_liberty -corner`` of the slice's single views in     no warning
                                   the top's view sessions
Yosys 0.69                         ``read_liberty -lib`` of each of the 18 files               no error or warning
=================================  ==========================================================  ==========================================

The sign-off command reads the slice's single views for the top's sign-off; how it
treats the conditional arc was not examined apart from its results. No other reader was
run: no other timer is installed on this machine. The top's sign-off figures stand for
the early and late pair as well, because both forms come from the same measurements and
gave the same comparison with flat timing.

``make release-slice-arcs`` compares the slice's views with flat timing of the slice
netlist and parasitics, port by port, with the sign-off's derates in both: with every
input driven by a BUFx4, at the edges that the top's layout gives each pin
(``views/oit_slice_top_edges.txt``, written by ``make slice-pin-edges``), and at the
280 ps limit, with the clock at the top's slowest slice clock edge. ``make
release-top-arcs`` compares the top's views in the same way at SS and FF, at an ideal
and a 40 ps clock edge, against flat timing of the top with every slice copy on the
slice's own netlist and parasitics, the paths from an input to an output included. Both
forms were compared. In run t25:

- The slice: 0 of 644 port checks over 5 ps. The largest differences are 4.2 ps at a
  BUFx4's edge, 0.9 ps at the top's edges and 0.1 ps at 280 ps at SS, and 3.3, 0.4 and
  0.1 ps at FF.
- The top: 0 of 904 port checks over 5 ps. The largest differences are 4.0 ps at SS
  (``scan_out[12]``, early) and 1.9 ps at FF at an ideal clock edge, and 3.9 and 1.7 ps
  at a 40 ps edge. The ``scan_en`` checks differ by 0.7 ps at most and ``rst_n`` to
  ``quad_ready`` by 0.5 ps. Four ports are untimed in both sessions: the constant
  outputs ``resolve_data[125:123]`` and the unread input ``quad_data[174]``.
- Both forms gave the same largest differences.

The top's view gives the ``scan_in`` checks through the slice's view, whose clock pin is
one lumped load, so the top's last clock feed buffer reads a few ps slower than in flat
timing. In run t25 these checks are within 4.0 ps of flat timing at SS. Flat timing of
the whole block (``make flat-timing``) stays the reference for paths that cross a slice
boundary.

Each level's Liberty view gives every signal input a slew limit of 280 ps
(``max_transition``), which ``write_timing_model`` does not write and the flow adds
after the last view. The level that places the block then repairs and signs off the edge
at each pin. The wire from a pin to the first cell behind it added up to 23 ps at SS
inside the slice and 10.5 ps inside the top (run t17), so a pin held to 280 ps keeps
that cell under the library's 320 ps limit. Without the limit, run t17's top drove 376
of the 1,280 slice inputs over 280 ps, up to 694.6 ps, and 241 cells behind them broke
the 320 ps limit in flat timing. With the limit, in run t25 every slice input's edge was
at most 218.6 ps at SS and 202.0 ps at FF in flat timing, and no pin broke the library's
limits in flat electrical. The views give no capacitance limit.

The clock tree path of the top's views (``min_clock_tree_path`` and
``max_clock_tree_path``, Figures table) is as ``write_timing_model`` writes it, and the
flow does not rewrite it. It is not a consistent measure of the top's insertion delay
across the corners. In a session set up as the fast view's, the top's registers' clock
pins were reached 245 to 320 ps after ``clk``, and the slices' clock pins 146 to 196 ps,
so the fast view's 154 to 198 ps are arrivals at slice clock pins alone. In the slow
view the largest value is a top register's. The typical view was not probed; its largest
value, 229 ps, lies below the sign-off's mean arrival at TT (357 ps). For the block's
insertion delay use the mean clock arrival in the Figures table, or flat timing.

``make release-views`` checks each level's abstract and Liberty against its final
database: pin names, directions, shapes, layers and sides, the slew limit on every
signal input of each Liberty view, and each view read alone by OpenSTA.

Estimates
---------

The SRAM (``fakeram7_64x256``) has a typical-only Liberty, which the constraints derate
by 10% either way at every corner. Every timing figure on a path through an SRAM, the
slice power, and the IR-drop figures that rest on that power are estimates. The
Liberty views of both levels are timing models, measured at six input slews and
interpolated between them by the reader.

Power intent
------------

``upf/oit_top.upf`` declares a domain PD_TOP on VDD and one domain for each slice,
PD_SLICE_0 to PD_SLICE_7 on VDD_SRT, each holding its slice instance. It declares the
supply ports, nets and port states, and a power state table with the states slices_on
and slices_off. Each slice domain has an isolation strategy on its outputs with clamp
value 0, located in the parent, on its own clamp enable (``slice_clamp_enable[s]``)
with high sense. The clamps already stand in the RTL as AND gates (``oit_iso_and``),
which each strategy names as its interface cell, so nothing is inserted. There are no
level shifters, since both rails are at 0.7 V, and no retention.

OpenROAD reads the UPF in the top's floorplan step (``read_upf``). That command accepts
power domains, isolation, level shifters and domain voltages, but none of the supply
commands, so the floorplan script defines those as procedures that check their options
and keep what they declare. It then checks that every supply net reaches a supply
port, that every domain's nets are supply nets, that the slice domains hold exactly the
slice instances of the netlist, and that each strategy's signal is a net of the top
that drives, through buffers and inverters, the clamp gates on its own slice's outputs.
Run t10 read it and reported::

    UPF oit_top.upf: 9 domains, 3 supply nets, 8 isolation strategy

No tool checked the port states, the power state table, the isolation sense or the
clamp value against the gates, or which supply each cell is on. Isolation is checked
instead by two of the project's own checks on the final top: a structural check that
every slice output drives only clamps (``make release-isolation-db``), and a four-state
simulation of both final netlists through a power-down and power-up
(``make release-isolation-sim``). The supply of each cell is covered by the grid and
LVS checks of sign-off, which take every supply as on, so nothing was checked with
VDD_SRT off beyond that simulation.

On run t25 both pass. In run t08 repair had placed always-on buffers between 99 slice
outputs and their clamps, whose inputs float while VDD_SRT is off; the simulation could
not see them, since the clamps still held the top's logic at zero. The flow now keeps
the slice output nets from repair.
