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

The routed block (run t23): eight slices in two rows about the spine, the input stage and open-tile table at the west end (red), the cull
queue in the vertical channel east of the middle (green), the resolve queue along the
east edge (blue).

## Release 1.0 and runs t15 to t23

Release 1.0 is commit 55a9f4c. Run r01 (`runs/r01_release.rst`) built it with `make
signoff` from a fresh clone with an empty `build/`, at the pinned thread counts (6 for
the slice, 8 for the top). The slice was signed off (SIGNOFF PASS); the top was not.

Runs t15 to t20 closed the top class by class (their records are in `runs/`): the
routed-database ECO became a stage of the top's flow (t15), it also times the paths
across the levels flat and repairs those under 8 ps (t16, t17), and every view gives
its signal inputs a 280 ps slew limit, which took flat electrical from 241 pins over
the library's limit to none (t20). Run t17 was the first `make signoff` from a fresh
clone with SIGNOFF PASS at both levels; it and run t20 left the flat electrical check
(t17), one setup path into slice 0 (t20, `scan_in[0]`, -2.2 ps) and the slice Liberty
comparison open. Runs t18 and t19 were cut by a machine stop (`runs/t18_t19_cut.rst`),
and run t21 (`runs/t21_scan_budget.rst`) tried the fix for run t20's miss to the tree
stage.

Run s05 (`runs/s05_slice_view_arcs.rst`) found why the slice's Liberty view differed from
flat timing of the slice (482 of 644 port checks over 5 ps, 33.7 ps at most, in every run
since s04): the abstract mode's driving cell was counted twice, `write_timing_model`
leaves the derates out of the checks, one check value cannot show the input edge (the
setup of one input rose by 51 ps from a 5 ps to a 280 ps edge), and each output had one
clock-to-output table, from the late analysis. Since commit ddb3929 the flow rewrites
both levels' views with input checks measured with the derates at six input slews and an
early clock-to-output arc on every output (`flow/scripts/view_arcs.tcl`,
`view_arcs.py`); on run t20's slice the comparison then gave 0 of 644 checks over 5 ps,
4.4 ps at most.

Runs t22 and t23 (`runs/t22_t23_clean_signoff.rst`) are `make signoff`, each from a
fresh clone with an empty `build/`, side by side on one machine.

- Run t22, at commit b39d058 (the old views), met run t20's setup path: every slack
  item of the top's sign-off passed, and its one failure was the pending row for that
  path, under which nothing failed any more. With the row removed (commit 2e8caa1) the
  top's sign-off on the same database gave `SIGNOFF PASS oit_top: 29 passed`; the slice
  gave `SIGNOFF PASS oit_slice: 29 passed`. Flat timing, flat electrical, the IR sum and
  every verify and release check passed except the slice Liberty comparison (old views,
  482 of 644 over 5 ps).
- Run t23, started at commit ddb3929 with the new views and fast-forwarded to commit
  b915858 before the stages that read the changed files, gave `SIGNOFF PASS oit_slice:
  29 passed` and `SIGNOFF PASS oit_top: 29 passed` (figures recorded in
  `runs/signoff.csv`), and every own check passed, the slice Liberty comparison
  included (0 of 644 port checks over 5 ps); `make signoff` ended with exit status 0.
  Its first start was stopped in the top's ECO, whose log read hold -1.2 ps at FF on
  one scan hop, which that ECO had no step to repair; commit b915858 added one (a cell on the path goes to a
  slower threshold of the same outline), and the second start reran the ECO and every
  stage after it over the same build. The block is closed at the specification's
  targets by run t23.

## Targets and results

