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

The routed slice (run s04): SRAMs in two columns with their pins facing the logic in the
middle, quads and cull masks on the south edge, resolve beats on the north.

## Targets and results

The slice figures come from sign-off run s04 (commit 0449227), the top figures from run
t08 (commit ae9c0a4), the bench figures from the bench at that commit. Figures that rest on
the SRAM's typical-only Liberty are estimates. The slice is signed off; the block as a
whole is not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF (signed off); top: -84.1 ps setup on register paths, -279.8 ps to the `scan_out` ports, -4.3 ps hold at TT; flat: -259.4 ps setup (func SS, with the `scan_out` ports), +21.3 ps hold at SS, -7.1 ps setup and -2.7 ps hold at FF | s04, t08 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; shift through all four top chains (2,887 flops) and the slice's four passes in simulation | s04, t08 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100 | bench `test=two_tile` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s01 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% (signoff's utilisation_pct, with SRAMs: 79.4%) | s04 |
| Channels and margins | at most 10 um | 9.72 to 9.744 um | t08 |
| SLVT share | at most 35% of cells | slice 23.6%, top 27.7% | s04, t08 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35% at the workload; top VSS 79.3%, VDD 29.1%, VDD_SRT 2.56% (open) | s04, t08 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top open in func and slices_off | s04, t08 |
| Slice clock pins against the top's registers | within 30 ps | up to +42.0 ps at SS, +20.9 ps at FF (flat) | t08 |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test; the one since then (the return OR chains, commit c7fb93f) is listed in
the specification with its reason.

Closed:
- Specification, interface and design review (`doc/`), integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs;
  coverage 100% of lines and branches; mutants 29 of 30 and 18 of 20 caught, the
  survivors argued in run f01.
- The slice: 56.4% utilization, scan, clock tree, routing, routed-database ECO, GDS,
  LEF and Liberty at three corners, and `signoff run` with SIGNOFF PASS (run s04).
- The top's global route: M7 over the slices (run t03) and the queues in vertical
  strips (run t07) took it from overflow 41,728 to none. Both levels have GDS and a
  whole sign-off run (s04, t08).
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (netlist
  script and four-state simulation), four-state reset, scan shift, SLVT share,
  utilization, channel widths, the sign-off bump list, flat timing, IR sum.

Open (also in `signoff/pending`, with figures):
- The top's sign-off run (t08) fails slack, clocks, electrical, ir, routing, lvs,
  drc and record; run t08 gives the figures and the next step for each.
- Top timing: the cull credit path (`cull_ready` on the east edge to the dispatcher
  at the west end, in one cycle) needs the credit returned from a register, an RTL
  change; `clamp_enable` to the `scan_out` ports misses its functional budget. The
  routed-database ECO does not run at the top (the resizer crashed there).
- The always-on grid in the channels is too weak (VSS 79.3% static drop), and three M6
  shorts sit where the top's M6 blockage ends inside slice 5.
- Flat timing, the slice clock offset and the IR sum of the levels.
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
    make handoff        # both levels' GDS, LEF, Liberty, netlist, SPEF, SDC and the UPF
    make signoff        # both levels, the sign-off command on each, and the own checks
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
