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

![routed slice](runs/oit_slice_route.png)

The routed slice (run s03): SRAMs in two columns with their pins facing the logic in the
middle, quads and cull masks on the south edge, resolve beats on the north.

## Targets and results

The slice figures come from sign-off run s03 at commit 55d473b, the bench figures from
the same commit, the top figures from runs t01 (commit 906d8e3) and t02 (commit 9459395). Figures that rest on
the SRAM's typical-only Liberty are estimates. The block as a whole is not signed off:
the slice passes sign-off, the top has not yet been through it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +176.3 ps setup, +8.2 ps hold at FF (signed off); top: -0.1 ps after the tree and repair, not routed | s03, t02 |
| Scan shift clock | 100 MHz | slice: +3.83 ns setup; top not run | s03 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100 | bench `test=two_tile` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=latency` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s01 |
| Slice utilization (cells over core less SRAMs) | 56% | 46.4% routed (signoff's utilisation_pct, with SRAMs: 72.1%) | s03, open |
| Channels and margins | at most 10 um | 9.68 to 9.76 um | t01 |
| SLVT share | at most 35% of cells | slice 23.5%; top 33.4% at synthesis | s03, t01 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.39% at the workload (0.49% at 1.25 times); top not run | s03 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top open | s03 |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test.

Closed:
- Specification, interface and design review (`doc/`), integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs;
  coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20 caught, with the
  three survivors argued in run f01.
- The slice: scan, clock tree, routing, GDS, LEF and Liberty at three corners, and
  `signoff run` with SIGNOFF PASS (run s03).
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (netlist
  script and four-state simulation), four-state reset, scan shift (slice), SLVT share,
  utilization, channel widths.

Open (also in `signoff/pending`):
- Slice utilization 46.4% against 56%; the outline overestimated growth.
- The top: global route ends at overflow 41,728, mostly over the slices (run t02), so
  there is no detailed route, GDS or whole sign-off run of `oit_top` yet; slices 0 and 4
  are clocked 81 ps after the top registers beside them (budget 30 ps). Flat timing and
  the IR sum of both levels need the routed top. The top's scan chains and clock tree
  are built.
- UPF is read and checked by the flow's own script only (OpenROAD's `read_upf` knows no
  supply commands).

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
| `constraints/` | SDC by level and mode |
| `flow/` | flow configurations and Tcl hooks |
| `upf/` | power intent |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |
