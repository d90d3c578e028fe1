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

The routed block (run t20): eight slices in two rows about the spine, the input stage and open-tile table at the west end (red), the cull
queue in the vertical channel east of the middle (green), the resolve queue along the
east edge (blue).

## Release 1.0 and runs t15 to t20

Release 1.0 is commit 55a9f4c. Run r01 (`runs/r01_release.rst`) built it with `make
signoff` from a fresh clone with an empty `build/`, at the pinned thread counts (6 for
the slice, 8 for the top). The slice is signed off (SIGNOFF PASS). The top and so the
block were not signed off: its sign-off ended SIGNOFF FAIL, with setup, hold, port skew,
slew and routing misses listed in its record.

Run t15 (`runs/t15_top_eco.rst`) is `make signoff` at commit 149b5d7, in a checkout with
an empty `build/`, at the same thread counts. It is the first run with the top's
routed-database ECO in the chain (Specification, Floorplan). Up to detailed routing it
repeats run t14 figure for figure; the ECO then took setup from -9.6 to +13.4 ps and the
slew misses from 4 pins to none, and its reroute of 17 nets left no route violation.
After the top's finish stage the sign-offs and the own checks were run side by side in
the same build, not one after another inside `make signoff`, to save time (as in run
r01). The slice's sign-off gave SIGNOFF PASS. The top's, started before the slice's
had written its report, ended SIGNOFF FAIL on five counts that are not misses of the
layout: four pending rows that nothing failed under any more (slack, electrical,
routing, record), which were then removed, and the check of the slice level, which
found no slice report yet; `--only slack,electrical,routing` and `--only levels` on the same
database then passed. The same ordering left the slice's power out of that run, so
its VDD_SRT and VSS drops (0% and 1.00%) and the IR sum built on them are not valid
figures. A full top sign-off after the slice's, with `--record` and the pending list
as committed, then gave `SIGNOFF PASS oit_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`, and its figures are in `runs/signoff.csv`. Both levels
are signed off at their own level; flat timing across the levels still fails (below),
so the block's closure is open, and run t15 is not a release.

Run t16 (`runs/t16_top_flat_eco.rst`) ran the top's ECO again on run t15's routed
database with two additions. The first is a flat repair: the ECO runs the project's
flat timing script on its own netlist and extraction and repairs the paths across the
levels that it finds short. Before the reroute it took flat setup at SS from -23.9 to
+10.4 ps (seven cells to SLVT, the BUFx2 that drives four slices' pins one size up). The
second was a repair of the edges at the slice inputs, which the slice's views leave
without a slew limit (243 pins in the slices over 320 ps at SS in flat timing). Its
reroute of 369 nets took 75 to 100 minutes and ended with violations or longer paths, so
it is off. A new flat electrical check in `make flat-timing` finds those edges.

Run t17 (`runs/t17_clean_signoff.rst`) is `make signoff` in a fresh clone with an empty
`build/`, started at commit ec774ae and fast-forwarded to 4c0e0ab while it ran, each
time before any stage that reads a changed file (the record lists the commits). It
rebuilt both levels; the slice and the top up to routing repeat run t15 byte for byte.
Both sign-offs gave SIGNOFF PASS (`oit_slice`: 28 passed; `oit_top`: 29 passed, figures
recorded in `runs/signoff.csv`), flat timing passed in every mode and corner, and so did
the IR sum and every verify and release check, except two listed items: the new flat
electrical check (241 pins in the slices over 320 ps at SS) and the slice Liberty
comparison. `make signoff` therefore still exits with an error, the block is not closed,
and run t17 is not a release.

Run t20 (`runs/t20_clean_signoff.rst`) is `make signoff` in a fresh clone with an empty
`build/` on a new machine, started at commit 6f02ed5; the clone was fast-forwarded once,
to commit 1105829, after the top's ECO had stopped on a script fault (a gate grown to its
largest size was offered again), and `make signoff` was started again in the same build,
so that only the ECO and what follows it ran on the new commit. It is the first finished
run with the slice views' 280 ps input slew limit and the clock strips' 20 ps later
target. The slice's sign-off gave SIGNOFF PASS (29 passed). Flat timing passed in every
mode and corner (setup +13.5 ps at SS, hold +9.5 ps at FF in `func`), and so did the flat
electrical check (no pin over the limit, from 241 in run t17), the IR sum (2.503%) and
every verify and release check except the slice Liberty comparison. Slice 4 now sits
+19.8 ps from the top's registers at FF (+29.9 ps in run t17). The top's sign-off ended
SIGNOFF FAIL on one item: setup at SS in `func` and `slices_off`, -2.2 ps on one path,
`scan_in[0]` into slice 0. The flow gave the scan ports the shift period, while sign-off
times `scan_in` against the slice view's check at 889 ps. The fix gives `scan_in` its
functional budget in the flow; it was tried only from the top's synthesis to the tree
stage (run t21, `runs/t21_scan_budget.rst`), not to sign-off. The block is not closed, and run t20
is not a release. Runs t18 and t19 before it were cut by a machine stop
(`runs/t18_t19_cut.rst`).

