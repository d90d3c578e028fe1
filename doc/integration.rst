Bentong-OIT integration notes
=============================

These notes are for the chip team that places Bentong-OIT. The GPU holds sixteen
copies. Each is one hard macro, ``oit_top``, with eight hardened ``oit_slice``
partitions inside. Ports and protocols are in the Interface specification; the
pipeline, floorplan and power plan are in the specification.

Clock and reset
---------------

- One clock, ``clk``, 889 ps in functional use and 10 ns for scan shift. There are no
  other clocks and no asynchronous inputs. The block's tree starts at the ``clk`` pin on
  the north edge.
- ``rst_n`` and ``srt_rst_n`` are synchronous, active low, and must be low for at least
  two clock edges. They are timed like data inputs (356 ps input budget).

Port timing
-----------

All budgets count from the mean clock arrival at the block's own registers. The block
is characterized with a ``BUFx4_ASAP7_75t_R`` driver and 5 fF on every port.

=====================================  ==========  =========  ====================
Ports                                  Edge        Budget     Far end
=====================================  ==========  =========  ====================
``quad_*``                             west        356 ps     rasterizer
``cull_*``                             east        445 ps     shader dispatcher
``resolve_*``                          east        356 ps     blend unit, adjacent
``srt_*``, ``rst_n``                   north       356 ps     power controller
``scan_*``                             north       40% of the period
=====================================  ==========  =========  ====================

Power
-----

- Two supplies at 0.7 V share VSS: VDD (always on) feeds the top's cells, VDD_SRT
  (switched at the package regulator) feeds the slices and their SRAMs.
- Both grids are carried on M8 and M9 over the whole block. Bumps sit on a 50 um
  pitch: VDD_SRT over the slices, VDD along the spine, VSS between them.
- The power intent is in ``upf/oit_top.upf``. The slice outputs are clamped to zero
  in the top by AND gates on VDD, enabled by the clamp enable register.
- Sequence: the power controller waits for ``srt_idle``, raises ``srt_clamp`` and then
  switches VDD_SRT off. At power-up it switches VDD_SRT on with the clamp still set,
  pulses ``srt_rst_n`` for at least two edges and then clears ``srt_clamp``. Clearing
  the clamp without that reset is not allowed, because the slices' lists are then
  undefined.

Hand-off views
--------------

``make handoff`` writes, for each level, the GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the final netlist, the SPEF and the SDC of each mode into
``build/handoff/``. The slice's Liberty views are written one corner per session, from
an SDC without a driving cell on ``clk``, so that every view carries its own corner's
clock-to-output.

Scan
----

36 chains, each on its own ``scan_in`` and ``scan_out`` pair: four per slice (chains
``4s`` to ``4s+3`` for slice ``s``) and four in the top. ``scan_en`` high shifts. ASAP7's
scan flop has an inverting output only, so a chain may invert; the chain order files
in the build give the inversion of each chain.
