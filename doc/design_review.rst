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
     - None; the quad waits a cycle. Only the two-tile rate is specified.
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