## Targets and results

Top and flat figures come from run t20 (commits 6f02ed5 and 1105829) and its sign-off,
which failed on one setup path (below); the figures in `runs/signoff.csv` are run t17's
(commits ec774ae to 4c0e0ab), from the last passing top sign-off. Slice figures come from
run s04, whose figures runs r01, t15, t17 and t20 repeated from empty builds. The bench figures
come from the bench at commit 149b5d7, which is that of release 1.0. Figures that rest on
the SRAM's typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF (signed off); top: -2.2 ps setup at SS (one path, `scan_in[0]` into slice 0, open), +104.5 ps at TT, +147.6 ps at FF; hold +19.8 ps SS, +10.8 ps TT, +6.2 ps FF; flat: +13.5 ps setup at SS, hold +9.5 ps at FF in `func` and `slices_off` | t20, s04 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; top: +5.46 ns setup at SS, hold +6.2 ps at FF in shift mode; flat: met, hold +6.2 ps at FF; shift through the slice's chains passes in simulation | t20, s04 |
| Top clock tree | registers on port paths within 44.5 ps of the mean, clock-pin slew at most 60 ps at TT | port skew 23.2 ps at most; clock-pin slew 36.4 ps | t20 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | bench `test=two_tile`, `test=cull_stall` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s04 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | s04, t20 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | s04, t20 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | t20 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.9% | t20 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.36%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.50% | t20, s04 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top closed in shift at every corner and in func and slices_off at TT and FF, short by 2.2 ps at SS (open); flat timing met in all three at SS and FF | t20 |
| Slew at the slices' first cells (flat) | the library's 320 ps | no pin over at SS or FF; every slice input at most 240.3 ps in the top's view (limit 280 ps) | t20, `make flat-timing` |
| Slice clock pins against the top's registers | within 30 ps | +3.7 to +17.0 ps at SS, +8.1 to +25.3 ps at FF (slice 0 the largest; slice 4 +5.7 and +19.8 ps) (flat) | t20 |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test; each one since then is listed in the specification with its reason, and
the design review's rows C1 to C9 give the faults found in them.

Closed:
- Specification, interface specification, design review (`doc/`) and integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs,
  among them cull and resolve port stalls of 1, 2 and 30 cycles, around every reset,
  and the two-tile lock on every slice pair; coverage 100% of lines and branches.
- The slice: 56.4% utilization, scan, clock tree, routing, routed-database ECO, GDS,
  LEF and Liberty at three corners, and `signoff run` with SIGNOFF PASS (run s04, again
  from an empty build in runs t15, t17 and t20). Since commit 8ae21eb its views give
  every signal input a 280 ps slew limit.
- The top's clock tree (run t14): one tree per strip between the slices, fed from a
  trunk that never crosses a slice. Port skew, clock-pin slew and hold now pass at
  every corner (run t11: port skew 119.7 ps, hold -53.6 ps at FF).
- The top (run t17): setup, hold, slew and capacitance met in `func`, `slices_off` and
  `shift` at SS, TT and FF; no detailed-route violation; no global-route overflow; LVS
  clean; static IR under 1.8% on all three rails; mutants 28 of 30 and 18 of 20; DRC with no
  class of error beyond a stock block's; `signoff run` with SIGNOFF PASS, figures
  recorded (also in run t15). Run t20 repeats all of this except one setup path (open,
  below).
- The top's routed-database ECO is a stage of the flow (runs t15, t17): slice clock feeds
  and cells on short paths move to the faster threshold of the same outline, a few cells
  grow one size, and only the touched nets and those with route violations are routed
  again in their guides. Since run t17 it also times the paths across the levels flat
  and repairs those under 8 ps: on run t17 it took setup in the top's view from -9.6 to
  +14.1 ps and flat setup from -23.9 to +10.4 ps, slew misses from 4 pins to none and
  route violations from 12 to none; on run t20, top setup from -43.0 to +13.6 ps in its
  own view and flat setup to +13.5 ps. Run t20 also found a fault in its setup sizing,
  fixed in commit 1105829.
