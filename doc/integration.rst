Bentong-OIT integration notes
=============================

Bentong-OIT is placed as one hard macro, ``oit_top``, sixteen times in the GPU. The
macro holds an always-on top on VDD and eight hardened ``oit_slice`` partitions on the
switched rail VDD_SRT. It runs on one clock at 889 ps and keeps five fragments per
pixel (SLOTS = 5). The ports and their protocols are given in the Interface
specification, and the pipeline, floorplan and power plan in the specification. These
notes give what the chip team needs beyond that: pin placement, budgets, supplies,
the power sequence, scan and the views.

These notes are for release 1.2 (commit abad5ea), signed off at both levels by run r04:
one ``make signoff`` from a fresh clone, SIGNOFF PASS for ``oit_slice`` and ``oit_top``,
and every check of the project's own at that commit passing but the top's Liberty
comparison at SS (below). Release 1.2 is release 1.1's layout (commit c02b932, run r02,
itself the layout of run t23) with the tile sequence number added by a functional ECO
on the routed top (Interface specification, section Tile sequence number): 53 cells in
the spine, no other cell moved, the slices unchanged. A figure marked t23, t10 or r02
that the ECO does not touch therefore holds for release 1.2. The slice's layout is that
of run s04, which every run since has repeated. The open items are listed in the README
and the run records.

Figures
-------

Every figure that comes from a run is kept in this table, so that a new run changes
only this table. Figures marked (est.) rest on the SRAM's typical-only Liberty.

=========================================  =================================  ===============================================
Figure                                     Value                              Source
=========================================  =================================  ===============================================
die, ``oit_top``                           491.40 x 250.56 um                 t10, final database
die, ``oit_slice``                         110.70 x 110.70 um                 s04, final database
signal pins, top / slice                   423 / 323                          t10 / s04, ``make release-views``
mean clock arrival at the top's            493.7 ps (SS), 309.2 ps (FF)       r04, flat timing (``func``)
registers from ``clk``
clock tree path in the top's Liberty       266 to 567 ps (SS), 202 to 449     t10, ``oit_top_{slow,typ,fast}.lib``
                                           ps (TT), 166 to 381 ps (FF)
slice clock insertion                      217 / 159 / 127 ps (SS / TT / FF)  s04
worst setup, ``func`` SS (est.)            +15.4 ps (``scan_in[16]`` into     r04, sign-off
                                           slice 4)
worst setup, ``slices_off`` SS             +15.4 ps (the same path)           r04, sign-off
worst hold                                 +1.9 ps at FF (a scan hop in the   r04, sign-off
                                           resolve arbiter)
flat timing, ``func`` SS (est.)            setup +20.6 ps, hold +32.2 ps      r04, ``make flat-timing``
static IR drop                             VDD 1.40%, VSS 1.47%,              r04, sign-off (limit 1.8% at the top)
                                           VDD_SRT 1.65%
slice static IR drop                       0.35%                              s04, sign-off (limit 0.6%)
slice power, workload (est.)               25.78 mW                           s04, sign-off
scan chain lengths, slice                  907, 908, 907, 908 flops           s04, ``scan_chains.txt``
scan chain lengths, top                    732, 732, 740, 733 flops           r04, ``scan_chains.txt``
bumps                                      9 VDD, 36 VDD_SRT, 45 VSS          t10, ``signoff/oit_top.toml``
slice outputs buffered before their clamp  0 (t08: 99)                        t10, ``make release-isolation-db``
slice Liberty against flat timing, SS      every port check within 4.4 ps     s05, r04, ``make release-slice-arcs``
                                           (0 of 644 over 5 ps)
slice Liberty against flat timing, FF      every port check within 3.6 ps     s05, by hand
top Liberty against flat timing, SS        10 of 758 port checks over 5 ps,   r04, ``make release-top-arcs``
                                           6.2 ps at most (``scan_in`` hold)
top Liberty against flat timing, FF        0 of 758 port checks over 5 ps,    r04, ``make release-top-arcs``
                                           2.2 ps at most
=========================================  =================================  ===============================================

