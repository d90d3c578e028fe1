Bentong-OIT specification
=========================

Bentong-OIT is the order-independent transparency depth sorter of a GPU render
backend. For each pixel of eight open 16 x 16 tiles it keeps a short list of
transparent fragments sorted by depth. Quads arrive from the rasterizer, each of their
four pixels is inserted into its list, a cull mask goes back to the shader dispatcher,
and at tile end the lists stream to the blend unit, one pixel per clock. The block runs
at 1.125 GHz (889 ps) in ASAP7 and is built as eight hardened slices on the switched
rail VDD_SRT and an always-on top on VDD.

RTL freeze is at commit 8d06ca4. Later RTL changes need a reason from a report, a review
or a failing test. Since the freeze:

- The cull masks and resolve beats are ORed in chains of one stage per slice
  (``oit_or_stage``) in place of one OR over all eight slices at the collect registers.
  The function and the cycle timing are unchanged. Reason: the global route of run t05
  overflowed in and beside the spine, where 8 x 32 cull mask wires and 8 x 130 beat
  wires converged on single collect points, against about 400 horizontal tracks in a
  10 um channel.
- A cull port transfer returns its credit to the dispatcher through a register beside
  the cull queue, one cycle later than before. A quad's mask latency is unchanged, and
  ``quad_ready`` can rise one cycle later after ``cull_ready`` was low. Reason: in run
  t08 the path from ``cull_ready`` (445 ps into the cycle at the east edge) to the
  credit counter at the west end missed setup by 84.1 ps on 20 endpoints.
- Each slice's clamps have a clamp enable register of their own, loaded like the
  central one, which now serves only the top's logic. The function and the cycle
  timing are unchanged. Reason: in run t08 the single register reached the clamps of
  all eight slices across 491 um and missed the ``scan_out`` output budget in ``func``
  by 279.8 ps.
- A packet refused because its slice's last packet was sent exactly three cycles
  before waits for the fifth cycle after that packet, not the fourth. Reason: the review of the two
  changes above found that two alternating tiles lock at 50 quads per 100 cycles after
  one idle or stalled cycle, since each quad then finds its slice three cycles after
  that slice's last one (Design review, row C1; bench run ``cull_stall``).
- The ``rst_n`` pin gates ``quad_ready``, which was registered alone and so still high
  at the first edge that samples the reset, where a quad was taken and then cleared.
  Reason: no port may accept a transfer while the logic behind it is in reset (Design
  review, row C4).
- The open-tile table registers the tile that the resolve arbiter reads for its
  header. The arbiter uses it four edges after it selects the entry, and the entry
  keeps its tile until it is freed, so the function and the cycle timing are
  unchanged. Reason: in run t09 the read ran from the arbiter at the east end to the
  table at the west end and back to the resolve queue in one cycle, 31 ps short.
- Every ``scan_out`` is held at 0 while ``scan_en`` is low, by an AND at the end of each
  chain. Reason: the chains' last flops have no reset, so the four-state isolation
  simulation of the final netlists saw ``scan_out`` unknown in functional mode, and no
  output of the block may be unknown (Design review, row C5).
- A resolve port transfer returns its queue credit to the resolve arbiter through a
  register beside the resolve queue, one cycle later than before. The stream still
  runs at one beat per cycle. Reason: in run t10 the path from ``resolve_ready`` at the
  east edge to the arbiter's credit counter missed setup by 16.7 ps on 4 endpoints.
- ``srt_clamp`` is registered once beside its pin, and the clamp enable registers and
  the clamp term of the quad port hold-off take it from there, one edge later than
  before. Reason: in run t10 the nine clamp enable registers, which sampled the pin
  across the die, sat up to 96 ps after the clock tree's mean, beyond the port skew
  limit of 44.5 ps.
- Release 1.2: the resolve port's header beat carries an 8-bit tile sequence number in
  bits 31:24, which were 0 (Interface specification, section Tile sequence number).
  The counter is a module of its own, ``oit_tile_sequence``, inside the resolve arbiter
  (see `Tile sequence counter`_). Reason: the blend unit cannot otherwise see a header
  beat that went missing or came twice on its way, or a reset of one side only; a tile
  that the block itself completes empty still carries its number (Design review, row
  C10). The change is made as a functional ECO on release 1.1's routed top.

