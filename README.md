# Bentong-OIT

Bentong-OIT is the order-independent transparency depth sorter of a GPU render backend.
It keeps, for every pixel of eight open 16x16 tiles, a short depth-sorted list of
transparent fragments (SLOTS = 5 per pixel). Quads of four pixels arrive on a 176-bit
valid/ready bus, each pixel is inserted into its list by compare and shift, a 32-bit
cull mask goes back for every quad, and at tile end the lists stream out on a 128-bit
bus, one pixel per clock. It is built in ASAP7 at 1.125 GHz (889 ps) with
OpenROAD-flow-scripts and the project's own Tcl hooks, as eight hardened slices
(`oit_slice`, four 64x256 SRAMs each, on the switched rail VDD_SRT) and an always-on top
(`oit_top`, on VDD).

![routed top](runs/oit_top_route.png)

The routed block of release 1.1 (run t23; run r02 made the same layout, and release 1.2
adds 53 cells to it in the spine, `runs/e01_oit_top_eco.png`): eight slices in
two rows about the spine, the input stage and open-tile table at the west end (red),
the cull queue in the vertical channel east of the middle (green), the resolve queue
along the east edge (blue).

## Releases

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | 55a9f4c | r01 (`runs/r01_release.rst`) | slice SIGNOFF PASS; the top not signed off |
| 1.1 | c02b932 | r02 (`runs/r02_release.rst`) | SIGNOFF PASS `oit_slice` (29 passed) and `oit_top` (29 passed), every own check of that commit passing, `make signoff` exit status 0, in one start from a fresh clone with an empty build; the top's Liberty comparison, written after that commit, fails on its views (open, below) |
| 1.2 | abad5ea | r04 (`runs/r04_release.rst`) | SIGNOFF PASS `oit_slice` (29 passed) and `oit_top` (31 passed, the frozen check against release 1.1's routed top among them), flat timing, flat electrical, the IR sum and every verify and release check passing but the top's Liberty comparison (10 of 758 port checks over 5 ps at SS, open, below), in one start from a fresh clone with an empty build; `make signoff` exit status 2 from that one target |

Each release is one `make signoff` from a fresh clone with an empty `build/`, at one
commit, at the pinned thread counts (6 for the slice, 8 for the top). Since release 1.2's
flow (commit ee85bc0), `make signoff` builds release 1.2: release 1.1's layout from its
own sources at commit c02b932 (taken from the repository's history into `build/r11`),
then the ECO on its routed top. `make signoff-1.1` rebuilds and signs off release 1.1
alone, by release 1.1's own `make signoff` in `build/r11`.

Release 1.1 (run r02) made the layout of run t23 again: every netlist, DEF, Liberty
view, LEF abstract and scan chain file equal byte for byte, the parasitics equal but
for their date, the GDS geometry equal, and `runs/signoff.csv` unchanged. Runs t15 to
t23 closed the top class by class (`runs/`, and the run table `runs/index.rst`); run
t23 had reached SIGNOFF PASS at both levels in two starts with a flow change between
them.

## Release 1.2: the tile sequence number

The resolve port's header beat carries an 8-bit tile sequence number in bits 31:24
(Interface specification, section Tile sequence number; Specification, section Tile
sequence counter). It is added to release 1.1's routed top as a functional ECO, and
the slices and every placed cell of the top stay where they are.

- RTL: `oit_tile_sequence` in the resolve arbiter (53 cells at synthesis). The design
  review's rows C10 to C15 and N7 to N11 give what its review found and what holds.
- Bench: the model numbers every header and the bench checks the number in every run;
  the run `sequence` resolves 282 tiles through the wrap with `resolve_ready` stalls of
  1, 2 and 30 cycles and `rst_n` three ways at a held header and in mid-traffic;
  coverage 335 of 335 lines and 142 of 142 branches; mutants 28 of 30 and 18 of 20
  (run f02).
- ECO stage (`flow/scripts/top_function_eco.tcl`, then `top_function_eco_repair.tcl`):
  its input is `eco/tile_sequence.patch`, the cells and joins that
  `eco/make_patch.py` derives from the top's synthesis of the new RTL (the stage checks
  the committed patch against it first). The new cells go into free sites beside the
  queue write with every other cell locked, the registers hang on the nearest leaf
  buffer and join the nearest top scan chain, and only the touched nets are routed
  again.
- Run e01 (`runs/e01_tile_sequence.rst`) ran the ECO, its finish, views and every check
  on a copy of run t23's build, whose layout equals release 1.1's: 53 cells added, none
  moved, removed or resized, 85 nets rerouted, detailed routing with no violation; the
  top's sign-off passed every check but one, `levels`, which failed only because the
  slice's sign-off report in that build was a copy made before the RTL change; flat
  timing, flat electrical, the IR sum, `make verify` and `make release` passed but for
  the top's Liberty comparison (10 of 758 port checks over 5 ps at SS, listed below).
- Release 1.2 is run r04 (`runs/r04_release.rst`): `make signoff` from a fresh clone
  at commit abad5ea with an empty build, in one start, 4 h 6 min. It built release 1.1's
  slice and top again (the slice's netlist, DEF, LEF and Liberty and the top's netlist
  and DEF equal byte for byte to run r02's, GDS geometry equal), ran the ECO (53 cells added, none moved, removed or resized, 0
  route violations, 45 min from its start to its views, against 102 min for release
  1.1's top in the same run) and signed both levels off: SIGNOFF PASS `oit_slice` (29
  passed) and `oit_top` (31 passed). Its ECO'd top equals run e01's byte for byte in
  netlist, DEF, views and chain file. Chain lengths are 732, 732, 740 and 733. Every own
  check passed but the top's Liberty comparison, which fails at SS (below). An earlier
  start of the same command, run r03 at commit 440efd2, was stopped while it routed
  release 1.1's top. `make handoff` on run r04's build passed.

## Targets and results

Every figure below is release 1.2's, from run r04 (commit abad5ea,
`runs/r04_release.rst`): its two sign-offs, whose recorded figures are in
`runs/signoff.csv`, its flat timing, IR sum, verify and release checks, and its layout
stages' logs. The slice is release 1.1's, built again in that run with run r02's
figures. The bench figures are those of the bench at commit abad5ea, run by both
sign-offs of run r04; the bench's later additions (run f03) are not in them. Figures
that rest on the SRAM's typical-only Liberty are estimates. Release 1.1's figures are
in `runs/r02_release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF; top: +15.4 ps setup at SS, +109.6 ps at TT, +153.8 ps at FF; hold +12.6 ps SS, +7.1 ps TT, +1.9 ps FF; flat: +20.6 ps setup at SS, hold +9.5 ps at FF in `func` and `slices_off` | r04 |
| Scan shift clock | 100 MHz | slice +3.82 ns output setup at SS; top: +5.48 ns setup at SS, hold +1.9 ps at FF in shift mode; flat: met, hold +1.9 ps at FF; shift through the slice's chains passes in simulation | r04 |
| Top clock tree | registers on port paths within 44.5 ps of the mean, clock-pin slew at most 60 ps at TT | port skew 24.6 ps at most; clock-pin slew 31.9 ps | r04 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | r04 (bench `test=two_tile`, `test=cull_stall`) |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | r04 (bench `test=two_tile`) |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | r04 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | r04 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | r04 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | r04 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.7% | r04 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.40%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.50% | r04 |
| Timing in func, slices_off, shift | closed | closed at both levels and flat, at SS, TT and FF (flat at SS and FF) | r04 |
| Slew at the slices' first cells (flat) | the library's 320 ps | no pin over at SS or FF (flat electrical of the ECO'd block); every slice input at most 227.0 ps in the top's view (limit 280 ps) on release 1.1's top before the ECO | r04, `make flat-timing` and the route stage's log |
| Slice clock pins against the top's registers | within 30 ps | +8.6 to +19.8 ps at SS, +10.7 to +19.4 ps at FF (flat) | r04 |
| Slice Liberty against flat timing of the slice | within 5 ps (own check) | 0 of 644 port checks over 5 ps, 4.4 ps at most (SS) | r04, `make release-slice-arcs` |
| Top Liberty against flat timing of the top | within 5 ps (own check) | not met: 10 of 758 port checks over 5 ps at SS (6.2 ps at most, `scan_in` holds), 0 at FF (2.2 ps at most); release 1.1's views failed 83 and 106 (run t24) | r04, `make release-top-arcs` |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test; each one since then is listed in the specification with its reason, and
the design review's rows C1 to C15 give the faults found in them.

Closed (release 1.2, run r04, unless named):
- Specification, interface specification, design review (`doc/`) and integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs,
  among them cull and resolve port stalls of 1, 2 and 30 cycles, around every reset,
  and the two-tile lock on every slice pair; coverage 100% of lines and branches.
  Release 1.2's RTL, model and bench add the tile sequence number (run f02).
- Release 1.2: `make signoff` from a fresh clone with an empty build, in one start at
  one commit (abad5ea): release 1.1's layout built again from its own sources, the
  functional ECO on its routed top with every start cell in place (53 cells added, the
  frozen check passing), both levels SIGNOFF PASS (29 and 31 passed), flat timing, flat
  electrical, the IR sum and every verify and release check passing but the top's
  Liberty comparison (open, below), in 4 h 6 min (run r04).
- Release 1.1: `make signoff` from a fresh clone with an empty build, in one start at
  one commit (c02b932, run r02): both levels SIGNOFF PASS (29 passed each), the top's figures
  recorded, flat timing, flat electrical, the IR sum and every verify and release check
  of that commit passing, exit status 0, in 2 h 34 min beside other work on this
  machine; `make handoff` on its build passed.
- The slice: 56.4% utilization, scan, clock tree, routing, routed-database ECO, GDS,
  LEF and Liberty at three corners, SIGNOFF PASS (run s04, again from empty builds in
  runs t15, t17, t20, t22 and t23).
- The top: setup, hold, slew and capacitance met in `func`, `slices_off` and `shift` at
  SS, TT and FF; port skew 24.6 ps and clock-pin slew 31.9 ps; no detailed-route
  violation; LVS clean; DRC with no class of error beyond a stock block's; static IR
  under 1.8% on all three rails; mutants 28 of 30 and 18 of 20.
- The top's routed-database ECO is a stage of the flow: slice clock feeds and cells on
  short paths move to the faster threshold of the same outline, a few cells grow one
  size, paths across the levels are timed flat and repaired, and since commit b915858
  a cell on a path short of hold moves to a slower threshold of the same outline; only
  touched nets and those with route violations are routed again, in their guides. On
  run t23 it took setup from -13.8 to +15.7 ps and hold from -1.2 to +2.0 ps in its own
  view.
- Flat timing across the levels: setup and hold met in every mode at SS and FF; every
  slice's registers within 19.8 ps of the top's (limit 30 ps).
- Flat electrical: no pin of the flat block over the library's slew or capacitance
  limits at SS or FF (241 pins over 320 ps in run t17), since every signal input of a
  view carries a 280 ps slew limit (commits 8ae21eb, 0eda2ca).
- The views (run s05, commit ddb3929): input checks measured with the derates at six
  input slews and an early clock-to-output arc on every output, at both levels; the
  slice's against flat timing of the slice within 4.4 ps at SS (run t23) and 3.6 ps at
  FF (run s05), from 482 of 644 checks over 5 ps.
- Stage hashes follow file contents and leave the checkout's path out (commit 2678a4d);
  a change to a late script reruns only the stages that read it.
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (structural
  check on the final database, four-state simulation of both final netlists through a
  power-down and power-up), scan shift, reset, SLVT share, utilization, channel widths,
  the sign-off bump list, flat timing, flat electrical, IR sum, the stand-alone hand-off
  SDC of every mode, the LEF and Liberty of both levels against the layout, the slice
  Liberty against flat timing, the top's scan simulation on its own ports, and the view
  rewriter's bench in the landing checks. All ran in run r04 and passed; the top's
  Liberty comparison ran there too and fails (open, below). The shift in reset with the
  slices' chains (`make verify-scan-top-slices`) and the mutant 4 probe came after
  commit abad5ea (run f03).

Open:
- Hold at FF is +1.9 ps (+2.0 ps before the ECO) on one scan hop inside the top
  (`u_resolve_arbiter/south_beat_q[42]` to `south_beat_q[45]`'s scan input), under the
  ECO's own 3 ps floor; its one combinational cell is already on the slowest threshold,
  so more would need a buffer and the reroute of that net.
- The slices' clock offsets move by several ps between runs that differ only in the
  top's route: slice 4 came +26.7 ps from the top's registers at FF in run t22 (3.3 ps
  inside the 30 ps limit), +18.0 ps in runs t23 and r02, +18.1 ps in run r04.
- The top's Liberty views against flat timing of the top (`make release-top-arcs`)
  fail. Release 1.2's views (run r04) fail on 10 of 758 port checks over 5 ps at SS and
  none at FF, the figures of runs s06 and e01, so `make signoff` ends with exit
  status 2. Release 1.1's views fail, 83 of 758 port checks over 5 ps at SS (395.3 ps at most, the early clock-to-output of `quad_ready`) and 106 of 758 at FF (255.2 ps at most) on run r02's build, as on run t23's. The view writer of that release left the
  port delays in place (`unset_input_delay` without a clock removes nothing), so the
  early clock-to-output of `quad_ready` is the path from `rst_n` and the setup and hold
  of `rst_n` are those of its path to `quad_ready`; its early arcs of the other outputs
  were measured without reading the parasitics again at each load; its late arcs fall
  short on outputs with long port nets; its `rst_n` to `quad_ready` arc was written at
  a zero-slew edge (run t24). The writer of run s06 (commit ee844a5) fixes all four;
  views of the same layout then fail on 10 of 758 checks at SS and none at FF (runs s06
  and e01). The ten are `scan_in` holds, up to 6.2 ps optimistic, read through the
  slice's view at the top's 157 ps edge, which the slice's own comparison does not
  check (it drives its inputs with a BUFx4). The check stays failing until the slice's
  views are written again; `signoff/pending` lists it.
- The views' early clock-to-output arcs carry the condition `when : "clk"` so that a
  reader keeps them. Only OpenSTA, OpenROAD and Yosys were run on them (Integration
  notes, Hand-off views); the early and late Liberty per corner is the form for the
  next release that rewrites the slice's views.
- The GDS writer stamps each structure with the date it was written, so a GDS built
  again from the same sources differs in those bytes though its geometry is equal
  (`strmcmp`, runs r02, r03 and r04). Release 1.2's slice GDS is release 1.1's built again
  in the same run, not the file of run r02; every other slice view is equal byte for
  byte.
- Release 1.2's tile sequence number shows a header lost or repeated between the block
  and the blend unit, and a reset of one side only; it does not show a tile that the
  block itself completed empty (Design review, row C10). A lost flag on a tile's last
  pixel beat is not in this release.
- Mutant 4 of the top bench survives (`~reset_q` stuck at 0 in the clamp enables). Its
  enables differ from the design's only in cycles in which the top reset holds every
  reader of them, and the side-by-side probe (`make probe-mutant4`) saw no port
  difference in 10 million random cycles. Run f03 gives the argument and the probe's
  figures, which are not a proof. The RTL draw still cannot see it, but the scan
  simulation of the netlists now checks the clamp in reset and fails on a copy of the
  top netlist with the mutant's logic (`make verify-scan-top-slices`, run f03).
- Per-slice clamp enables stuck at 0 (not in the draw) are now caught by the power run
  in each of the eight slices, and a full sign-off plants the fault for slice 5 (run f03).
- Mutant 17 (16 before release 1.2) and the control draw's 99 and 100 survive as
  argued in run f01; run f02 drew them again on release 1.2's RTL.
- The slice's routed-database ECO sets no don't-use list, so the slice holds three
  HB4xp67 delay cells that the flow bars elsewhere. Setting the list (run t13) moved the
  slice's wires 0.52 um from its west edge, which widened its abstract's obstruction and
  cost the top 33 route violations beside slice 0, so the list was taken out again. The
  slice's west strip should be kept free by a routing blockage before the list returns.
- Tried and taken out, with figures in the records: clamps placed at their slice pins,
  a hold margin of 20 ps, a second slew repair after the global route (run t11), a
  buffer on a detour inserted with insert_buffer (run t12 trial, EST-0104), the repair
  of the slice inputs' edges in the top's ECO (run t16, off).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF
PASS signs off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys with the slang front end, Verilator and Icarus Verilog. Nothing is
copied from the PDK or the flow into this repository.

## Use

    make sim            # the bench's twelve runs at SLOTS = 5
    make slots          # elaboration and short runs at SLOTS 3, 4 and 5
    make slice          # release 1.1's slice to GDS and views, from its own sources in build/r11
    make top            # release 1.2's top: release 1.1's top in build/r11, then the
                        # functional ECO on its routed database (build/oit_top, variant eco)
    make signoff-1.1    # release 1.1 alone: its own make signoff in build/r11
    make handoff        # both levels' GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC and the UPF
    make release        # isolation, stand-alone SDC and views checks on the final databases
    make signoff        # release 1.2: both levels, the sign-off command on each, and the own checks
                        # (verify, flat timing and flat electrical, IR sum, release); the
                        # slice's sign-off runs beside the top's flow, the top's beside
                        # verify and release
    make verify         # the project's own checks on the final databases
    make probe-mutant4  # the top and mutant 4 side by side on random inputs (run f03)
    make verify-scan-top-slices  # the top's scan simulation with the slice netlists, clamps
                        # in reset included (run f03, outside verify)
    make ci             # the landing checks, as .ci/run calls them

`make ci` is the test command of the continuous integration. `build/` may be a link to
a folder elsewhere; every stage reruns when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model used by the bench |
| `tb/` | testbench and the SRAM simulation model |
| `tests/` | the project's own benches and bad inputs for its checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configurations and Tcl hooks |
| `eco/` | the functional ECO's patch, its joins and its generator |
| `upf/` | power intent |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