Pins and sides
--------------

Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the
north edge. The south edge has no pins. Coordinates are from the lower left corner of
the macro (run t10).

=====  =====  =====================================================  ====  =============================
Edge   Layer  Ports                                                  Pins  Span
=====  =====  =====================================================  ====  =============================
west   M4     ``quad_valid``, ``quad_data[175:0]``, ``quad_ready``,  179   y = 85.3 to 165.2 um
              ``rst_n``
east   M4     ``cull_valid``, ``cull_mask[31:0]``, ``cull_ready``    34    y = 113.3 to 137.2 um
east   M4     ``resolve_valid``, ``resolve_data[127:0]``,            130   y = 45.3 to 205.2 um
              ``resolve_ready``
north  M5     ``clk``, ``srt_clamp``, ``srt_rst_n``,                 77    x = 205.7 to 285.6 um
              ``srt_idle``, ``scan_en``, ``scan_in[35:0]``,
              ``scan_out[35:0]``
=====  =====  =====================================================  ====  =============================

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
``srt_*``, ``rst_n``                   north       356 ps                 power controller
``scan_*``                             north       40% of the period
=====================================  ==========  =====================  ====================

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
views have none. The top's views have one, ``rst_n`` to ``quad_ready``, the AND that
keeps ``quad_ready`` low while ``rst_n`` is low (Interface specification, section
Ports). Release 1.1's views (run r02), at 5.76 fF, the table point nearest the 5 fF of
the characterization:

=======  ==============  ==============  ================================================
Corner   Rise (ps)       Fall (ps)       Left to the integrator (sign-off, run r02)
=======  ==============  ==============  ================================================
SS       97.3            104.9           setup +25.3 ps, hold +96.6 ps
TT       69.5            73.0            setup +63.2 ps, hold +66.4 ps
FF       54.0            55.5            setup +84.2 ps, hold +49.4 ps
=======  ==============  ==============  ================================================

The path is timed against both budgets at once: ``rst_n`` arriving 356 ps after the
clock edge and ``quad_ready`` needed 356 ps before the next. The setup slack is what the
chip may add to the sum of the two external delays, and it is the top's smallest
output slack (``rst_n`` to ``quad_ready`` at SS). Release 1.1's arc is a table over the
load only, written at a zero-slew edge on ``rst_n``, which with a BUFx4's edge made it
7.4 ps short at SS (run t24); the view writer of run s06 writes it over input slew and
load, and release 1.2's views carry it in that form. Run r04's sign-off leaves the
integrator the same slacks as the table above.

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
and 0.6% inside a slice. Run t10 meets it on every rail (Figures table).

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
one edge of margin to the rule. Clearing the clamp without step 5 is not allowed, because the
slices' contents are undefined after power-up. ``rst_n`` also resets the slices and
sets every clamp enable to 1.

Scan
----

There are 36 chains, each on its own ``scan_in`` and ``scan_out`` pair. Chains ``4s`` to
``4s+3`` run through slice ``s`` and chains 32 to 35 through the top. The lengths are
in the Figures table, and ``scan_chains.txt`` in each level's results gives the order.
``scan_en`` high shifts at 10 ns. ASAP7's scan flop has an inverting output only, so a
chain may invert. The clamp enable registers, the clamp request register and the top's
reset register are on no chain. The slice chains leave through the clamps, so they
shift only with VDD_SRT on and ``srt_clamp`` low. With ``scan_en`` low, every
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
Liberty          slow, typical, fast          timing models written one corner per session,
                                              from an SDC without drivers, rewritten with
                                              input checks over the input slew and an early
                                              clock-to-output arc, with a 280 ps slew limit
                                              on every signal input
SDC              ``func``, ``slices_off``,    stand-alone, every value resolved, written by
                 ``shift`` (slice: ``func``,  ``make release-sdc`` from the final netlist
                 ``shift``)                   and parasitics at the slow corner
UPF              none                         ``upf/oit_top.upf``
===============  ===========================  =================================================