The ports, packet formats and the outcome wherever requests meet are in the Interface
specification. This document gives the rules behind them, the pipeline, the floorplan,
clocking, power and test.

Levels and modes
----------------

==========  =============  ==================================  =========================
Level       Module         Instances                           Supply
==========  =============  ==================================  =========================
top         ``oit_top``    1                                   VDD, always on
slice       ``oit_slice``  ``u_slice_0`` .. ``u_slice_7``      VDD_SRT, switched
==========  =============  ==================================  =========================

==============  ===========  ===============================================================
Mode            Clock        Held
==============  ===========  ===============================================================
``func``        889 ps       ``scan_en`` = 0; the clamp enable is free and timed
``slices_off``  889 ps       ``scan_en`` = 0, clamp enables = 1; slice outputs end at the clamps
``shift``       10 ns        nothing; ``scan_en`` is timed as data
==============  ===========  ===============================================================

The slice has ``func`` and ``shift`` only. In ``shift`` ``scan_en`` is a data input with
the 40% port budget, timed for setup and hold to every scan flop's enable, the slices'
``scan_en`` pins and the AND gates in front of ``scan_out``, and every scan flop is
timed on both its inputs. The Liberty views are written with ``scan_en`` free as well,
so that they carry its checks and its arcs to ``scan_out``. The flow itself reads a
constraint file with ``scan_en`` free, so that repair sees both functional and shift
paths.

Pixel lists
-----------

A pixel record holds SLOTS slots and a count. SLOTS is the sizing parameter of the RTL
package and may be 3 to 5. At first synthesis the slice came to 15,874 cells at
SLOTS = 3, 20,156 at 4 and 23,409 at 5 (run records, slice synthesis). The planned size
is 26,000 cells a slice, so this version uses SLOTS = 5.

==============  ==============================================================
Field           Bits (SLOTS = 5, 243 in all)
==============  ==============================================================
slot ``i``      ``[48i +: 48]``: depth ``[23:0]``, mask ``[31:24]``, pointer ``[47:32]``
count           ``[48 SLOTS +: 3]``
==============  ==============================================================

Slots ``0 .. count-1`` are valid and sorted by depth, nearest first. The record sits in
the low bits of the 256-bit SRAM word; the other bits are written as zero. Each bank
also keeps a valid bit per word. A word whose valid bit is 0 is read as an empty list,
whatever the SRAM holds, so the SRAMs are never cleared.

A pixel with coverage ``m``, depth ``d`` and pointer ``q`` is applied to a list of
``n`` slots as follows.

1. If ``m`` is zero, nothing changes and the cull byte is zero.
2. The insert position ``k`` is the number of valid slots whose depth is less than or
   equal to ``d``. Equal depths therefore keep their arrival order.
3. The cover is the OR of the masks of slots ``0 .. k-1``.
4. If the cull enable is 1, ``n`` = SLOTS and the cover is ``8'hFF``, the fragment is
   culled: the list does not change and the cull byte is ``m``.
5. Otherwise the cull byte is zero and the fragment is inserted:

   - ``n`` < SLOTS: slots ``k .. n-1`` move up by one, the fragment goes to slot ``k``,
     and the count becomes ``n + 1``.
   - ``n`` = SLOTS and ``k`` < SLOTS: slots ``k .. SLOTS-2`` move up by one, the
     fragment goes to slot ``k``, and the fragment that was in slot SLOTS-1 is merged
     into the new slot SLOTS-1.
   - ``n`` = SLOTS and ``k`` = SLOTS: the fragment is merged into slot SLOTS-1.

   A merge ORs the displaced mask into the tail slot and keeps the tail slot's depth
   and pointer, which are the nearer ones.

The reference model in ``model/`` follows these rules and is the bench's scoreboard.

Open-tile table and dispatch
----------------------------

The top holds one entry per slice: state (free, open, ended), tile x and y, a lost flag
and its place in two orders, the age order of opening and the resolve order of ending.
The Interface specification, section Tiles, gives the rules. This section adds what the
hardware does.