Top and flat figures come from run t23 (commits ddb3929 to b915858, `runs/t22_t23_clean_signoff.rst`)
and its sign-off, whose figures are in `runs/signoff.csv`. Slice figures come from run
s04, whose layout runs r01, t15, t17, t20, t22 and t23 repeated from empty builds (the
final netlist equal byte for byte). The bench figures come from the bench at commit
149b5d7, which is that of release 1.0; run t23's sign-off ran the bench again with the
same figures. Figures that rest on the SRAM's typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF; top: +15.2 ps setup at SS, +109.5 ps at TT, +154.3 ps at FF; hold +12.8 ps SS, +7.2 ps TT, +2.0 ps FF; flat: +20.0 ps setup at SS, hold +9.5 ps at FF in `func` and `slices_off` | t23, s04 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; top: +5.48 ns setup at SS, hold +2.0 ps at FF in shift mode; flat: met, hold +2.0 ps at FF; shift through the slice's chains passes in simulation | t23, s04 |
| Top clock tree | registers on port paths within 44.5 ps of the mean, clock-pin slew at most 60 ps at TT | port skew 24.8 ps at most; clock-pin slew 31.9 ps | t23 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | bench `test=two_tile`, `test=cull_stall` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s04 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | s04, t23 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | s04, t23 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | t23 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.7% | t23 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.40%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.50% | t23, s04 |
| Timing in func, slices_off, shift | closed | closed at both levels and flat, at SS, TT and FF (flat at SS and FF) | t23 |
| Slew at the slices' first cells (flat) | the library's 320 ps | no pin over at SS or FF; every slice input at most 227.0 ps in the top's view (limit 280 ps) | t23, `make flat-timing` |
| Slice clock pins against the top's registers | within 30 ps | +8.4 to +19.6 ps at SS, +10.5 to +19.2 ps at FF (flat) | t23 |
| Slice Liberty against flat timing of the slice | within 5 ps (own check) | 0 of 644 port checks over 5 ps, 4.4 ps at most (SS) | t23, `make release-slice-arcs` |
| Top Liberty against flat timing of the top | within 5 ps (own check) | not met: 83 of 758 port checks over 5 ps at SS (395.3 ps at most), 106 of 758 at FF (255.2 ps at most) | t24 on t23's build, `make release-top-arcs` |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test; each one since then is listed in the specification with its reason, and
the design review's rows C1 to C9 give the faults found in them.

Closed (run t23 unless named):
- Specification, interface specification, design review (`doc/`) and integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs,
  among them cull and resolve port stalls of 1, 2 and 30 cycles, around every reset,
  and the two-tile lock on every slice pair; coverage 100% of lines and branches.
- `make signoff` from a fresh clone with an empty build: both levels SIGNOFF PASS (29
  passed each), the top's figures recorded, flat timing, flat electrical, the IR sum and
  every verify and release check passing, exit status 0. The run was started twice in
  the same build (the second start reran the top's ECO and the stages after it on commit
  b915858); the whole took about 4.5 hours beside run t22 on this machine.
- The slice: 56.4% utilization, scan, clock tree, routing, routed-database ECO, GDS,
  LEF and Liberty at three corners, SIGNOFF PASS (run s04, again from empty builds in
  runs t15, t17, t20, t22 and t23).
- The top: setup, hold, slew and capacitance met in `func`, `slices_off` and `shift` at
  SS, TT and FF; port skew 24.8 ps and clock-pin slew 31.9 ps; no detailed-route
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
  slice's registers within 19.6 ps of the top's (limit 30 ps).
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
  Liberty against flat timing, and the view rewriter's bench in the landing checks. All
  ran in run t23 and passed.

Open:
- Hold at FF is +2.0 ps on one scan hop inside the top
  (`u_resolve_arbiter/south_beat_q[42]` to `south_beat_q[45]`'s scan input), under the
  ECO's own 3 ps floor; its one combinational cell is already on the slowest threshold,
  so more would need a buffer and the reroute of that net.
- The slices' clock offsets move by several ps between runs that differ only in the
  top's route: slice 4 came +26.7 ps from the top's registers at FF in run t22 (3.3 ps
  inside the 30 ps limit), +18.0 ps in run t23.
- The top's views carry the derates on its long clock paths since commit ddb3929: their
  input checks are 26 to 88 ps longer in setup and up to 59 ps longer in hold than the
  views before (run s05). Against flat timing of the top (`make release-top-arcs`, run
  t24 on run t23's build) 83 of 758 port checks differ by over 5 ps at SS and 106 at FF.
  The view writer's `unset_input_delay` and `unset_output_delay` name no clock and so
  remove nothing: the early clock-to-output of `quad_ready` is the path from `rst_n`
  (395.3 ps early at SS), and the setup and hold of `rst_n` are those of its path to
  `quad_ready` (setup 89.5 ps too long at SS, 216.2 ps at FF). The early arcs of the
  other outputs are up to 29.8 ps early, because the writer sets each load without
  reading the parasitics again and indexes the table by the load alone, where the reader
  adds the port net's capacitance. The views are optimistic by up to 10.8 ps on the late
  clock-to-output of outputs with long port nets, 7.4 ps from `rst_n` to `quad_ready`
  and 6.2 ps on `scan_in` hold, mostly the slice's view. The writer is not fixed yet.
  The views' early clock-to-output arcs carry the condition `when : "clk"` so that a
  reader keeps them; a reader other than OpenSTA should be checked against this.
- Mutant 4 of the top bench survives (`~reset_q` stuck at 0 in the clamp enables): it
  changes no port in two-state simulation. A bench check that bound into the power control found it, but the
  sign-off rejects a bench that reaches inside the design, so it was withdrawn. The
  same probe found that the bench misses per-slice clamp enables stuck at 0 (not in the
  draw), since the scoreboard accepts either mask for quads in flight when a clamp
  rises. Mutant 17 (16 before release 1.2) and the control draw's 99 and 100 survive as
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
