Design review
=============

The plan was reviewed against the requirements before design work started. The
reviewers worked concrete cases through it and reported only faults they could show.
A second reading of the plan added three cases (S1 to S3), and the specification
itself raised a few more while it was written (P1 to P4). Each row gives the failing
case, its severity, the fix and the test or run that covers it. Test names are the
bench's tests (``+test=NAME``). The sign-off allows twelve runs, so three runs hold two
tests each: ``two_tile`` also runs ``latency``, ``hazard`` also runs ``config`` and
``reset_top`` also runs ``reset_min``.

The two changes made after RTL freeze to close timing in run t08 (the cull credit
returned through a register beside the cull queue, and a clamp enable register for each
slice) were reviewed the same way. Rows C1 to C4 are the faults found. Rows N1 to N3
list the cases worked without a fault, so that the table shows what the review
covered. Cycle-level cases were run in a scratch bench, not kept in the repository,
beside the top bench.

The two changes made for run t10 (the resolve credit returned through a register beside
the resolve queue, and ``srt_clamp`` registered once beside its pin) were reviewed in the
same way. Rows C7 to C9 are the faults found, all in the text, and rows N4 to N6 the
cases that hold. The scratch bench ran the changed RTL and the RTL before the change
side by side under the same stimulus, on Verilator, and a four-state case on Icarus.