- The dispatcher takes one packet per cycle from the head of the input buffer, in
  order. It issues a quad only if the cull queue has a credit for it and the target
  slice can accept it. Quads in bypass take a credit too.
- A slice can accept a quad or a TILE_END in a cycle unless it was sent one exactly one
  or three cycles before. A quad sent at edge ``k`` reads its SRAM words at ``k+1`` and
  writes them at ``k+4``, so a gap of three would read on the edge of the earlier
  write, and a gap of one would need a second forward path. A packet refused because
  its slice's last packet was sent exactly three cycles before waits for the fifth
  cycle after that packet, so that two alternating tiles fall back into step at one
  quad per cycle instead of locking at a gap of four each.
- At a gap of two the later quad reads before the earlier one writes. If the SRAM
  address (quad x and y) is the same, the read register loads the earlier quad's
  insert B result, at the edge where that result is written to the SRAM, in place of
  the SRAM word. The result carries the record's valid state as its count, so a fresh
  word forwards as an empty list. At larger gaps the later quad reads after the write.
  One forward path therefore covers every same-pixel hazard. The plan's separate
  last-record register is not needed and saves 243 flops a bank.
- Two tiles whose quads alternate go to two slices, so the input sustains one quad per
  cycle. One tile alone runs at one quad every two cycles.
- Lookup ignores ended entries. A new tile takes the lowest-numbered free slice. With
  none free and none ended, the oldest open tile is ended first.
- In bypass (clamp on) every quad is issued to no slice and gets an all-pass mask from
  the expected-return line.

Pipeline and latency
--------------------

Edges are counted from the edge ``t`` at which a quad is accepted.

=====  =========================================================================
Edge   Register
=====  =========================================================================
t      input buffer (two entries; ``quad_ready`` is its registered space)
t+1    dispatch register at the west end of the spine
t+2    spine register, the same single stage for every slice
t+3    slice input register (e0); SRAM address driven
t+4    SRAM read (e1)
t+5    read register (e2)
t+6    insert A register (e3): insert position, cover, cull decision
t+7    insert B result written to the SRAM, and forwarded to a gap-2 quad (e4);
       slice cull output register
t+8    return collect register at the east end of the spine
t+9    cull queue entry; ``cull_valid`` is high after this edge
t+10   transfer on the cull port
=====  =========================================================================

The latency is 10 cycles against a limit of 12. The slice never stalls, so every
quad's result reaches the return collect register at ``t+8``. The expected-return line,
a shift register of issued quads, tells the cull queue at which cycles a result is due;
the mask taken there is the OR of the clamped slice outputs, which is zero for a slice
that is clamped or in reset. The cull queue has 16 entries, and a quad is issued only
when a credit is left, so nothing inside a slice waits for ``cull_ready``.

Cull credits
~~~~~~~~~~~~

The dispatcher's counter starts at 16, the cull queue's depth, and loses a credit at
each dispatch (edge ``t+1``). ``cull_ready`` arrives 445 ps into the cycle at the east
edge, too late to cross to the counter at the west end, so a transfer on the cull port
is registered beside the queue and returned to the counter at the next edge.

=====  =========================================================================
Edge   Credit of a quad accepted at ``t``, without contention
=====  =========================================================================
t+1    taken by the dispatch
t+10   transfer on the cull port, registered in the credit register
t+11   back in the counter; a quad can be dispatched on it at ``t+12``
=====  =========================================================================

A credit is therefore reused every 11 cycles (10 before the credit register was
added), so one quad per cycle needs 11 credits, and the other 5 absorb short stalls of
``cull_ready``. The counter, the quads in flight, the queue's entries and the credit
register always add up to 16, so the queue never overflows. All of them, and the expected-return line, are cleared by the top's reset
register in the same edge, so a reset in mid-traffic, with or without a transfer in
that cycle, leaves 16 credits and an empty queue. The slice reset and the clamp touch
none of them: quads in flight still come back, as all-pass masks.

