# Bentong-OIT

Bentong-OIT is the order-independent transparency depth sorter of a GPU render backend.
For every pixel of eight open 16x16 tiles it keeps a depth-sorted list of transparent
fragments (SLOTS = 5 per pixel). Quads of four pixels arrive on a 176-bit valid/ready
bus, each pixel is inserted into its list by compare and shift, and a 32-bit cull mask
goes back for every quad. At tile end the lists stream out on a 128-bit bus, one pixel
per clock. The block is built in ASAP7 at 1.125 GHz (889 ps) with OpenROAD-flow-scripts
and the project's own Tcl hooks, as eight hardened slices (`oit_slice`, four 64x256
SRAMs each, on the switched rail VDD_SRT) and an always-on top (`oit_top`, on VDD).

![routed top](runs/oit_top_route.png)

The routed top of run t25. Eight slices stand in two rows about the spine, with the
input stage and open-tile table at the west end (red), the cull queue east of the middle
(green) and the resolve queue along the east edge (blue).

## Releases

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | 55a9f4c | r01 (`runs/r01_release.rst`) | Slice SIGNOFF PASS, the top not signed off. |
| 1.1 | c02b932 | r02 (`runs/r02_release.rst`) | SIGNOFF PASS at both levels, exit status 0. The top's Liberty comparison, added later, fails on its views. |
| 1.2 | abad5ea | r04 (`runs/r04_release.rst`) | SIGNOFF PASS at both levels, exit status 2 from the top's Liberty comparison alone. |

Each release is one `make signoff` from a fresh clone with an empty `build/`, at one
commit, at the pinned thread counts (6 for the slice, 8 for the top). Release 1.2 was
release 1.1's routed top with the tile sequence number added by a functional ECO.

Since release 1.2 the dispatcher's hold rule was mended (one tile alone now runs at one
quad every two cycles) and `scan_en` is timed in shift mode, at both levels and in the
views. The top is therefore a new layout. At this commit `make signoff` builds release
1.1's slice from that release's own sources at commit c02b932, read from the
repository's history into `build/r11` (the slice's sources have not changed since), the
top from this commit's sources on that slice, both levels' views, both sign-offs and the
own checks. Run t25 built this layout from commit a4d5a61 and signed it off at commit
02bc8ba, whose flow inputs are the same (`runs/t25_top_rebuilt.rst`). It is no release,
since it ran in several starts on one build rather than as one `make signoff` from a
fresh clone.

Release 1.2's functional ECO (`eco/`, `flow/scripts/top_function_eco.tcl` and
`top_function_eco_repair.tcl`) is no part of this build. `make signoff-1.2` runs it, with
the rest of release 1.2, from commit abad5ea in `build/r12`, and `make signoff-1.1` runs
release 1.1's own `make signoff` in `build/r11`. Neither command has a run record.
Release 1.3, release 1.2's layout with its views written again, was not made. Its view
writer is the one that this build runs.

## Targets and results

Every figure below is from run t25 at commit 02bc8ba: its two sign-offs (recorded in
`runs/signoff.csv`), its flat timing, IR sum, verify and release checks, and its layout
stages' logs. The slice is release 1.1's, built again in that run. Figures that rest on
the SRAM's typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF; top: +14.3 ps setup at SS, +53.0 ps at TT, +72.9 ps at FF; hold +8.6 ps SS, +6.6 ps TT, +3.6 ps FF; flat: +14.3 ps setup at SS in `func` (+17.0 ps in `slices_off`), hold +9.5 ps at FF | t25 |
| Scan shift clock | 100 MHz, `scan_en` timed as data with the 40% port budget | slice: +3.82 ns output setup and +6.48 ns from `scan_en` at SS; top: +1.357 ns setup at SS (`scan_en` to `scan_out[30]`), +4.62 ns from `scan_en` to a flop's SE pin, hold +3.6 ps at FF (from `scan_en` +52.0 ps); flat: +1356.9 ps setup at SS, hold +3.6 ps at FF; the top's scan simulation on the netlist passes (4 chains, 799 shifts at 10 ns) | t25 |
| Top clock tree | registers on port paths within 44.5 ps of the mean, clock-pin slew at most 60 ps at TT | port skew 25.3 ps at most; clock-pin slew 34.5 ps | t25 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | t25 (bench `test=two_tile`, `test=cull_stall`) |
| One tile alone | one quad every two cycles | 2.00 cycles per quad over 300 quads, at one address and at random addresses, gaps 2, 2, 2, ... | t25 (bench `test=two_tile`) |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | t25 (bench `test=two_tile`) |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | t25 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | t25 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | t25 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | t25 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.7% | t25 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.33%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.50% | t25 |
| Timing in func, slices_off, shift | closed | closed at both levels and flat, at SS, TT and FF (flat at SS and FF) | t25 |
| Slew at the slices' first cells (flat) | the library's 320 ps | no pin over at SS or FF (flat electrical); every slice input's edge at most 218.6 ps at SS and 202.0 ps at FF (the views' limit is 280 ps) | t25, `make flat-timing`, `make flat-edges` |
| Slice clock pins against the top's registers | within 30 ps | -11.3 to +8.4 ps at SS, -10.6 to +15.3 ps at FF (flat) | t25 |
| Slice Liberty against flat timing of the slice | within 5 ps (own check) | 0 of 644 port checks over 5 ps: 4.2 ps at most at a BUFx4's edge, 0.9 ps at the edges that the top gives each pin (SS) | t25, `make release-slice-arcs` |
| Top Liberty against flat timing of the top | within 5 ps (own check) | 0 of 904 port checks over 5 ps: 4.0 ps at most at SS, 1.9 ps at FF, in the single view and in the early and late pair | t25, `make release-top-arcs` |
| Reset pin side | power control and reset enter on the north (requirements, Floorplan) | not met: `srt_*` enter on the north, `rst_n` on the west at (0.0, 124.4) um, 39 um from `quad_ready`, since it gates `quad_ready` through one AND gate; that path has +17.0 ps setup at SS, the top's smallest output slack | t25 |