The tile sequence number of release 1.2 (Interface specification, section Tile
sequence number, and Specification, section Tile sequence counter) was read in full,
with the RTL of the counter and the resolve arbiter and the resolve queue, power control
and top around them. Rows C10 to C15 are the faults found and rows N7 to N11 the cases
that hold. A scratch bench on Verilator ran the changed RTL and the RTL before the change
side by side under the same stimulus, with a model of the blend unit that counts the
headers it takes and compares each number with its count. It ran 258 tiles through the
wrap, ``rst_n`` for two and three edges at 48 points of a resolve, ``rst_n`` for two
edges at each edge from two before to twelve after the edge that registers a header's
start token (``resolve_ready`` high and low), ``rst_n`` with a header or a last pixel
beat waiting at the port under every pattern of ``resolve_ready`` at the two low edges,
the clamp and ``srt_rst_n`` each at 53 points of a resolve and at the same 15 edges
around a start, 20 tiles offered under the clamp, and one tile resolved twice. Also run
were ``make sim`` (the 12 runs of the top bench) on the changed RTL and on the RTL
before it, the RTL item of ``make verify-reset`` (four-state, Icarus), and a stand-alone
Yosys mapping of ``oit_tile_sequence`` onto the ASAP7 RVT cells. The RTL has no scan
chains, so shift was read in the scan flop swap and one state that a shift can leave was
forced in the scratch bench. Not run: the flow's synthesis of the top, any layout or
timing, the scan shift simulation (it needs a routed top) and any ECO.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tiles (0,0) and (4,0) map to the same slice under fixed ownership; alternating
       quads wait for a resolve whose TILE_END is queued behind them, so
       ``quad_ready`` stays low.
     - serious
     - Open-tile table in the top; a new tile takes any free slice; with eight open the
       oldest is ended; TILE_END of a tile not open is dropped.
     - ``two_tile`` (tiles sharing low bits), ``tile_end`` (nine tiles, TILE_END never
       opened)
   * - R2
     - At SLOTS = 5 a pixel beat with a pixel index needs 132 bits.
     - serious
     - No pixel index; a header beat and 256 pixel beats in a fixed order; 125 bits at
       SLOTS = 5.
     - elaboration and a short bench run at SLOTS 3, 4 and 5
   * - R3
     - TILE_END one cycle after the last quad lets the reader race that quad's write.
     - serious
     - TILE_END is spaced like a quad, and the reader's first read comes three edges
       after it captures TILE_END, after the tile's last write.
     - ``tile_end`` (quad then TILE_END at gaps 1 to 4 on one address, then a new
       tile there)
   * - R4
     - A zero-coverage helper pixel pushes a visible fragment into the tail merge.
     - serious
     - A pixel with zero coverage is not inserted and returns a zero cull byte.
     - ``hazard`` (zero-coverage pixels into full lists)
   * - R5
     - Quads accepted around a reset are lost or reach a slice still in reset.
     - serious
     - Bypass only under the clamp; ``quad_ready`` low while any reset stage is
       asserted and until an accepted quad reaches slices out of reset.
     - ``reset_top``, ``reset_slice``, ``reset_min``
   * - R6
     - A slice reset or clamp mid-resolve leaves the arbiter waiting for a last flag.
     - serious
     - The top completes the tile with empty beats and frees the entry.
     - ``reset_slice``, ``power`` (clamp mid-resolve)
   * - R7
     - Case analysis on the clamp enable in ``func`` leaves its switching untimed.
     - serious
     - The clamp enable is free and timed in ``func``, held only in ``slices_off``.
     - top timing in ``func`` listing paths from the clamp enable register (not run yet)
   * - R8
     - About 330 long wires cross the spine between slice columns 1 and 2; it has about
       260 tracks.
     - serious
     - Resolve beats return on the north and south margins; the spine keeps about 205
       wires.
     - the top's global route with zero overflow (not run yet)
   * - R9
     - SRAM power counted twice (Liberty plus a locked macro figure).
     - serious
     - No macro power in the limits; the Liberty's 1.345 pJ a clock edge stands.
     - the slice's power run (s03: 3.2 mW a SRAM from the Liberty); the top's not run yet
   * - R10
     - The locked cell counts are twice the estimates.
     - note
     - None; the count is a ceiling. SLOTS is chosen at first synthesis.
     - cell counts at SLOTS 3, 4, 5 in the run records
   * - R11
     - The gap-2 forward compared the bank, not the address, and dropped the valid bit.
     - minor
     - Compare quad x and y; forward the valid bit with the record.
     - ``hazard`` (fresh tile at gap 2)
   * - R12
     - Two readings of utilization.
     - minor
     - Standard cells over core less macros; the README names which figure it
       compares.
     - the slice utilization check (s03)
   * - R13
     - SRAM inputs need 50 ps of hold at every corner.
     - minor
     - The outline leaves room for hold buffers beside the pins.
     - slice after hold repair (s03: 1,111 hold buffers, utilization 46.4%)
   * - R14
     - No clock budget between top and slice registers.
     - minor
     - Cross-level registers within 30 ps; about 6 ps of hold kept for flat timing.
     - flat timing script (written, not run: needs the routed top)
   * - R15
     - Case analysis on ``scan_en`` hides shift paths from repair.
     - minor
     - The flow reads a constraint file with ``scan_en`` free.
     - the slice flow's constraint file
   * - S1
     - T0 to T7 open, TILE_END(T5), then a quad of T8: ending the oldest (T0) although
       slice 5 will soon be free splits T0 into two lists.
     - serious
     - Ended entries take no quads; a new tile waits for an ended one before the
       oldest open tile is forced.
     - ``tile_end``
   * - S2
     - Slice reset while tile A streams and tile B waits: B's slice forgot its tile
       end, so the resolve port hangs.
     - serious
     - A slice reset or clamp marks every tile in the table lost; the top completes
       each from its table (header if unsent, then empty beats) at its turn, without
       the slice.
     - ``reset_slice`` (second TILE_END queued)
   * - S3
     - ``srt_idle`` could rise while ended tiles still wait for the blend unit.
     - serious
     - ``srt_idle`` is high only with no tile open, ended or streaming and nothing on
       its way to a slice.
     - ``power``
   * - P1
     - With the header beat in the slice, a tile whose slice was reset has no header.
     - minor
     - The top sends every header beat from its table; the slice sends pixel beats
       only.
     - ``reset_slice``, ``power``
   * - P2
     - A quad in the dispatch or spine register when a slice reset starts reaches the
       freshly reset slice after the top has closed its tile, leaving stale records.
     - serious
     - While a slice reset is in progress the top issues nothing to slices and kills
       the quads in those registers; they get all-pass masks.
     - ``reset_slice``, ``reset_min``
   * - P3
     - A clamp raised and cleared without a slice reset leaves the slices' records of
       tiles that the top has closed.
     - note
     - The power-up sequence resets the slices before the clamp is cleared; the
       specification states it.
     - ``power``
   * - P4
     - Three tiles in turn give a slice a gap of three, which the accept rule forbids.
     - note
     - None. Since row C1 the quad waits for the fifth cycle after its slice's last
       packet, so three tiles in turn run at three quads every five cycles. Only the
       two-tile rate is specified.
     - ``random``
   * - C1
     - Two alternating tiles at one quad per cycle, ``cull_ready`` low until all 16
       credits are taken, then high for one edge (``k``), low for one and high from then
       on. The credits come back at ``k+1`` and ``k+3``, so tile A goes to slice 0 at
       ``k+2`` and tile B to slice 1 at ``k+4``. From then on every quad finds its slice
       three cycles after that slice's last quad and waits a cycle (A at ``k+6``, B at
       ``k+8``), and the input stays at 50 quads per 100 cycles with ``cull_ready`` high
       for as long as the source keeps the input buffer full. One idle input cycle
       between the first quads of the two tiles does the same. The previous RTL gives 50
       as well, so the fault is in the dispatch rule and the credit loop only reaches
       it. Eight tiles are not affected.
     - serious
     - Fixed in the dispatcher: a quad refused under the three-cycle rule waits for the
       fifth cycle after its slice's last quad instead of the fourth, which puts the two
       slices one cycle apart again (Specification, Open-tile table and dispatch).
       ``cull_stall`` now runs both lock cases on every pair of slices, each slice
       leading once, and checks the exact gaps of the first quads (2, 3, then 1) as well
       as the rate, since a rule missing on one slice alone still recovers to full rate
       a cycle late.
     - ``cull_stall``
   * - C2
     - The isolation strategy of the UPF still names ``clamp_enable``, which now drives
       only the input stage, the dispatcher and the tile table. The clamps of slice
       ``s`` are driven by ``slice_clamp_enable[s]``. The floorplan's UPF check only
       asks that the signal is a net of the top, so it passes, and the handed-off power
       intent declares an enable that drives none of the isolation gates.
     - serious
     - Fixed: one slice domain and isolation strategy per slice, each naming its own
       ``slice_clamp_enable[s]``. The floorplan's UPF check traces each strategy's
       signal to the clamp gates on its slice's outputs, and the Integration notes
       (Power intent) follow.
     - the floorplan's UPF check, seen failing on the earlier UPF and on one with two
       enables swapped
   * - C3
     - Power-up with ``srt_rst_n`` sampled low at edges ``a`` and ``a+1`` (the minimum)
       and ``srt_clamp`` sampled low at ``a+2``, the edge that samples the release. All
       nine clamp enables fall at ``a+2``, but the slice's own reset register is low
       only after ``a+2`` and ``a+3``, so the slice output registers see their first
       reset edge at ``a+3`` (scratch run: enables low after edge 105, slice 0's reset
       register low after 105 and 106). For one cycle the slice's power-up state passes
       the clamps into the cull and resolve chains, and a bypassed quad whose mask is
       collected in that cycle can report culled samples. The same held with one
       register. The Specification (Power-down and power-up) and the Interface
       specification (Power control) say only that ``srt_clamp`` is cleared after the
       release.
     - serious
     - The rule is now stated in both specifications: ``srt_clamp`` may be sampled low
       no earlier than the edge after the first edge at which ``srt_rst_n`` is sampled
       high. With the minimum reset, that is the slice's first reset edge.
     - ``make release-isolation-sim``, item earliest: the four-state simulation of the
       final netlists clears the clamp at the earliest edge allowed and passes; one
       edge earlier the slices' unknown state reached ``u_cull_return`` (t08
       netlists)
   * - C4
     - The Interface specification (Resets) and the Specification (Resets) say that
       ``quad_ready`` is low while ``rst_n`` is low. ``quad_ready`` is registered, so it
       is still high at the first edge that samples ``rst_n`` low, and a quad offered
       then is taken and cleared by the reset without a mask.
     - minor
     - Fixed: the ``rst_n`` pin gates the registered ``quad_ready``, so no quad is taken
       at an edge that samples the reset, as the requirements ask of every port. Both
       specifications say so. The gate is the block's only input-to-output path, and
       ``rst_n`` now enters on the west edge beside ``quad_ready``.
     - ``reset_top`` and ``reset_min`` (traffic runs through each reset, and the
       scoreboard expects no mask for a quad taken at the first low edge)
   * - C5
     - The four-state simulation of the final netlists (release checks) drives the
       slices unknown through a power-down and power-up. ``scan_out`` is unknown from
       cycle 8 in functional mode, since the chains' last flops have no reset, and the
       requirements allow no unknown output. The Interface specification called
       ``scan_out`` undefined with ``scan_en`` low.
     - serious
     - Fixed: every chain ends in an AND with ``scan_en`` (in the RTL for the slices'
       chains, at scan insertion for the top's), so ``scan_out`` is 0 outside shift.
     - ``make release-isolation-sim`` on the next routed top; scan shift simulation
   * - C6
     - Run t09: the resolve header's tile ran from the arbiter's selection (east end) to
       the table's read mux (west end) and back to the resolve queue in one cycle, 31 ps
       short after routing. Worked through the arbiter: the header is pushed at
       ``s+4`` after the start edge ``s``, the selection holds from ``s+1`` until the
       entry is freed, and a freed entry is never read again before the next start.
     - note
     - The table registers its read; the header sees the tile selected at ``s+3``, the
       same as at ``s+1``.
     - ``tile_end``, ``two_tile``, ``random`` (header tile checked against the model)
   * - N1
     - Credit loop. Two and eight tiles at one quad per cycle with ``cull_ready`` low
       once for 1 to 40 cycles, alternating for 100 cycles, in bursts of 2 low and 5
       high, and in 400 random patterns of lows up to 12 cycles. In every cycle the
       counter, the dispatch register, the expected-return line, the queue and the
       credit register added up to 16, and the store never held more than 15 entries.
       The rate came back to 100 in every case but C1, and the uncontended latency was
       10. At one quad per cycle the counter holds 6 after each edge, so 5 credits are
       spare, as specified. A full stall held exactly 18 quads (143 times in the
       scratch run of ``cull_stall``), and the first quad after it was taken at ``k+3``.
     - no fault
     - none needed
     - ``two_tile``, ``workload``, ``cull_stall``
   * - N2
     - Resets. ``rst_n`` alone, ``srt_rst_n`` alone and both, for 2 to 4 edges, with
       masks queued and a cull transfer at the first low edge. The sum stayed 16 in
       every cycle, ``rst_n`` left 16 credits and an empty queue, and no quad was taken
       while the top's reset register was low. The slice reset touched no credit.
     - no fault
     - none needed
     - ``cull_reset``, ``reset_top``, ``reset_slice``, ``reset_min``
   * - N3
     - Clamp enables. The nine registers were compared in every cycle of every scratch
       run, including a power-up, a one-cycle ``srt_clamp`` pulse in traffic and
       ``rst_n`` while clamped, and never differed. The central and slice registers
       change at the same edge, so bypass, the tile table's end of every entry and the
       clamps switch together as with one register. The synthesized top of this change
       has the nine plain flops, the credit register and the counter under the names
       that the Specification gives. The new paths from ``srt_clamp`` and the reset
       register to the registers beside the slices have not been timed, since no
       placed top of this RTL exists yet.
     - no fault
     - none needed
     - ``power``, the isolation check (one register per slice), top timing of the next
       run
   * - C7
     - The clamp term of ``quad_ready`` now comes from the clamp request register, one
       edge behind the reset pins. The Interface specification (Resets) gives ``b+2``
       as the first accepting edge after ``rst_n`` when ``srt_clamp`` is sampled high
       from edge ``b-1`` on. In the scratch run the quad was taken at ``b+2`` with
       ``srt_clamp`` first sampled high at ``b-2``, ``b-1`` or ``b``, and at ``b+3``
       when first sampled high at ``b+1``, so the stated condition is one edge too
       early and a check written from it fails at ``b``. With ``srt_clamp`` first
       sampled high and ``srt_rst_n`` first sampled low at the same edge ``e``, no quad
       is taken at ``e+1`` (the RTL before the change took one there, in bypass), and
       the text does not say so. Every quad taken on the clamp term carried the bypass
       bit, since the term and that bit load from the same cycle of the request
       register.
     - minor
     - No RTL change. The Interface specification (Resets) should read "``b+2`` if
       ``srt_clamp`` is sampled high at edge ``b``" and state that the clamp term
       is ``srt_clamp`` as sampled one edge before the reset pins, so that a clamp
       raised at the edge that first samples ``srt_rst_n`` low leaves ``quad_ready``
       low at the next edge.
     - ``reset_top`` (``srt_clamp`` high at the first edge after the resets, then
       from the second), ``power``
   * - C8
     - The text of the resolve credit return is incomplete. The Interface
       specification (Resets) lists the cull credit register among the registers that
       ``rst_n`` clears and says that the same register restarts the cull count at 16,
       but names neither the resolve credit register nor the resolve count of 8. The
       new row for ``resolve_ready`` low (Where requests meet) says the stream keeps
       one beat per cycle while ``resolve_ready`` is high. That holds from a tile's
       first pixel beat to its last, but a tile that starts from idle waits 7 cycles
       after its header for its first pixel beat, in the RTL before the change as
       well, and 4 cycles stay empty between tiles.
     - minor
     - No RTL change. Add the resolve credit register and the count of 8 to the
       Resets text, and limit the one-beat-per-cycle sentence to the beats from a
       tile's first pixel beat to its last.
     - ``backpressure`` (resolve port stalls, checked from pixel beat 1 on),
       ``reset_top``
   * - C9
     - The Integration notes (Power-down and power-up) say that with the clamp sampled
       low one edge before the earliest allowed edge, unknown values from the unreset
       slices reach the top's cull return registers. That was seen on the t08
       netlists, whose clamp enables sampled the pin. The enables now fall one edge
       later. In a four-state RTL run on Icarus, with the slice output registers
       forced unknown while the rail was off and ``srt_rst_n`` sampled low at ``a``
       and ``a+1``, the changed RTL stayed known with ``srt_clamp`` first sampled low
       at ``a+2`` and let unknowns into the resolve arbiter's request register only
       when first sampled low at ``a+1``. The RTL before the change did so at ``a+2``. The rule itself (``a+3``
       at the earliest) still holds, with one edge more margin.
     - note
     - No RTL change and no change to the rule. The sentence in the Integration notes
       should name the netlists it was seen on, or be measured again on the next
       netlists.
     - ``make release-isolation-sim`` on the next routed top, item earliest, run by
       hand also one and two edges earlier
   * - N4
     - Resolve credit loop. Eight tiles of 4 or 8 quads each, back to back, with
       ``resolve_ready`` high, alternating, in 30 patterns of 1 to 3 low and 1 to 10
       high, low for 30 then a single high and a single low, and random at 50 to 95%.
       In every cycle the counter, the tokens on the beat line, the queue's entries
       and the credit register added up to 8, and the queue's store never held more
       than 7. The 86,352 beats came out in the same order and with the same contents
       as from the RTL before the change. After a tile's first pixel beat no cycle with
       ``resolve_ready`` high lacked a beat, and with ``resolve_ready`` high the tiles
       followed each other 5 edges apart, as before. With ``resolve_ready`` toggling
       the stream took at most 8 cycles more per eight tiles, at the tile changes. A
       credit is reused every 7 cycles, so one of the 8 is spare. The syntactic change
       in the cull chain lets Icarus compile the top, which it refused before
       (``step`` in a constant expression), and changes no beat or mask.
     - no fault
     - none needed
     - ``backpressure``, ``workload``
   * - N5
     - Resets with resolve traffic. ``rst_n`` for 2, 3 and 4 edges at 12 phases of
       the stream, with ``resolve_ready`` high at the first low edges in 24 of the 36
       cases, so that a transfer there could leave a credit in the register as the
       reset came. The register, the counter and the queue clear at the same edges,
       the sum was 8 in every cycle with ``rst_n`` high, the counter read 8 two edges
       after the release, and eight further tiles then completed with 256 pixel beats
       each. With the register's reset removed, 8 of the 36 resets left 9 credits, so
       the check sees the fault. In 24 further cases ``srt_rst_n`` or a full clamp
       cycle (clamp, ``srt_rst_n`` pulse, clamp cleared) came mid-resolve with
       ``resolve_ready`` random. Every tile completed with 256 pixel beats, the beats
       matched the RTL before the change, and the counter was 8 at idle.
     - no fault
     - none needed
     - ``reset_top``, ``reset_min``, ``reset_slice``, ``power``
   * - N6
     - Clamp request register. With ``srt_clamp`` first sampled high at edge 17 the
       nine enables were 1 after edge 18 and equal in every cycle of every run, so the
       rail may go off at ``e+2`` as specified. The rail-on rule needs nothing new,
       since the enables stay 1 until the edge after ``srt_clamp`` is first sampled
       low, which the rule places after the slice reset. Every quad taken on the clamp term
       alone (18, at a clamp rise on the edge that first samples ``srt_rst_n`` low and
       after ``rst_n`` with the clamp on) carried the bypass bit. With the term taken
       from the pin as before and the enables from the request register, two quads
       were taken without it, so the term must lag the pin as it now does. Run t11,
       still running when it was read, keeps ``u_power_ctrl/srt_clamp_q$_DFF_P_`` as a
       plain flop, and its floorplan log reports 2929 flops swapped and 11 kept off
       the chains (nine clamp enables, the reset register and the request register).
       Its detailed placement puts the register at (208.0, 246.5) um, beside the
       ``srt_clamp`` pin at (209.0, 250.5) um. In ``slices_off`` the case analysis still matches exactly the nine
       clamp enable flops by name and holds them at 1. The request register then
       drives only their D pins and the clamp term of ``quad_ready``, both timed as in
       ``func``, so nothing needs to be held. Its skew against the port limit has not
       been timed, since that run was still in clock tree synthesis.
     - no fault
     - none needed
     - ``power``, ``reset_top``, the scan shift simulation, top timing of the next run
   * - C10
     - A lost tile keeps the count. Tiles 1 and 2 ended, the clamp first sampled high
       while tile 1 is at pixel beat 81 (its header, 123, already transferred) and tile
       2's header is unsent. A quad of tile (9,9) is then bypassed and its TILE_END
       dropped under the clamp, and tile 3 ends after the power-up. Headers 123, 124 and
       125 come for tiles 1, 2 and 3. Tile 1 is completed with empty beats, every beat of
       tile 2 has a count of 0 although its quad covered pixel 0, as for a tile without
       fragments, and tile (9,9) never comes. The blend unit's own count agreed with
       every number, at all 53 points of the clamp and of ``srt_rst_n``, and a tile
       resolved twice after its first copy ended took 0 and 1. The number is the count
       that the blend unit keeps itself, so it can differ only after ``rst_n`` or where a
       header is lost or repeated on the way to the blend unit. The Specification gives
       as the reason for the change that the blend unit cannot otherwise see a tile that
       is missing or repeated, and the Interface specification (Tile sequence number)
       says that the count shows one. Neither holds for the losses that the
       specification itself defines.
     - serious
     - Decide what the blend unit must see. If it is the link alone, both
       specifications should say so and drop the claim. If it is a lost tile, add a lost
       flag to the tile's last pixel beat (bit 125, now 0), set when the top wrote any of
       the tile's pixel beats as an empty beat, which covers a tile lost before and
       after its header. A tile whose packets were all bypassed has no header in either
       case, and the Interface specification should say that only the all-pass masks of
       the cull port show it. Done: both specifications now say that the number shows a
       header lost or repeated on the way and a one-sided reset, not a tile that the block
       completed empty, and that a bypassed tile shows only in its masks. The lost flag is
       not added in release 1.2 and is listed as open.
     - ``+test=sequence`` with the clamp and ``srt_rst_n`` before a header's start, in
       its line, at its transfer and mid-tile, checking the numbers and the lost flag
       if it is added
   * - C11
     - The RTL change fails every run of the top bench. ``make sim`` on the changed
       RTL passes 0 of 12 runs, and all 162 errors are "header beat ... has bits outside
       its fields", the scoreboard's check that a header is 0 outside tile x and y. On
       the RTL before the change the same bench passes 12 of 12. The landing checks run
       the bench, so they fail from this change on.
     - serious
     - The scoreboard takes bits 31:24 of a header and compares them with its own count
       of headers since ``rst_n``. It lands with the RTL change, since a bench that
       accepts any value there cannot check the number. Done: the model numbers every
       header and the bench checks it on every run, with the run ``sequence``.
     - ``make sim`` (every run), ``+test=sequence``
   * - C12
     - The Specification says that the change is made as an ECO on release 1.1's routed
       top. No release 1.1 is named anywhere (the README names release 1.0, commit
       55a9f4c), and the RTL change edits the frozen RTL in place (``oit_pkg``,
       ``oit_resolve_arbiter``, the new ``oit_tile_sequence``) and adds the new file to
       the top's flow and design file lists. ``make signoff`` from this commit therefore
       rebuilds the top from the new RTL through the whole flow. There is no ECO script,
       no RTL patch applied to a copy and no ECO sign-off configuration with a frozen
       table, and make no longer rebuilds the released top's database from this checkout.
       The requirements for an ECO ask for the reverse.
     - serious
     - Either keep the RTL and the top's flow files as released and put the change in a
       patch under ``eco/`` that make applies to a copy, with an ECO script on the
       released top's routed database and a sign-off configuration of its own (the same
       limits, a frozen table and its own targets), or, if release 1.2 is a full
       rebuild, drop the ECO sentence and name the release that it starts from.
       Done as an ECO, with the RTL kept once: release 1.1 is built from the
       repository's history at its commit, its routed top is the start of a scripted
       ECO stage that applies a patch under ``eco/`` derived from synthesis of the new
       RTL, and the top's sign-off has a frozen table against release 1.1's routed top.
     - ``make signoff`` from a fresh clone, the ECO included
   * - C13
     - The Interface specification (Tile sequence number) leaves the blend unit's side of
       ``rst_n`` open. With the start token of tile 2's header registered at edge ``s``,
       ``resolve_ready`` high and ``rst_n`` sampled low at ``s+4`` and ``s+5``, the header
       (number 2) is written at ``s+4``, transferred at ``s+5`` and followed by no pixel
       beat, and the next header carries 0. With tile 3's last pixel beat waiting on
       ``resolve_ready`` low and tile 4's header (number 3) in the queue's store behind
       it, ``rst_n`` for two edges ends tile 3 after 255 pixel beats without a last flag.
       The row for a waiting header says that it is cleared, which holds only with
       ``resolve_ready`` low at both low edges. With it high at either, the header is
       transferred there with its old number. The text does not say that a tile can end
       at any beat, nor when the blend unit restarts its count, which needs ``rst_n`` or
       a reset asserted with it at the blend unit.
     - minor
     - No RTL change. State that ``rst_n`` can end a tile after any beat, its header
       included, without a last flag, that a waiting header is transferred with its old
       number if ``resolve_ready`` is high at either low edge, and that the blend unit
       restarts its count at 0 for the first header transferred after the last edge that
       samples ``rst_n`` low. Done in the Interface specification (Tile sequence number).
     - ``+test=sequence`` (``rst_n`` for two edges at each edge from a header's start
       token to its transfer, ``resolve_ready`` high and low at each low edge, a last
       pixel beat waiting)
   * - C14
     - After a shift, the resolve queue's output register and its valid flag hold chain
       bits, and transfers at the first two edges that sample ``rst_n`` low complete
       normally. With the output entry forced in the scratch bench to a header of tile
       (77,0) with bits 31:24 at 90 and ``resolve_ready`` high, the blend unit took that
       header at the first low edge, for a tile that never existed, and a header
       numbered 0 came after the reset. The Interface specification (Scan and Tile
       sequence number) asks only for ``rst_n`` before packets are offered.
     - minor
     - No RTL change. State that after a shift a transfer on the resolve or cull port
       at either of the first two edges that sample ``rst_n`` low can carry chain bits,
       so the blend unit and the dispatcher hold their ready low, or are in reset, until
       both edges have passed. Done in the Interface specification (Scan).
     - the scan shift simulation of the next routed top, extended by a reset with
       ``resolve_ready`` high
   * - C15
     - The Specification (Tile sequence counter) gives 45 cells as 8 registers, a
       7-gate carry chain and 8 selects, which is 23. A stand-alone Yosys and ABC mapping
       of the module onto the ASAP7 RVT cells (not the flow's script) gave 48 cells, 8
       flops and 40 gates, with the increment, the reset and the select merged.
     - note
     - Give the count from the top's synthesis log of the run that builds the change,
       with its cells as synthesized, or the count alone. Done: 53 cells (8 registers,
       45 gates), as the patch lists them.
     - the top's synthesis record of that run
   * - N7
     - Wrap. 258 tiles of one quad each with ``resolve_ready`` high. The headers carried
       0 to 255 and then 0 and 1, the counter held 2 afterward, and every tile had 256
       pixel beats with the last flag on the 256th.
     - no fault
     - none needed
     - ``+test=sequence`` (more than 256 tiles)
   * - N8
     - ``rst_n``. In every case a header written at or before the first low edge and
       transferred at that edge or the next carried its number from before, a header
       still in the arbiter's line at the first low edge never appeared, nothing of an
       earlier tile came after the second low edge, and the counter read 0 after it. A
       quad offered from the release was taken at ``b+3`` (``b`` the first edge that
       samples ``rst_n`` high) after resets of two and three edges, in 96 cases, and its
       tile's header carried 0 and the next tile's 1.
     - no fault
     - none needed
     - ``+test=sequence``, ``reset_top``, ``reset_min``
   * - N9
     - Clamp, ``srt_rst_n`` and ``slices_off``. With the clamp (followed by the power-up)
       or ``srt_rst_n`` alone before a header's start, in its line, after its transfer and
       mid-tile, every ended tile had exactly one header, lost or not, and the numbers
       ran on without a gap or a repeat. With 20 tiles offered under the clamp, the state
       that ``slices_off`` times, no header came and the counter kept its value, and the
       first tile after the power-up took the next number. The tile offered from the
       release of ``srt_rst_n`` did the same.
     - no fault
     - none needed
     - ``+test=sequence``, ``reset_slice``, ``power``
   * - N10
     - Everything else at the port. Across the scratch runs, 271,295 transfers, 1,152 of
       them headers, came at the same edges and with the same bits as from the RTL before
       the change, apart from bits 31:24 of the headers. A pixel with two fragments sent
       slot 1's mask in bits 31:24 (``F0``). The four-state reset simulation on the RTL
       passed with no output unknown.
     - no fault
     - none needed
     - ``+test=sequence``, ``make verify-reset``
   * - N11
     - Shift, read only. The top's scan flop swap takes every flop but the clamp
       enables, the reset register and the clamp request register, so the eight counter
       flops go on a top chain and load chain bits in shift, as the Interface
       specification says. The reset register stays off the chains and the counter's
       reset is in its D input, so ``rst_n`` for two edges after a shift clears it with
       the queue, as in N8. Not simulated, since the RTL has no chains.
     - no fault
     - none needed
     - the scan shift simulation of the next routed top