=================================  ==============================================  ====================
Register                           Instance after synthesis                        Reset
=================================  ==============================================  ====================
credit counter (``credits_q``)     ``u_dispatcher/credits_q[i]$_SDFF_PN*``, five   16, by the top reset
credit register (``credit_q``)     ``u_cull_return/credit$_SDFF_PN0_``             0, by the top reset
=================================  ==============================================  ====================

The credit register sits in ``u_cull_return``, which the flow places with the cull
queue in the eastern vertical channel.

Resolve credits
~~~~~~~~~~~~~~~

The resolve arbiter's counter starts at 8, the resolve queue's depth, and loses a credit
with every token (header, pixel beat or empty beat). A transfer on the resolve port is
registered beside the queue (``u_resolve_return``) and returned to the counter at the
next edge, since ``resolve_ready`` arrives at the east edge too late to reach the
counter in the same cycle. A token in cycle ``c`` writes the queue at edge ``c+5``, is
offered from then on, and is transferred at edge ``c+6`` at the earliest. Its credit
is back in the counter at ``c+7``, so a credit is reused every 7 cycles and the 8 credits
keep one beat per cycle. The counter, the tokens in flight, the queue's entries and the
credit register always add up to 8. All of them are cleared by the top's reset register
in the same edge.

The resolve reader in a slice makes its first read three edges after it captures
TILE_END. The accept rule keeps TILE_END at least two cycles behind the tile's last
quad, whose write comes four edges after that quad's capture, so the first read always
follows the last write. The reader reads the four banks in step, at most one address
every four cycles once streaming,
clears each word's valid bit as it reads it, and raises ``resolve_request``. From then
on it answers every ``resolve_grant`` with exactly one pixel beat, a fixed two edges
later at its pins, at up to one beat per cycle. The top sends the header beat itself
from the table, then grants the slice while the resolve queue (8 entries) has a credit,
counts the 256 pixel beats as they arrive, and frees the entry after the last one.

A tile marked lost (clamp or slice reset while it was in the table) is completed by the
top: it stops granting, waits for grants in flight to return, and then writes its
header if unsent and empty pixel beats up to the last flag.

Tile sequence counter
~~~~~~~~~~~~~~~~~~~~~

