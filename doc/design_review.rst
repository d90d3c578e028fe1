Design review
=============

The plan was reviewed against the requirements before design work started. The
reviewers worked concrete cases through it and reported only faults they could show.
A second reading of the plan added three cases (S1 to S3), and the specification
itself raised a few more while it was written (P1 to P4). Each row gives the failing
case, its severity, the fix and the test or run that covers it. Test names are the
bench's runs (``+test=NAME``).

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
