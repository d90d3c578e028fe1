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

The routed top of run t23, which run r02 made again as release 1.1. Eight slices stand in
two rows about the spine, with the input stage and open-tile table at the west end (red),
the cull queue east of the middle (green) and the resolve queue along the east edge
(blue). Release 1.2 adds 53 cells in the spine, as run e01's picture shows
(`runs/e01_oit_top_eco.png`).

## Releases

| Release | Commit | Run | Verdicts |
|---|---|---|---|
| 1.0 | 55a9f4c | r01 (`runs/r01_release.rst`) | Slice SIGNOFF PASS, the top not signed off. |
| 1.1 | c02b932 | r02 (`runs/r02_release.rst`) | SIGNOFF PASS at both levels, exit status 0. The top's Liberty comparison, added later, fails on its views. |
| 1.2 | abad5ea | r04 (`runs/r04_release.rst`) | SIGNOFF PASS at both levels, exit status 2 from the top's Liberty comparison alone. |

Each release is one `make signoff` from a fresh clone with an empty `build/`, at one
commit, at the pinned thread counts (6 for the slice, 8 for the top). At this commit
`make signoff` builds release 1.3's flow. It first builds release 1.1's layout from that
release's own sources at commit c02b932, read from the repository's history into
`build/r11`, then runs release 1.2's ECO on its routed top, and then writes both levels'
views again. Earlier releases stay buildable, each by one command. `make signoff-1.1`
runs release 1.1's own `make signoff` in `build/r11`, and `make signoff-1.2` runs release
1.2's own `make signoff` from commit abad5ea in `build/r12`. Neither command has a run
record. Releases 1.1 and 1.2 were each made by the `make signoff` of their own commit (runs
r02 and r04).

Release 1.3 is release 1.2's layout with its views written again: every check and
clock-to-output over the clock's edge at `clk` as well, and an early and a late Liberty
per corner beside the single view. It is not yet released. Its flow ran on a copy of run
r04's build (run v02): the slice's views within 0.9 ps of flat timing at the edges that
the top gives each pin, the top's within 4.5 ps at SS and 2.5 ps at FF in both forms,
the top's sign-off passing on the new slice views, and `make signoff` on that build
ending with exit status 0. The release is one `make signoff` from a fresh clone at one
commit, still to be run.

## Targets and results

Every figure below is release 1.2's, from run r04 at commit abad5ea: its two sign-offs
(recorded in `runs/signoff.csv`), its flat timing, IR sum, verify and release checks,
and its layout stages' logs. The slice is release 1.1's, built again in that run with run
r02's figures. The bench figures are those of the bench at commit abad5ea, without its
later additions (run f03). Figures that rest on the SRAM's typical-only Liberty are
estimates.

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
| Top Liberty against flat timing of the top | within 5 ps (own check) | not met: 10 of 758 port checks over 5 ps at SS (6.2 ps at most, `scan_in` holds), 0 at FF (2.2 ps at most); release 1.1's views failed 83 and 106 (run t24); release 1.3's flow: 0 over 5 ps, 4.5 ps at SS, 2.5 ps at FF (run v02) | r04, `make release-top-arcs` |

## Status

The RTL was frozen at commit 8d06ca4. Each RTL change since then is listed in the
specification with its reason, and the design review gives the faults found in them
(Design review, rows C1 to C15).

Closed, in release 1.2 (run r04) unless another run is named:

- The specification, interface specification, design review and integration notes.
- The RTL of both levels, the reference model and the self-checking top bench of twelve
  runs (port stalls of 1, 2 and 30 cycles, every reset, the two-tile lock on every slice
  pair), with 100% line and branch coverage (`runs/f01_mutants.rst`,
  `runs/f02_tile_sequence.rst`).
- Releases 1.1 and 1.2, each one `make signoff` in one start with SIGNOFF PASS at both
  levels and `make handoff` passing on its build (`runs/r02_release.rst`,
  `runs/r04_release.rst`).
- The slice at 56.4% utilization with its routed-database ECO, SIGNOFF PASS since run
  s04 (`runs/s04_slice_fit.rst`).
- The top's timing, slew and capacitance in every mode at SS, TT and FF, routing, LVS,
  DRC with no class of error beyond a stock block's and static IR, with its
  routed-database ECO as a flow stage (`runs/t15_top_eco.rst`,
  `runs/t22_t23_clean_signoff.rst`).