The tile sequence number (Interface specification, section Tile sequence number) is
counted where the header is written, not where it leaves. ``u_resolve_arbiter`` writes
the header entry into the resolve queue four edges after the token that starts the tile
(``token_header_q[3]``, which is also the entry's header flag). The counter
``u_resolve_arbiter/u_tile_sequence/number_q`` (8 bits) puts its value into bits 31:24
of that entry, which the queue already carries to ``resolve_data[31:24]`` (they are
slot 1's mask in a pixel beat), and counts up at the same edge. Every other entry passes
unchanged. The queue is first in, first out, so a header's number is the count of
headers written before it, and all of those leave the port before it does. The counter
is cleared by the top's reset register, the same register that clears the queue, so a
header cleared from the queue by ``rst_n`` is never counted and the first header
written after it carries 0. The slice reset, the clamp and ``slices_off`` do not reach
the counter: a lost tile's header is written by the same path and counted. The queue
does not grow.

At the top's synthesis (Yosys, the flow's own script; the functional ECO's patch lists
its cells) the module maps to 53 cells: the 8 registers and 45 gates, in which the
increment, the reset folded into each register's input and a select for each of the 8
bits on the queue's write data are merged. The registers are scan flops on a top chain like every other state register of
the top. In release 1.2 the cells are added by a functional ECO on release 1.1's routed
top, beside the arbiter's queue-write gates in the spine between slices 3 and 7, in the
always-on domain (run e01).

Resets
------

``rst_n`` is registered once in the top and clears every top register. The slices'
reset is ``rst_n & srt_rst_n``, registered in the top, sent through one more stage, and
registered again at the slice input, so a slice register sees a reset edge three edges
after the pin. Every register that holds state (valid bits, counters, table, queue
pointers, record valid bits) is reset directly, so one low edge at the last stage
clears everything. The minimum length of each reset is two edges, one more than
that, so that a pulse is never shorter than the reset register's own sampling.

``quad_ready`` is registered, and the ``rst_n`` pin gates it, so that it is low in
every cycle in which ``rst_n`` is low and no quad is taken at an edge that samples the
reset. It also stays low, with the clamp off, while any
stage of the slice reset is asserted or for as many cycles after it as a quad needs to
reach a slice that is out of reset. The bench checks an access in the first cycle after
each reset ends.

Power-down and power-up
-----------------------

1. Power-down: the controller waits for ``srt_idle``, raises ``srt_clamp``, waits two
   cycles and switches VDD_SRT off at the regulator. The clamps are on from the edge
   after the first one that samples ``srt_clamp`` high.
2. Power-up: VDD_SRT is switched on with the clamp still on, ``srt_rst_n`` is held low
   for at least two cycles and released, and ``srt_clamp`` is cleared. ``srt_clamp``
   may be sampled low no earlier than the edge after the first edge at which
   ``srt_rst_n`` is sampled high, since the slice's registers see their first reset
   edge only then.

The clamps are AND gates in the top on VDD, one per slice output bit, driven by the
inverted clamp enable. A slice output runs to its clamp with no other cell between
them. Each slice's clamps (``g_clamp[s]``) have their own clamp
enable register, so that no enable crosses the die. ``srt_clamp`` is registered once
beside its pin (``srt_clamp_q``), so that only that register is on the port's path, and
all nine clamp enable registers load ``~reset_q | srt_clamp_q`` at every edge. They
become 1 one edge after the top's reset register and always agree. Neither they nor the
clamp request register are on a scan chain.

===================================  =================================================  =====================================
Register                             Instance after synthesis                           Drives
===================================  =================================================  =====================================
``slice_clamp_enable_q[s]``          ``u_power_ctrl/slice_clamp_enable[s]$_DFF_P_``     the clamps of slice ``s`` only
``clamp_enable_q``                   ``u_power_ctrl/clamp_enable$_DFF_P_``              bypass in the input stage and the
                                                                                        dispatcher, end of every table entry
``srt_clamp_q``                      ``u_power_ctrl/srt_clamp_q$_DFF_P_``               the nine clamp enable registers and
                                                                                        the clamp term of ``quad_ready``
===================================  =================================================  =====================================

The registers carry a keep attribute, since synthesis would otherwise merge the nine
copies into one. Every instance name contains ``clamp_enable``, which is how the
``slices_off`` case analysis, the scan flop swap and the isolation check find them.

Floorplan
---------

The die holds two rows of four slices, mirrored about a horizontal spine. Quads enter
on the west edge with ``rst_n``, cull and resolve outputs leave on the east edge, power
control, the slices' reset, clock and scan enter on the north edge. Every channel and margin is at most
10 um wide. The input stage and the open-tile table sit at the west end of the spine.
The cull masks return east along the spine, and the resolve beats along the north and
south margins, each through one OR stage beside every slice, to the cull collect
register and queue at the spine's east end and to the resolve arbiter and queue in the
east margin.

A slice places its four SRAMs in two columns against its left and right sides, the
left column mirrored so that every SRAM's pins face the logic in the middle. Its inner
edge (toward the spine) takes quads, grant, control, scan and the clock and returns
cull masks; its outer edge returns resolve beats. The outline is set from the cell
area at first synthesis so that the routed slice reaches 56% standard-cell
utilization, counted as standard cells over core area less macro area. Slices route on
M1 to M6, the top on M1 to M7. Long wires along the spine and margins use M4 and M6,
and M7 carries signals across the slices.

The global router gives no capacity on the layer just above a block's highest
obstruction when that layer is the top routing layer, so with the slice abstract as it
is, the top saw no M7 tracks over the slices (run t03). The top's flow therefore reads
a copy of the abstract without its M6 obstruction and blocks M6 over each slice with a
routing obstruction of its own. The hand-off abstract keeps the obstruction.

The west margin meets the spine at the most crowded point of the top. About 250 nets
leave the west margin, most of them into the first few um of the spine, beside the
spine's own traffic. When the global route's incremental reroutes after repair find no
room there, they take a net up the west margin, along the north margin and back down
over slice 0 on M7, at 2.6 times its length. So every driver of a net that leaves the
west margin is made at least an INVx3 or BUFx4 before the global route, and the global
route ends with a slew step of its own: the driver of each net still over the slew
limit is made one size stronger a round and only the nets that legalization touches
are rerouted, and a net whose driver has no larger size gets a BUFx12f at the far end
of its detour.

The last repairs of the top are an ECO on the routed database, on extracted
parasitics (``flow/scripts/top_eco.tcl``), between detailed routing and the finish
stage. It changes wires only where it must:

- A slice clock feed that arrives later than 30 ps before the top's register mean less
  the slice's insertion delay gets its buffers on the faster threshold, from the pin
  back. Flat timing reads every slice about 30 ps later than the top's view of its
  feed (the view's clock tree arcs leave out the derates and the slice's own
  parasitics), so the feeds aim early by that much.
- Cells on paths with less than 12 ps of setup, and the drivers of nets over the slew
  limit, go to the faster threshold of the same cell, whose outline and pins are the
  same. Clock tree cells keep theirs; a swap that leaves any hold path under 3 ps is
  undone. The 12 ps cover flat timing, which counts the port budgets from the mean of
  every register, the slices' among them.
- Where that is not enough, the slowest gate of a path is made one size stronger if its
  path gains and the worst slack does not fall, and a slew driver one size a round; a
  driver with no larger size gets a buffer at the far end of its net's detour.
- The paths across the levels are also judged as the project's flat timing judges them
  (``scripts/flat_timing.tcl`` on the stage's own netlist and extraction, each slice on
  its own, in ``func``). The top's view of a slice prices each input by one setup and
  one hold value, taken at a sharp edge; the slice's first cell behind a pin is a hold
  buffer whose delay grows steeply with a slow edge (run t15: +93.3 ps in the top's view,
  -23.9 ps flat, on one BUFx2 driving the pins of four slices). A path under 8 ps of
  flat setup at SS gets its top cells on the faster threshold and its driver into the
  slice one size stronger, a round at a time; a cell on a path under 5 ps of flat hold
  at FF is put back and left alone. Since commit ddb3929 the slice's views price each
  input at six input slews, with the derates (Slice views, below).
- A path under 3 ps of hold in the top's view gets its combinational cells on the next
  slower threshold of the same cell, from the endpoint back, until it reaches 3 ps; a
  swap that takes setup under the 12 ps margin is undone (commit b915858; run t23's
  detailed route left a scan hop at -1.2 ps at FF after the global route had read
  +12.0 ps).
- The slices' views give every signal input a slew limit of 280 ps (see Slice views
  below), so the top's own repairs, from the floorplan on, and the ECO's slew repair
  hold the edge at each slice pin like any other slew. Before the limit, the top drove
  some with up to 694.6 ps at SS (run t15). The stage reports the slice inputs over
  280 ps. A separate repair of those edges in the ECO alone (``ECO_SLICE_INPUT_SLEW``:
  a driver grows one size a round, or its net gets a buffer midway between driver and
  loads) is off: on run t15's database it sized 299 drivers and split 60 nets, and the
  reroute of 369 nets took 75 to 100 minutes (run t16).