The Liberty views are timing models, written by ``write_timing_model`` and then
rewritten by the flow (``flow/scripts/view_arcs.tcl`` and ``view_arcs.py``, since commit
ddb3929). Each input's setup and hold is a table over the input's transition at 5, 20,
40, 80, 160 and 280 ps, measured on the level's own netlist and parasitics with the
sign-off's 5% derates (10% on the SRAM), against an ideal edge at ``clk``. Each output
has two clock-to-output arcs: the late one that ``write_timing_model`` writes, and an
early one, measured without derates, under the condition ``when : "clk"``. The condition
is there only so that a reader keeps the second arc: OpenSTA dropped a second,
unconditioned arc between the same pins, and with the condition it takes the later arc
in the late analysis and the earlier in the early one. No mode holds ``clk`` constant, so
the condition never disables the arc. A reader that treats conditional arcs otherwise
should be checked against this. Delays carry no derate, since the reader applies its own.
The views list VDD and VSS as plain pins.

The readers that were run on the views, and what each gave:

=================================  ==========================================================  ==========================================
Reader                             Commands                                                    Result
=================================  ==========================================================  ==========================================
OpenSTA 3.1.0 (``sta``)            ``read_liberty``; a wrapper module with one instance of     the late arc in ``-path_delay max`` and the
                                   the cell (``read_verilog``, ``link_design``);               early arc (``when : "clk"``) in
                                   ``create_clock``, ``set_input_delay``,                      ``-path_delay min``, to 0.01 ps of the
                                   ``set_output_delay``, ``set_load``,                         tables, on a two-pin view written for the
                                   ``set_input_transition``; ``find_timing_paths               test (landing check ``view_arcs``); on the
                                   -path_delay max|min``                                       levels' views the same commands in ``make
                                                                                               release-slice-arcs`` (SS) and ``make
                                                                                               release-top-arcs`` (SS and FF), whose
                                                                                               results the Figures table gives
OpenROAD 26Q2 (``openroad``)       ``make release-views`` parses each corner's view as text    pin names and directions as in the
                                   beside the database; release 1.2's check does not call      abstract and the database; a
                                   ``read_liberty`` on the views                               ``max_transition`` on every signal input
OpenROAD 26Q2, in the top's flow   ``read_liberty -corner`` of the slice's three views, then   the slice as a macro with its arcs in
                                   the flow's timing repair and reports                        every corner of the top's flow
Yosys 0.69, in the top's           ``read_liberty -lib`` of the slice's slow view, with the    the slice's ports for synthesis; no timing
synthesis                          kit's cells                                                 is read
=================================  ==========================================================  ==========================================

The sign-off command also reads the slice's views for the top's sign-off; how it treats
the conditional arc was not examined apart from its results. No other reader was run:
no other timer is installed on this machine. The usual form for a reader that drops or
disables a conditional arc is an early and a late Liberty per corner, read with
``-min`` and ``-max``; it is open for the next release that rewrites the views.

``make release-slice-arcs`` compares the slice's view with flat timing of the slice
netlist and parasitics, port by port, with the sign-off's derates in both and every
input driven by a BUFx4; the Figures table gives the result. ``make release-top-arcs``
compares the top's views in the same way at SS and FF, against flat timing of the top
with every slice copy on the slice's own netlist and parasitics, and adds the path from
``rst_n`` to ``quad_ready``. Release 1.1's views fail it (runs t24 and r02): against flat
timing of the top, they are pessimistic on
the minimum clock-to-output of ``quad_ready`` (by 395.3 ps at SS) and of the east
outputs (up to 29.8 ps), and on the setup and hold of ``rst_n``. They are optimistic by
up to 10.8 ps on the late clock-to-output of east outputs with long port nets, 7.4 ps
on the delay from ``rst_n`` to ``quad_ready`` and 6.2 ps on ``scan_in`` hold. Use flat timing
of the block where these matter. Views of the same layout from the view writer of run
s06, which release 1.2's views use, differ by at most 2.2 ps at FF and fail only on the
ten ``scan_in`` holds at SS (up to 6.2 ps), which come through the slice's view (runs s06
and e01). Against the views
before commit ddb3929, the top's input checks at a 20 ps edge are 26 to 88 ps longer in
setup and up to 59 ps longer in hold (``rst_n`` the largest in both), mostly the 5%
derates on the top's long clock paths, which the old views left out (run s05, on run
t20's top). Flat timing of the whole block (``make flat-timing``) stays the reference
for paths that cross a slice boundary.