- Flat timing across the levels (runs t17, t20): setup and hold met in `func`,
  `slices_off` and `shift` at SS and FF; every slice's registers within 30 ps of the
  top's. Run t15 missed setup by 23.9 ps and slice 4's offset by 0.1 ps; run t17 had
  slice 4 at +29.9 ps at FF, and run t20, with the top's strips aiming 20 ps after the
  latest strip (commit 30e06f3), at +19.8 ps (the largest offset is now slice 0's,
  +25.3 ps at FF).
- Flat electrical (runs t17, t20): no pin of the flat block over the library's slew or
  capacitance limits at SS or FF in run t20, from 241 pins over 320 ps at SS in run
  t17. The cause was that the slice's views gave its inputs no slew limit, so neither
  level's flow limited the edge at a slice pin; since commit 8ae21eb (and 0eda2ca for
  the top's own views) every signal input of a view carries 280 ps, which the top's flow
  obeys from the placement on (every slice input at most 240.3 ps in run t20).
- `make signoff` from a fresh clone with an empty build (run t17): every stage rebuilt,
  the slice and the top up to routing equal to run t15 byte for byte, both sign-offs
  SIGNOFF PASS, every own check passing except the two listed below. The slice's
  sign-off runs beside the top's flow and the top's beside verify and release, so the
  whole takes about six hours on the machine of run t17 and four and a half on that of
  run t20, which repeated it from an empty build with the results above.
- Stage hashes leave the checkout's path out (commit 2678a4d): a checkout at another
  path over the same build folder reruns no stage whose inputs are unchanged (run t17
  had rerun the slice's ECO and views and the top's ECO for that reason alone).
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (structural
  check on the final database, four-state simulation of both final netlists through a
  power-down and power-up), scan shift, reset, SLVT share, utilization, channel widths,
  the sign-off bump list, flat timing, flat electrical (slew and capacitance of every
  pin of the flat block), IR sum, the stand-alone hand-off SDC of every mode, and the LEF
  and Liberty of both levels against the layout, with a slew limit on every signal input
  of each view. All of them ran in run t20 and passed, except the slice Liberty
  comparison, which is listed below.

Open (also in `signoff/pending`, with figures and causes):
- The top's sign-off (run t20) misses setup at SS in `func` and `slices_off` by 2.2 ps
  on one path, `scan_in[0]` into slice 0. The top's flow constraints gave `scan_in` and
  `scan_out` the shift period, while the slice's view checks its `scan_in` pins against
  `clk` whatever `scan_en` is, so sign-off times the path at 889 ps and neither the
  flow's repair nor the ECO saw it. The flow's constraints now keep the functional
  budget on `scan_in` (`scan_en` and `scan_out` keep the shift period: with `scan_out`
  at 889 ps the tree stage's repair stopped on a kept slice output net, run t21 trial
  a). The change reruns every top stage and was run only to the tree stage (run t21). Flat timing passes the path, since
  inside the slice it reaches only scan inputs, which flat timing leaves out of the
  functional modes.
- Slice 0's registers sit +25.3 ps from the top's at FF (run t20), inside the 30 ps limit
  with 4.7 ps to spare; slice 4 came from +29.9 to +19.8 ps with the strips' later
  target. A change that slows the west feeds or speeds the top's registers at FF would
  eat into that margin.
- The slice's Liberty view differs from flat timing of the slice by up to 33.6 ps at
  482 of 644 port checks. Three causes were found: the abstract mode's BUFx4 driving
  cell is counted into the view's input checks and counted again by the reader (up to
  21 ps where a pin carries 11 fF), write_timing_model leaves derates out of setup and
  hold values (about 15 ps), and the view has one clock-to-output table, from the late
  analysis (12 to 14 ps on output minimums). The first can be removed in the abstract
  mode's constraints (tried on copies: inputs then match exactly with derates off); the
  other two are beyond what write_timing_model writes. Flat timing is the reference
  across the levels.
- Mutant 4 of the top bench survives (`~reset_q` stuck at 0 in the clamp enables): it
  changes no port in two-state simulation. A bench check that bound into the power
  control found it, but the sign-off rejects a bench that reaches inside the design, so
  it was withdrawn. The same probe found that the bench misses per-slice clamp enables
  stuck at 0 (not in the draw), since the scoreboard accepts either mask for quads in
  flight when a clamp rises.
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
    make slice          # the slice to GDS and views, in build/oit_slice
    make top            # the top to GDS, on the slice's views
    make handoff        # both levels' GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC and the UPF
    make release        # isolation, stand-alone SDC and views checks on the final databases
    make signoff        # both levels, the sign-off command on each, and the own checks
                        # (verify, flat timing and flat electrical, IR sum, release); the
                        # slice's sign-off runs beside the top's flow, the top's beside
                        # verify and release
    make verify         # the project's own checks on the final databases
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
| `upf/` | power intent |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and pictures |
