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

The routed block (run t10): eight slices in two rows about the spine, the input stage and
open-tile table at the west end (red), the cull queue in the vertical channel east of the
middle (green), the resolve queue along the east edge (blue).

## Targets and results

The slice figures come from sign-off run s04 (commit 0449227, its sign-off repeated on the
RTL of commit eea831e: SIGNOFF PASS), the top figures from run t10 (built at commit
eea831e, finished at commit ff11d90), the bench figures from the bench at that commit.
Figures that rest on the SRAM's typical-only Liberty are estimates. The slice is signed
off; the block as a whole is not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps | slice: +101.3 ps setup, +6.2 ps hold at FF (signed off); top: -16.7 ps setup (4 endpoints), -3.4 ps hold at FF (7 endpoints); flat: -28.2 ps setup at SS, -3.4 ps hold at FF in shift | s04, t10 |
| Scan shift clock | 100 MHz | slice +3.82 ns setup at SS; flat shift setup +1.84 ns at SS; shift through the top's and the slice's chains passes in simulation | s04, t10 |
| Two-tile input rate | at least 100 quads per 100 cycles | 100, also after a stall or an idle cycle on every slice pair | bench `test=two_tile`, `test=cull_stall` |
| Quad to cull mask, uncontended | at most 12 cycles | 10 | bench `test=two_tile` |
| Slice size (planned 26,000 cells) | SLOTS 3 to 5 | 23,405 cells at SLOTS 5 | s01 |
| Slice utilization (cells over core less SRAMs) | 56% | 56.4% (signoff's utilisation_pct, with SRAMs: 79.4%) | s04 |
| Die area (locked goals) | slice 12,255 um2, top 123,130 um2 | 12,254 um2, 123,125 um2 | s04, t10 |
| Channels and margins | at most 10 um | 9.72 to 9.744 um | t10 |
| SLVT share | at most 35% of cells | slice 23.6%, top 25.6% | s04, t10 |
| Static IR drop at 1.25 times the workload | 3% per rail (0.6% slice, 1.8% top) | slice 0.35%; top VDD 1.74%, VSS 1.47%, VDD_SRT 1.65%; sum of the levels x 1.25: 2.61% | s04, t10 |
| Timing in func, slices_off, shift | closed | slice closed in func and shift; top open by 16.7 ps of setup and 3.4 ps of hold | s04, t10 |
| Slice clock pins against the top's registers | within 30 ps | +24.6 ps at SS, +16.2 ps at FF (flat) | t10 |

## Status

RTL freeze: commit 8d06ca4. Later RTL changes need a reason from a report, a review or a
failing test; each one since then is listed in the specification with its reason, and
the design review's rows C1 to C6 give the faults found in them.

Closed:
- Specification, interface specification, design review (`doc/`) and integration notes.
- Full RTL of both levels; reference model; self-checking top bench with twelve runs,
  among them cull port stalls of 1, 2 and 30 cycles, around every reset, and the
  two-tile lock on every slice pair; coverage 100% of lines and branches; mutants 29 of
  30 and 18 of 20 caught (run t10's sign-off). The three survivors were each run beside
  the design with every output compared in every cycle, with no difference; none is
  proved equivalent.
- The slice: 56.4% utilization, scan, clock tree, routing, routed-database ECO, GDS,
  LEF and Liberty at three corners, and `signoff run` with SIGNOFF PASS (run s04,
  repeated on the RTL of commit eea831e).
- The top (run t10): no global-route overflow, no routing violation, DRC with no class
  of error beyond a stock block's, LVS clean, static IR under 1.8% on all three rails,
  the IR sum of the levels at 2.61%, 22 sign-off checks passing, slices clocked within
  30 ps of the top's registers.
- Own checks, each seen to fail on a bad input: floorplan targets, isolation (structural
  check on the final database, four-state simulation of both final netlists through a
  power-down and power-up), scan shift, SLVT share, utilization, channel widths, the
  sign-off bump list, flat timing, IR sum, the stand-alone hand-off SDC of every mode,
  and the LEF and Liberty of both levels against the layout.

Open (also in `signoff/pending`, with figures):
- Top timing (run t10): setup -16.7 ps from `resolve_ready` into the resolve arbiter's
  credit counter (flat -28.2 ps), hold -3.4 ps at FF in the resolve queue's scan chain.
- Top clocks: the nine clamp enable registers are clocked up to 96 ps after the mean
  (port skew limit 44.5 ps); every other port register is within the limit.
- Top slew: 11 pins over 320 ps at SS.
- The top's routed-database ECO runs, but in three runs its repairs, judged on nets that
  had no parasitics yet, made timing worse after its reroute; it is out of the chain.
- The slice's Liberty view is up to 33.7 ps optimistic against flat timing of the slice;
  flat timing is the reference across the levels.
- The RTL item of the four-state reset simulation does not compile in Icarus 13.
- The slice's routed-database ECO sets no don't-use list, so run s04 holds three HB
  delay cells that the flow bars elsewhere; its timing passes with them.
- No `make signoff` from an empty build has been run yet; the results above come from
  stages that `make` ran one at a time.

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