Each level's Liberty view gives every signal input a slew limit of 280 ps
(``max_transition``), which ``write_timing_model`` does not write and the flow adds
after the last view. The level that places the block then repairs and signs off the
edge at each pin. The wire from a pin to the first cell behind it added up to 23 ps at
SS inside the slice and 10.5 ps inside the top (run t17), so a pin held to 280 ps keeps
that cell under the library's 320 ps limit. Without the limit, run t17's top drove 376
of the 1,280 slice inputs over 280 ps, up to 694.6 ps, and 241 cells behind them broke
the 320 ps limit in flat timing. With the limit (run t20), every slice input was at most
240.3 ps in the top's view and no pin broke the library's limits in flat timing. The
views give no capacitance limit.

``make release-views`` checks each level's abstract and Liberty against its final
database: pin names, directions, shapes, layers and sides, and the slew limit on every
signal input of each Liberty view.

Release 1.3's views
~~~~~~~~~~~~~~~~~~~

Release 1.3 is not yet released. Its flow writes release 1.2's views again, and the
figures below are those of run v02, on a copy of run r04's build. Each check and
clock-to-output is measured at six clock edges at ``clk`` (5 to 280 ps) as well as the
six data edges or seven loads, and written as a table over both. In release 1.2's views
the slice's checks were measured at an ideal clock edge. The top's tree gives the slices'
clock pins edges of 21 to 38 ps at SS, and at the slowest of them every check of the
slice's view was 8.5 to 12.0 ps off (run v01). Each level and corner has three files, written from the same measurements:

===========================  ==================================================  ===========================================
File                         Form                                                Read by
===========================  ==================================================  ===========================================
``NAME_CORNER.lib``          one file per corner, the early clock-to-output as   the sign-off's macro table, for the top's
                             a second arc under ``when : "clk"``                 sign-off; the top's flow and view sessions
``NAME_CORNER_early.lib``    early delays only, no condition on any arc          ``read_liberty -min``
``NAME_CORNER_late.lib``     late delays only, no condition on any arc           ``read_liberty -max``
===========================  ==================================================  ===========================================

The checks are the same in all three. The readers run on them in run v02:

- OpenSTA 3.1.0 read each of the 18 views alone without an error or warning (``make
  release-views``).
- OpenSTA compared the single view, and the early and late pair read with ``-min`` and
  ``-max``, with flat timing port by port. The slice was compared at SS and FF with a
  BUFx4's edge, at the edges that the top's layout gives each pin and at 280 ps. The top
  was compared at SS and FF at an ideal and a 40 ps clock edge. Both forms gave the same
  largest differences in every case: 4.2, 0.9 and 0.1 ps for the slice at SS, 3.3, 0.4
  and 0.0 ps at FF, and 4.5 and 4.3 ps for the top at SS, 2.5 and 2.2 ps at FF, all under
  the 5 ps limit.
- OpenROAD 26Q2 read the slice's single views with ``read_liberty -corner`` in the top's
  view sessions without a warning.
- Yosys 0.69 read all 18 with ``read_liberty -lib`` without an error.

The top's sign-off reads the single views through its macro table. Its figures stand for
the early and late pair as well, because both forms come from the same measurements and
gave the same comparison with flat timing. On the new slice views the top's sign-off
passed as before, with its setup at SS up from +15.4 to +21.9 ps on the path from
``scan_in[16]`` into slice 4. Every hold was unchanged (run v02).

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

On run t10 both pass. In run t08 repair had placed always-on buffers between 99 slice
outputs and their clamps, whose inputs float while VDD_SRT is off; the simulation could
not see them, since the clamps still held the top's logic at zero. The flow now keeps
the slice output nets from repair.
