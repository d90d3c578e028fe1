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

The routed block (run t14): eight slices in two rows about the spine, the input stage and open-tile table at the west end (red), the cull
queue in the vertical channel east of the middle (green), the resolve queue along the
east edge (blue).

## Release 1.0

Release 1.0 is commit 55a9f4c. Run r01 (`runs/r01_release.rst`) built it with `make
signoff` from a fresh clone with an empty `build/`, at the pinned thread counts (6 for
the slice, 8 for the top). The slice is signed off (SIGNOFF PASS). The top and so the
block are not signed off: its sign-off ends SIGNOFF FAIL, with setup, hold, port skew,
slew and routing misses listed in its record.

Since release 1.0 the top's clock tree, global route and input buffers have changed
(runs t12 to t14, `runs/t12_t14_top_strips.rst`). Run t14, built with `make top` at
commit 034f4c0 on the slice of run s04, is the layout that the figures below describe.
Its sign-off ends SIGNOFF OPEN: every check passes except setup, slew and routing, each
listed below and in `signoff/pending`, and the record, which waits for a passing run.
It has not been built from a fresh clone, so there is no new release. Commits after
034f4c0 change only documents and the pending list.

## Targets and results

Top figures come from run t14 (commit 034f4c0) and its sign-off; slice figures from run
s04, which release run r01 reproduced and run t14 uses unchanged. The bench figures come
from the bench at commit 034f4c0, which is that of release 1.0. Figures that rest on the
SRAM's typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF (signed off); top: -9.7 ps setup at SS (10 endpoints), hold +28.1 ps SS, +16.4 ps TT, +7.6 ps FF; flat: -31.4 ps setup at SS in func (the same input), hold +3.1 ps at FF | t14, s04 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; top +1.83 ns; shift through the slice's chains passes in simulation | t14, s04 |
| Top clock tree | registers on port paths within 44.5 ps of the mean, clock-pin slew at most 60 ps at TT | port skew 25.7 ps SS, 22.9 ps TT, 21.6 ps FF; clock-pin slew 28.4 ps | t14 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | bench `test=two_tile`, `test=cull_stall` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s04 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | s04 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | s04, t14 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | t14 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.4% | t14 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.30%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.50% | t14, s04 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top open (setup above) | t14 |
| Slice clock pins against the top's registers | within 30 ps | slice 4 +55.1 ps at SS, +42.3 ps at FF; the others within +26.1 ps (flat) | t14 |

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
  on the slice of run t14).
- The top's clock tree (run t14): one tree per strip between the slices, fed from a
  trunk that never crosses a slice. Port skew, clock-pin slew and hold now pass at
  every corner (run t11: port skew 119.7 ps, hold -53.6 ps at FF).
- The top (run t14): no global-route overflow, DRC with no class of error beyond a
  stock block's, LVS clean, static IR under 1.8% on all three rails, mutants 28 of 30
  and 18 of 20.
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (structural
  check on the final database, four-state simulation of both final netlists through a
  power-down and power-up), scan shift, reset, SLVT share, utilization, channel widths,
  the sign-off bump list, flat timing, IR sum, the stand-alone hand-off SDC of every
  mode, and the LEF and Liberty of both levels against the layout. All of them ran on
  run t14 (`make flat-timing ir-sum` and `make -k verify release`) and passed, except
  flat timing and the slice Liberty comparison, which are listed below.

Open (also in `signoff/pending`, with figures and causes):
- Top setup (run t14): -9.7 ps at SS in `func` and `slices_off`, 10 endpoints, from
  `cull_ready` (445 ps into the cycle at the east edge) into the cull queue's output
  register. With the input buffer moved to its pin the port and buffer take 24 ps (run
  t13: 117 ps, -12.8 ps), but the gate behind them is now a NOR2x1 with seven loads
  (101 ps); sizing it up on the routed database is the next fix, not yet tried.
- Top slew (run t14): 4 pins over 320 ps at SS and 3 at TT, on input stage nets in the
  west margin whose routes detour (405 ps at worst). Run t13, with the same flow on a
  slice abstract 0.56 um wider at the west edge, had none; the margin is at the edge of
  its routing capacity.
- Top routing (run t14): 12 detailed-route violations, at slice 6's east edge (one net's
  M3 spacing to VSS, and the top's M6 blockage overlapping the slice's obstruction), at
  slice 0's west strip (one dispatcher net against the M6 blockage) and in the east
  margin (one net).
- The top's figures are not recorded, since no top run has passed its other checks.
- Flat timing (run t14): setup -31.4 ps at SS in `func` and `slices_off` on the same
  `cull_ready` path, and slice 4's registers +55.1 ps at SS and +42.3 ps at FF from the
  top's (limit 30 ps). Its clock feed runs along the spine's crowded west end and came
  12 ps late already at the tree stage; the other slices are within +26.1 ps. Hold is
  met in every mode (run r01: -41.4 ps at FF).
- The slice's Liberty view differs from flat timing of the slice by up to 33.6 ps at
  482 of 644 port checks. Three causes were found: the abstract mode's BUFx4 driving
  cell is counted into the view's input checks and counted again by the reader (up to
  21 ps where a pin carries 11 fF), write_timing_model leaves derates out of setup and
  hold values (about 15 ps), and the view has one clock-to-output table, from the late
  analysis (12 to 14 ps on output minimums). The first can be removed in the abstract
  mode's constraints (tried on copies: inputs then match exactly with derates off); the
  other two are beyond what write_timing_model writes. Flat timing is the reference
  across the levels.
- The top's routed-database ECO is out of the chain (run t10). A sizing-only ECO with an
  incremental route, tried on a copy of run t14, sized the three cells behind the setup
  and slew misses (setup -2.0 ps on the old parasitics) but its detailed route broke
  untouched nets and crashed (record of runs t12 to t14).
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
- `make signoff` has not been run from an empty build since release 1.0; the Makefile
  changes after it (own checks whatever the verdict, the top's views built for their
  check, flat timing's bad input first) are untried from an empty build.
- Tried and taken out, with figures in the records: clamps placed at their slice pins,
  a hold margin of 20 ps, a second slew repair after the global route (run t11), a
  buffer on a detour inserted with insert_buffer (run t12 trial, EST-0104).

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
                        # (verify, flat timing, IR sum, release)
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