- Flat timing and flat electrical across the levels, the latter closed by a 280 ps slew
  limit on every signal input of a view (`runs/t17_clean_signoff.rst`,
  `runs/t20_clean_signoff.rst`).
- Views with input checks over the input slew and an early clock-to-output arc
  (`runs/s05_slice_view_arcs.rst`), and stage hashes that follow file contents
  (`runs/t20_clean_signoff.rst`).
- The project's own checks, each seen to fail on a bad input. The landing checks run the
  floorplan targets and the view writer's bench, and `make signoff` runs the rest, which
  passed in run r04 but for the top's Liberty comparison (`runs/r04_release.rst`,
  section Own checks).

Open:

- Hold at FF is +1.9 ps (run r04) on one scan hop in the resolve arbiter, under the top
  ECO's 3 ps floor, and its one combinational cell is already on the slowest threshold
  (`runs/t22_t23_clean_signoff.rst`, section Weaknesses seen in these runs).
- The slices' clock offsets move by several ps between runs that differ only in the
  top's route, up to +26.7 ps at FF in run t22 (`runs/r04_release.rst`, section Timing
  against release 1.1).
- Release 1.2's top Liberty views fail their comparison with flat timing (table above),
  so its `make signoff` ended with exit status 2. The ten `scan_in` holds came through the
  slice's view, measured at an ideal clock edge (`runs/v01_slice_view_edges.rst`).
  Release 1.3's flow passes the comparison (`runs/v02_views_written_again.rst`), and its
  release run is still to be made.
- Release 1.2's views carry each early clock-to-output arc under `when : "clk"`, and
  only OpenSTA, OpenROAD and Yosys were run on them (Integration notes, section Hand-off
  views). Release 1.3 adds an early and a late Liberty per corner without conditions.
- In release 1.3's flow the top's view reads the `scan_in` setups up to 4.5 ps
  optimistic and their holds up to 4.1 ps pessimistic at SS, inside the 5 ps. The slice's
  view gives its clock pin one lumped load, and the top's last clock feed buffer then
  reads 3.9 ps slower than in flat timing (`runs/v02_views_written_again.rst`).
- A GDS built again from the same sources equals the earlier one in geometry but not in
  bytes, since each structure carries its date (`runs/r04_release.rst`, section Release
  1.1 built again).
- The tile sequence number does not show a tile that the block itself completed empty,
  and a lost flag on a tile's last pixel beat is not in release 1.2 (Design review, row
  C10).
- Mutant 4 of the top bench (`~reset_q` stuck at 0 in the clamp enables) survives the
  RTL draw. The side-by-side probe saw no port difference in 10 million random cycles,
  which is not a proof, and the netlists' scan simulation in reset fails on its logic
  (`runs/f03_clamp_enables.rst`).
- Per-slice clamp enables stuck at 0 are not in the mutant draw. The power run catches
  them in each slice, and a full sign-off plants the fault for slice 5
  (`runs/f03_clamp_enables.rst`, section Per-slice clamp enables stuck at 0).
- Mutant 17 (16 before release 1.2) and the control draw's 99 and 100 survive, as argued
  in `runs/f01_mutants.rst` and drawn again in `runs/f02_tile_sequence.rst`.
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
| `make top` | release 1.2's top, built as release 1.1's top in `build/r11` followed by the functional ECO on its routed database (`build/oit_top`, variant eco); the views are separate stages |
| `make slice-views` | release 1.3's slice views, written again from release 1.1's routed slice |
| `make signoff` | release 1.3 at both levels, the sign-off command on each and the own checks (verify, flat timing and flat electrical, the slice pins' edges, IR sum, release) |
| `make signoff-1.1` | release 1.1 alone, by its own `make signoff` in `build/r11` |
| `make signoff-1.2` | release 1.2 alone, by its own `make signoff` from commit abad5ea in `build/r12` |
| `make slice-pin-paths` | the worst setup and hold paths through a slice pin on release 1.1's and release 1.3's slice views, by mode and corner |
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
| `eco/` | the functional ECO's patch, its joins and its generator |
| `upf/` | power intent |
| `scripts/` | the project's own checks, simulations and build scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `views/` | the edges that the top's layout gives the slice's pins, generated |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
