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

![placed slice](runs/oit_slice_place.png)

The placed slice at SLOTS = 4 (run s02): SRAMs in two columns with their pins facing the
logic in the middle, quads and cull masks on the south edge, resolve beats on the north.

## Targets and results

Figures come from commit a8ebf11 (slice RTL) and the bench at commit 12e63a3, run by the
runs named in the last column. The design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice placed at +211.9 ps setup slack (SLOTS 5, before clock tree, estimate) | s02 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100 | bench `test=two_tile` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=latency` |
| Slice cells (planned 26,000) | SLOTS 3 to 5 | 23,405 at SLOTS 5 | s01 |
| Slice utilization (cells over core less SRAMs) | 56% routed | 39.0% after placement, before scan, tree and repair | s02 |
| SLVT share | at most 35% of cells | 26.0% after placement (slice) | s02 |
| Static IR drop at 1.25 times the workload | 3% per rail | not run | |
| Timing in func, slices_off, shift | closed | not run past placement | |
| Channels | at most 10 um | top floorplan in progress | |

## Status

Closed:
- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and design review
  (`doc/design_review.rst`).
- Full RTL of both levels; reference model; self-checking top bench with twelve runs,
  passing under `signoff run --only lock,design,bench`; coverage and mutants pass their
  bars (five mutants survived and are being answered with better tests).
- Slice floorplan and placement at the specification's clock; the floorplan check and
  the isolation check, each seen to fail on a bad input.

Open:
- Scan chains, clock trees, routing, GDS and abstracts at both levels.
- The top level past floorplan, the UPF, power and IR drop, and the whole sign-off run.
- The project's own scripts for flat timing, the scan shift simulation, four-state
  isolation simulation, SLVT share and IR sum.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF
PASS signs off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys with the slang front end, Verilator and Icarus Verilog. Nothing is
copied from the PDK or the flow into this repository.

## Use

    make sim            # the bench's twelve runs at SLOTS = 5
    make slots          # elaboration and short runs at SLOTS 3, 4 and 5
    make slice-place    # the slice through placement, in build/oit_slice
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