## Status

The RTL was frozen at commit 8d06ca4. Each RTL change since then is listed in the
specification with its reason, and the design review gives the faults found in them
(Design review, rows C1 to C15).

Closed, in run t25 unless another run is named:

- The specification, interface specification, design review and integration notes.
- The RTL of both levels, the reference model and the self-checking top bench of twelve
  runs (port stalls of 1, 2 and 30 cycles, every reset, the two-tile lock on every slice
  pair, one tile alone at one quad every two cycles), with 100% line and branch coverage
  (`runs/f01_mutants.rst`, `runs/f02_tile_sequence.rst`, `runs/t25_top_rebuilt.rst`).
- The dispatcher's hold rule: a packet waits for the fifth cycle only when its slice's
  last packet went exactly three cycles before (Design review, row C1).
- `scan_en` timed as data in shift at both levels, in the stand-alone SDC of shift and in
  both levels' views, which carry its checks and its arcs to `scan_out`.
- Releases 1.1 and 1.2, each one `make signoff` in one start with SIGNOFF PASS at both
  levels and `make handoff` passing on its build (`runs/r02_release.rst`,
  `runs/r04_release.rst`).
- Run t25's layout: SIGNOFF PASS at both levels, every own check passing with its bad
  inputs failing, `make signoff` on its build ending with exit status 0 and `make
  handoff` giving 32 files (`runs/t25_top_rebuilt.rst`).
- The slice at 56.4% utilization with its routed-database ECO, SIGNOFF PASS since run
  s04 (`runs/s04_slice_fit.rst`).
- The top's timing, slew and capacitance in every mode at SS, TT and FF, routing, LVS,
  DRC with no class of error beyond a stock block's and static IR, with its
  routed-database ECO as a flow stage (`runs/t15_top_eco.rst`,
  `runs/t22_t23_clean_signoff.rst`, `runs/t25_top_rebuilt.rst`).
- Flat timing and flat electrical across the levels, the latter closed by a 280 ps slew
  limit on every signal input of a view (`runs/t17_clean_signoff.rst`,
  `runs/t20_clean_signoff.rst`).
- Views with input checks over the input slew, an early clock-to-output arc, every check
  and clock-to-output over the clock's edge at `clk`, and an early and a late Liberty per
  corner beside the single view (`runs/s05_slice_view_arcs.rst`,
  `runs/v02_views_written_again.rst`), and stage hashes that follow file contents
  (`runs/t20_clean_signoff.rst`).
- The project's own checks, each seen to fail on a bad input. The landing checks run the
  floorplan targets and the view writer's bench, and `make signoff` runs the rest, all of
  which passed in run t25 (`runs/t25_top_rebuilt.rst`, section Own checks).

Open:

- No release holds this layout. Run t25 ran in several starts on one build, not as one
  `make signoff` from a fresh clone. The latest release, 1.2, has the dispatcher's old
  hold rule (one tile alone at one quad every 3.5 cycles), leaves `scan_en` untimed, and
  its `make signoff` ended with exit status 2 from its top Liberty comparison (10 of 758
  port checks over 5 ps at SS, run r04).
- `rst_n` enters on the west edge, not on the north as the requirements ask (table
  above; Integration notes, section Pins). No layout with it on the north was tried.
- Hold at FF is +3.6 ps on one scan hop in the resolve arbiter (`south_beat_q[29]` to
  `north_beat_q[79]`, through one LVT BUFx3), little above the top ECO's 3 ps floor, so
  the ECO left it. The two flops sit on different clock strips, and the capture clock
  arrives 49 ps after the launch clock (`runs/t25_top_rebuilt.rst`, section Verdicts).