- Route violations that the stage's detailed route leaves get up to two more passes on
  their nets, with each guide box grown by a gcell.
- Only the nets of the cells that changed size, and the nets that the route stage left
  with violations, lose their wires. The detailed router then routes the block in the
  global route's guides around every other wire; the cells that moved get guide boxes
  joining their new place to the old. The extractor rewrites the wires it reads, so
  each extraction runs in a process of its own on a written database.

Slice outline
~~~~~~~~~~~~~

The outline is computed by the floorplan script from the synthesized netlist. It adds
to the synthesized cell area the growth that is still to come: every flop becomes a
scan flop (SDFHx1 in place of DFFHQNx1), and the tree, hold buffers and repair then add
3.5% to the scan netlist, as in run s03. The core is the square whose area less the
four SRAMs holds that total at 56%, rounded down to two rows. At SLOTS = 5 this gives a
die of 110.70 um square (run s04). The SRAMs are 33.25 um wide, so the logic column
between the two SRAM columns is about 42 um wide, and the bands above and below the
SRAM stacks are about 6 um high.

The first outline assumed five hold buffers on every SRAM input and 10% more for the
tree and repair. Because the SRAMs are clocked ahead of the registers, few hold buffers
were needed, and that slice (run s03, 116.10 um) was routed at 46.4%.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's ports are timed against the mean clock arrival at its registers, with a
``BUFx4_ASAP7_75t_R`` driver and 5 fF on every port.

