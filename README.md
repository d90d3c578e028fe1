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

The routed block (release run r01, the same layout as run t11): eight slices in two rows
about the spine, the input stage and open-tile table at the west end (red), the cull
queue in the vertical channel east of the middle (green), the resolve queue along the
east edge (blue).

## Release 1.0

Release 1.0 is commit 55a9f4c. Run r01 (`runs/r01_release.rst`) built it with `make
signoff` from a fresh clone with an empty `build/`, at the pinned thread counts (6 for
the slice, 8 for the top). The slice is signed off (SIGNOFF PASS). The top and so the
block are not signed off: its sign-off ends SIGNOFF FAIL, with setup, hold, port skew,
slew and routing misses listed below and in `signoff/pending`.

## Targets and results

Every figure comes from release run r01 at commit 55a9f4c unless another run is named;
run t11 built the same commit's layout stage by stage and gave the same figures. The
bench figures come from the bench at that commit. Figures that rest on the SRAM's
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF (signed off); top: -31.3 ps setup (60 endpoints), hold -38.4 ps at SS, -48.9 ps at TT, -53.6 ps at FF; flat: -40.3 ps setup at SS, -41.4 ps hold at FF in func, -53.6 ps in shift | r01 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; top +1.85 ns; flat shift setup +1.85 ns at SS; shift through the slice's chains passes in simulation | r01, s04 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | bench `test=two_tile`, `test=cull_stall` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | r01 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% | r01 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | r01 |
| Channels and margins | at most 10 um | 9.684 to 9.744 um | r01 |
| SLVT share | at most 35% of cells | slice 23.6%, top 24.8% | r01 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.75%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.63% | r01 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top open (setup and hold above) | r01 |
| Slice clock pins against the top's registers | within 30 ps | +17.7 ps at SS, -14.8 ps at FF (flat) | r01 |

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
  LEF and Liberty at three corners, and `signoff run` with SIGNOFF PASS (run r01, the
  same figures as run s04).
- The top's RTL misses of run t10: the resolve credit path (a register beside the
  resolve queue) and the nine clamp enable registers' port skew (`srt_clamp` registered
  at its pin). Neither path appears among the top's misses in run r01.
- The top (run r01): no global-route overflow, DRC with no class of error beyond a stock
  block's, LVS clean, static IR under 1.8% on all three rails.
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (structural
  check on the final database, four-state simulation of both final netlists through a
  power-down and power-up), scan shift, reset, SLVT share, utilization, channel widths,
  the sign-off bump list, flat timing, IR sum, the stand-alone hand-off SDC of every
  mode, and the LEF and Liberty of both levels against the layout.

Open (also in `signoff/pending`, with figures and causes):
- Top timing (run r01): setup -31.3 ps from the resolve arbiter's tokens into the
  resolve queue's store; hold -38.4 to -53.6 ps at every corner on scan paths of the
  spine stage and input stage, and -41.4 ps at FF in flat functional timing. The clock
  tree feeds some leaves through long nets (116 ps of wire to one input stage leaf at
  the global route), so the tree hook's leaf moves and re-feeds are the next cause to
  work on. Run t10's -16.7 ps on `resolve_ready` is gone.
- Top clocks: port skew 119.7 ps at 41 of 599 port registers, the input stage's
  (limit 44.5 ps). The nine clamp enable registers of run t10 are no longer port
  registers.
- Top slew: 17 pins over 320 ps at SS. The dispatcher's outputs into the spine stage
  are rerouted round the west margin by the global route's incremental step after slew
  repair (cause found, fix not yet run); clock leaf inputs reach 381 ps at TT and FF.
- Top routing: 3 violations at slice 6's east edge (run t10 had none).
- The top's figures are not recorded, since no top run has passed its other checks.
- In run r01, `make signoff` stopped after the top's failing sign-off, before the
  project's own checks, which were then run in the same build with `make -k`, and no
  target that it ran built the top's views, so the views check passed only after `make
  oit_top-base-views_typ`; the flat timing's run on its bad input came after its
  verdict and did not run. Since release 1.0 the Makefile runs the own checks whatever
  the verdict, builds the views for that check and runs the bad input first; none of
  that has been run from an empty build yet.
- The slice's Liberty view differs from flat timing of the slice by up to 33.7 ps at
  482 of 644 port checks (run r01, the same as s04).
- The top's routed-database ECO is out of the chain (run t10).
- A mutant of the top bench survives: the top reset's term in the clamp enables
  (`~reset_q` stuck at 0) changes no port in the two-state bench; the four-state
  isolation benches would see it but are not part of the bench's run.
- The slice's routed-database ECO sets no don't-use list, so the slice holds three HB
  delay cells that the flow bars elsewhere; its timing passes with them.
- Tried in run t11 and taken out, with figures in its record: clamps placed at their
  slice pins, a hold margin of 20 ps, a second slew repair after the global route.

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