- The slices' clock offsets move by several ps between runs that differ only in the
  top's route, from +8.6 to +19.8 ps at SS in release 1.2 to -11.3 to +8.4 ps in run t25
  (`runs/r04_release.rst`, section Timing against release 1.1).
- The slice's view gives its clock pin one lumped load, so that the top's last clock feed
  buffer reads slower in the top's session on the view than in flat timing
  (`runs/v02_views_written_again.rst`). In run t25 the top's comparison stays within
  4.0 ps at SS.
- The top's views carry the clock tree path as `write_timing_model` writes it: at TT
  and FF its values are arrivals at the slices' clock pins alone, below every top
  register's, while at SS the largest is a top register's (Integration notes, section
  Hand-off views; `runs/t25_top_rebuilt.rst`, section The views' clock tree path). The
  mean clock arrival in the Integration notes gives the insertion delay.
- A GDS built again from the same sources equals the earlier one in geometry but not in
  bytes, since each structure carries its date (`runs/r04_release.rst`, section Release
  1.1 built again).
- The tile sequence number does not show a tile that the block itself completed empty,
  and the design has no lost flag on a tile's last pixel beat (Design review, row C10).
- Mutant 4 of the top bench (`~reset_q` stuck at 0 in the clamp enables) survives the
  RTL draw. The side-by-side probe saw no port difference in 10 million random cycles,
  which is not a proof, and the netlists' scan simulation in reset fails on its logic
  (`runs/f03_clamp_enables.rst`).
- Per-slice clamp enables stuck at 0 are not in the mutant draw. The power run catches
  them in each slice, and a full sign-off plants the fault for slice 5
  (`runs/f03_clamp_enables.rst`, section Per-slice clamp enables stuck at 0).
- Mutant 17 and the control draw's 99 and 100 survive, as argued in `runs/f01_mutants.rst`
  and drawn again in `runs/f02_tile_sequence.rst`.
- The slice of run s04 holds three HB4xp67 delay cells, since its routed-database ECO
  sets no don't-use list (`runs/t12_t14_top_strips.rst`, section The slice's don't-use
  list).
- Tried and taken out: clamps at their slice pins, a 20 ps hold margin and a second slew
  repair (`runs/t11_top_credit_clamp.rst`), a net split with insert_buffer
  (`runs/t12_t14_top_strips.rst`), and the repair of the slice inputs' edges in the
  top's ECO (`runs/t16_top_flat_eco.rst`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command, whose SIGNOFF
PASS alone signs off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys with the slang front end, Verilator and Icarus Verilog. Nothing is copied
from the PDK or the flow into this repository.

## Use

| Command | What it does |
|---|---|
| `make sim` | the bench's twelve runs at SLOTS = 5 |
| `make slots` | elaboration and short runs at SLOTS 3, 4 and 5 |
| `make slice` | release 1.1's slice to GDS and views, from its own sources in `build/r11` |
| `make top` | the top from this commit's sources on that slice (`build/oit_top`, variant base); the views are separate stages |
| `make slice-views` | the slice's views with checks over the clock edge and early and late forms, written from release 1.1's routed slice |
| `make signoff` | both levels, the sign-off command on each and the own checks (verify, flat timing and flat electrical, the slice pins' edges, IR sum, release) |
| `make signoff-1.1` | release 1.1 alone, by its own `make signoff` in `build/r11` |
| `make signoff-1.2` | release 1.2 alone, by its own `make signoff` from commit abad5ea in `build/r12` |
| `make slice-pin-paths` | the worst setup and hold paths through a slice pin on release 1.1's slice views and on this build's, by mode and corner |
| `make slice-pin-edges` | writes `views/oit_slice_top_edges.txt` from the sign-off's timing |
| `make handoff` | both levels' GDS, LEF, Liberty (single, early and late per corner), netlist, SPEF and stand-alone SDC, and the UPF |
| `make verify` | the project's own checks on the final databases |
| `make release` | isolation, stand-alone SDC and view checks on the final databases |
| `make verify-scan-top-slices` | the top's scan simulation with the slice netlists, the clamps in reset included, outside `make verify` (run f03) |
| `make probe-mutant4` | the top and mutant 4 side by side on random inputs (run f03) |
| `make ci` | the landing checks, the test command of the continuous integration |

`build/` may be a link to a folder elsewhere. Every stage reruns when the content of its
inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model used by the bench |
| `tb/` | testbench and the SRAM simulation model |
| `tests/` | the project's own benches and bad inputs for its checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configurations and Tcl hooks |
| `eco/` | release 1.2's functional ECO: its patch, joins and generator, run only by `make signoff-1.2` |
| `upf/` | power intent |
| `scripts/` | the project's own checks, simulations and build scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `views/` | the edges that the top's layout gives the slice's pins, generated |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