===========================  ======  ===================================================
Ports                        Budget  Reason
===========================  ======  ===================================================
all inputs                   30%     driven by the spine or margin register beside the
                                     inner edge: clock-to-output, up to 60 um of wire and
                                     a buffer take 110 to 150 ps
``resolve_*``, ``scan_out``  30%     to the margin register beside the outer edge
``cull_mask``                60%     about 500 um of repeated wire to the return collect
                                     register at the east end of the spine, the OR chain
                                     and setup; the slice keeps 40% (356 ps)
===========================  ======  ===================================================

Slice views
~~~~~~~~~~~

The slice's Liberty views are timing models written one corner per session
(``write_timing_model``), from the constraints' abstract mode, which drives no input,
since ``write_timing_model`` counts a driving cell into the view and the reader adds its
own. ``write_timing_model`` writes each input check as one value at an ideal edge
without the derates, and one clock-to-output table from the late analysis; in the
same session the flow measures each input's setup and hold again with the derates at
5, 20, 40, 80, 160 and 280 ps edges, and each output's early arrival at each load of the
table, and rewrites the view with the checks as tables over the input slew and a
second, early clock-to-output arc (``flow/scripts/view_arcs.tcl``, ``view_arcs.py``;
run s05). The top's views are written the same way. ``write_timing_model`` gives the
inputs no slew limit either. A stage after the last
view gives every signal input ``max_transition : 280`` (``flow/scripts/view_input_slew.py``),
and the top's views get the same. In run t17 the slice's wire from a pin to its first
cell added up to 23 ps at SS (the top's 10.5 ps), so a pin held to 280 ps keeps that
cell under the library's 320 ps. The top's repair then treats a slice pin like any
other load with a slew limit, from the floorplan on, and so does its sign-off.

Clocking
--------

There is one clock, ``clk``. The top's registers lie only in the strips between the
slices (the west and east margins, the spine, the vertical channels and the north and
south margins), and no horizontal clock wire can cross a slice, whose outline the top
blocks on M6. So the top's tree is built one strip at a time:

- Each strip has a root buffer where it meets the spine (the spine itself is cut into
  one strip per slice column, the north and south margins have theirs at their
  registers' mean), and the tree builder builds a tree inside each strip from its root.
- A trunk of BUFx16f repeaters at most 60 um apart runs from the ``clk`` port along the
  north margin and down the channel nearest the port to a hub buffer on the spine. From
  the hub, a repeater chain runs to each strip root along the spine, and up or down a
  channel and along the margin for the north and south margins.
- The target lies 20 ps after the strip whose registers come last. Every root gets
  BUFx4 delay buffers in front of it until its registers' mean is within about 15 ps
  of the target, and leaves that are still early inside a strip get delay buffers of
  their own. The 20 ps are for the two slices at the west end, whose feeds start at the
  trunk ahead of every strip's delays: with the target on the latest strip, no tap
  brought slice 4's feed to its wanted arrival (11.9 ps late at the tree stage of run
  t18, and +29.9 ps from the top's registers in flat timing at FF in run t17).

Slices take the clock from the same trunk and chains. Each slice's ``clk`` pin is
reached early by the slice's own insertion delay, so that registers on a cross-level
path are clocked within 30 ps of each other. Each slice pin gets a feed of its own:
BUFx16f repeaters at most 60 um apart from a tap on the spine or in a channel, and a
smaller buffer 5 um from the pin, whose size trims the arrival. The tap is chosen by
timing the feed. SRAM clock pins hang on the slice's register tree. There are no clock gates in this version: the wide pipeline
registers load on every cycle and their contents are qualified by valid bits.

Power
-----

Slices and their SRAMs are on VDD_SRT, the top on VDD, both 0.7 V, with a common VSS.
The IR-drop limit is 3% at 1.25 times the peak load, which is 2.4% at the workload's
load, shared as 1.8% at the top and 0.6% inside a slice. The peak load is the workload
run, with quads spread over all eight tiles at one per cycle.

Power grid
~~~~~~~~~~

The workload run draws 25.8 mW in each slice (run s04) and 12.7 mW in the top's own
cells (run t08), so at 0.7 V VDD_SRT carries 295 mA, VDD 18 mA and VSS both, 313 mA.
The top's share of the drop is 1.8%, 12.6 mV. Sheet resistances are those of the
sign-off extraction: 0.40 ohm per square on M7 to M9, 0.46 on M5, 11.8 ohm a cut on V4
and V5, 8.2 on V6 and V7 and 6.3 on V8.

- M9 straps are 1.96 um wide, just under the 2 um of M9.W.5, at 5 um pitch, the
  closest that pdngen keeps. Each 50 um bump period holds three VDD_SRT straps under
  the VDD_SRT bump, two VDD straps under the spine's VDD bump 12.5 um further, and five
  VSS straps under the VSS bumps of both kinds of row. A bump feeds every strap of its
  net under its 16 um pad. A strap has 0.20 ohm/um. The die is 41 um wider than nine
  periods, so single straps without a bump (VDD, VSS and VDD at the west end, two of
  VDD at the east end beside the resolve queue) shorten the way from M9 to the end
  channels.
- M8 runs 1.96 um straps at 10.8 um pitch across each slice row, in sets of VDD_SRT,
  VSS and VDD (ten sets a row), and one VDD and VSS pair along the middle of each
  horizontal channel. The row's VDD straps feed the vertical channels. M8 meets M9 in
  arrays of cuts at 114 nm.
- Over each slice, M7 straps of VDD_SRT and VSS (0.544 um at 10.8 um pitch) join the M8
  sets to the slice's M6 supply pins, with 4 by 7 cuts at 78 nm on every crossing.
- In the channels, M1 and M2 rails reach M5 straps (0.312 um, pairs at 5.4 um), and
  each M5 strap takes a stacked via up to every M8 strap of its net that crosses it:
  91 per net along each horizontal channel and 70 per net in each vertical channel of
  a row. Each stack has two rows of four cuts at 78 nm, since an M6 pad may be at most
  640 nm tall (M6.W.2), about 3.5 ohm a stack. The channels have no M6 straps: in run
  t08 an M6 strap of one net under the other net's M8 strap blocked the stacks of that
  net along whole channels, and the VSS drop reached 79%.
- The channel grid reaches 0.78 um from each slice, 0.3 um past the rows' own halo,
  so that the rails along the channels' edges get their vias. In run t09 the VSS rails
  along both edges of the spine had none and dropped 22%.

An own estimate with OpenROAD's analyzer on the placement of run t09, the top's power
spread evenly over its cells and each slice at 25.8 mW, against the sign-off figures of
run t09 (whose grid had 0.12 um M5 straps, 1.6 um M8 straps, no end straps and the
spine's edge rails unconnected):

==========  ===============  =================  ===========================
Rail        t09, sign-off    t09, own estimate  This grid, own estimate
==========  ===============  =================  ===========================
VDD         2.85%            1.60%              0.89%
VSS         22.05%           2.13%              1.50%
VDD_SRT     at most 1.8%     1.77%              1.64%
==========  ===============  =================  ===========================

The estimate reads VDD lower than sign-off, which weighs the top's power by activity
(1.8 times at the worst point of t09), and it did not see the unconnected edge rails.

Test
----

Slice and top chains are kept apart, each on its own ``scan_in`` and ``scan_out``
pair: four chains per slice and four in the top. The nine clamp enable registers and
the top reset register, which feeds them, stay off the chains.

The top's tree reaches each slice's ``clk`` pin early by the mean of the slice view's
clock-to-register arcs (179 ps at the slow corner in run t08), since the view gives a
range rather than one insertion delay.
