e01: the tile sequence number as a functional ECO on release 1.1's routed top
==============================================================================

Run e01 made release 1.2's change, the tile sequence number in the resolve port's header
beat (Interface specification, section Tile sequence number), as a functional ECO on the
routed top, and signed it off. It ran the ECO's stages (``make oit_top-eco-views_limit``)
in a working build whose ``build/r11`` was a copy of run t23's build, the layout that
release 1.1 (run r02) made again byte for byte (``runs/r02_release.rst``). It is the
working run of the ECO stage, at commits from ee85bc0 on; release 1.2 itself is one
``make signoff`` from a fresh clone (run r03), whose record follows it.

.. image:: e01_oit_top_eco.png

The routed top after the ECO: the 53 new cells (bright green, in the green frame) sit in
the spine between slices 3 and 7, beside the resolve arbiter's queue-write gates and
the resolve queue's input buffers.

The patch
---------

``eco/tile_sequence.patch`` is written by ``eco/make_patch.py`` from the top's synthesis
of the new RTL (module ``oit_tile_sequence``, instance
``u_resolve_arbiter/u_tile_sequence``) and from ``eco/tile_sequence.joins``, which says
by hand where the module's ports meet release 1.1's nets. The ECO's start stage writes
the patch again from the synthesis of its own run and stops if it differs from the
committed one.

- Cells added: 53, as synthesis mapped the module: the 8 registers
  (``number_q[0..7]``, DFFHQNx1 at synthesis, SDFHx1 after the ECO's scan swap, as in
  the flow's scan insertion) and 45 gates (the increment with the reset folded into
  each register's input, and the select of bits 31:24 of the queue's write data).
- Nets changed: the 8 nets ``resolve_push_data[24..31]``, the arbiter's write data into
  the resolve queue, each split: its AOI21 driver moves to a new net (the module's
  ``beat_bits``) and the new select drives the old net, whose loads stay as they were.
- Joins, each to the copy of the named net whose driver is nearest to the split
  drivers: ``reset_n`` to ``u_resolve_queue/net5037`` (a buffered copy of the top's reset,
  driven 38.8 um away); ``header`` to ``u_resolve_queue/net5017`` (a copy of
  ``resolve_push_data[124]``, the entry's header flag, 35.4 um); the scan enable to
  ``net6997`` (6.3 um).
- Clock: all 8 registers on leaf buffer ``clkbuf_4_15__f_clk_strip_spine3`` of the
  spine's strip, 3.6 to 6.3 um from each.
- Scan: the 8 registers join top chain 34 just ahead of
  ``u_resolve_arbiter/south_beat_q[67]``, the chain's flop nearest to them; chain
  lengths 732, 732, 740 and 733 (from 732, 732, 732 and 733). The top's scan simulation
  passes with the new chain file and fails with release 1.1's (``make verify-scan-top``,
  which since commit c1d1ef5 drives the top's chains on their own ports).
- Placement: 1,091 fill cells taken out of a 35.0 x 30.5 um window round the new
  cells' places, the new cells legalized with every other cell locked, at most 2.2 um
  from the places found by averaging their nets' pins; the window filled again.
- Routing: the 66 nets that the patch touched lost their wires and got guide boxes over
  their pins; the detailed router ran four passes (281, 97, 83, then 0 violations).
- The stage's own check: all 29,163 start cells but the fill in place, with their
  orientation and cell unchanged.

The frozen check of the sign-off (against release 1.1's ``6_final.odb``; ports, pins,
pin order, outline and placement kept) passed with its figures: cells added 53,
removed 0, resized 0, moved 0, nets rerouted 85.

Timing before and after
-----------------------

Sign-off's worst paths of the top, release 1.1 (run r02) against the ECO'd top (run
e01), in ps:

==============================  ===========================  ===========================  =================================
Check (modes)                   r02                          e01                          Worst path (the same in both)
==============================  ===========================  ===========================  =================================
setup SS (func, slices_off)     +15.2                        +15.4                        ``scan_in[16]`` into slice 4
setup TT (func, slices_off)     +109.5                       +109.6                       ``cull_ready`` to the cull queue
setup FF (func, slices_off)     +154.3                       +153.8                       ``cull_ready`` to the cull queue
output setup SS / TT / FF       +25.3 / +63.2 / +84.2        +25.3 / +63.2 / +84.2        ``rst_n`` to ``quad_ready``
hold SS / TT / FF (every mode)  +12.8 / +7.2 / +2.0          +12.6 / +7.1 / +1.9          a scan hop in the resolve arbiter
setup SS / TT / FF (shift)      +5481.8 / +5600.2 / +5673.0  +5482.0 / +5600.3 / +5672.4  ``scan_in[16]`` into slice 4
==============================  ===========================  ===========================  =================================

No worst path runs through a new cell. The ECO's timing session (on its own extraction,
the flow's constraints) found the new cells' paths far from their bars: setup +213.2 ps
at SS from ``token_header_q[3]`` through the select to the queue's output register, hold
+14.3 ps at FF on the scan hop into ``number_q[6]``; its repair had nothing to do (0
threshold swaps). The hold changes of 0.1 to 0.2 ps come from the 8 new loads on the
spine strip's leaf buffer.

Sign-off and own checks
-----------------------

``signoff run signoff/oit_top.toml``: 31 checks passed, among them frozen, equiv
(against the synthesis of the new RTL), rtl, gatesim and the bench (the run
``sequence`` included), structure, crossings, routing, DRC and LVS, power (219 mW) and
IR drop (VDD_SRT 1.651%). One failed, ``levels``: the slice's sign-off report in the
working build was a copy from run t23, made before the RTL package changed, and the
check found the RTL newer than it. In a ``make signoff`` the slice's sign-off runs on
the same sources first. Flat timing passed in every mode at SS and FF (func SS setup
+20.6 ps, slices_off SS hold +32.2 ps, slice clock offsets up to +19.8 ps), so did flat
electrical and the IR sum (2.503%). ``make verify`` passed (the top's scan simulation
included, after the two isolation benches were taught the number). ``make release``
passed but for the top's Liberty comparison, which failed at SS with 10 of 758 port
checks over 5 ps (``scan_in`` hold through the slice's view, 6.2 ps at most) and passed
at FF (2.2 ps at most); ``signoff/pending`` lists it.

Run time
--------

At 8 threads beside other runs on this machine: synthesis of the new RTL and the start
stage 2 min, the ECO stage 24.9 min (of which detailed routing most), its timing
session 3 min, the finish (fill, report, GDS) 2.2 min, the three views 7.5 min, 40 min
in all. Run t23's top from synthesis to its finish took 2 h 23 min, of which detailed
routing 56 min and the route stage's ECO 57 min.

Weaknesses found
----------------

- The session that adds the cells does not time them: OpenROAD's timer looks an
  instance of the extraction up through the synthesis hierarchy that the database
  keeps, and found none of the new cells until they were put into a module of their own
  under ``u_resolve_arbiter``. The timing and repair run in a second session on the
  saved database; that session fails if a new cell's output has no parasitics.
- The ECO stage's log was overwritten by its own extraction's log of the same name (fixed
  in commit 49301d8, after run r03 started; the ``make signoff`` log keeps every line).
- The joins name release 1.1's nets by their flow names (``resolve_push_data[124]``,
  ``reset_n``) and take the nearest buffered copy; a later implementation of the top
  would need them checked again.
