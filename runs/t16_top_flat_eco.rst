t16: flat repair and slice input edges in the top's ECO
========================================================

Run t16 is the top's ECO stage (``flow/scripts/top_eco.tcl``) run again on run t15's
routed database (commit 149b5d7's route stage, kept in the build folder), at 8 threads,
with two additions, then the finish stage, the views and the sign-off. Everything before
the ECO is run t15's, figure for figure.

Cause
-----

Run t15 left flat timing open: setup -23.9 ps at SS in ``func`` and ``slices_off``, from
the spine stage's packet register bit 81 into the input registers of slices 3 and 7
(-22.5 ps), while the top's own sign-off had +13.4 ps on its worst path. Reading the path
in both views (``sta`` on the top's netlist with the slice's slow Liberty, and flat):

- The top's view gives that path +93.3 ps, not "at least +13.4 ps": the view prices the
  slice's input by one setup value (19.4 ps rising, 30.9 ps falling, a scalar), taken at
  the edge of the constraints' BUFx4 driving cell. Flat timing finds a BUFx2 (``place4520``,
  171 ps) driving the pins of four slices, and behind slice 3's pin an HB4xp67 hold buffer
  that takes 245.9 ps with that edge. The gap is 117 ps on this path.
- The slice's Liberty view gives its inputs no slew limit, so the flow's repairs and the
  top's sign-off never limit the edge at a slice pin. In the top's view, 628 of 1,323 slice
  inputs had over 200 ps at SS, up to 694.6 ps (slice 3's ``scan_in[3]``). Flat timing,
  with the library's 320 ps limit on the slices' first cells, has 243 pins over it at SS
  and 145 at FF, up to 694.9 ps at ``u_slice_3/hold3434/A``. No check of the project's
  looked at this: the top's sign-off passes electrical (it checks the top's cells), the
  slice's passes (its inputs are driven by the constraints' BUFx4), and flat timing
  checked only setup, hold and the clock offsets.

Fixes
-----

1. Flat repair in the ECO: the stage runs the project's flat timing script on its own
   netlist and extraction (each slice on its own, from the slice's final SPEF) in ``func``
   at SS and FF, side by side, and reads back every path under 8 ps of setup at SS and
   under 5 ps of hold at FF. A setup path's top cells go to SLVT and its driver into a
   slice grows one size, a round at a time; a cell on a short hold path is put back and
   frozen. After the reroute the same runs with threshold swaps only.
2. Slice inputs in the slew step: every slice input over 280 ps in the top's view (the
   library's 320 ps less a margin for the slice's wire to its first cell and for the
   extraction) counts as a slew violator; its driver grows one size a round.
3. A flat electrical check in ``make flat-timing`` (``scripts/flat_electrical.tcl``):
   slew and capacitance of every pin of the flat block at SS and FF, against the
   library's limits. On run t15's layout it fails with 243 pins at SS (bad input: a 20 ps
   limit, on which it fails too).

Trial a: splits at a detour's far end
-------------------------------------

Commit 5b71fc6. A slice input whose driver had no larger size was split as the slew step
splits a detour: a BUFx12f in the guide box farthest from the net's pins.

==================================  ===================  ==========================
Figure                              before (t15 routed)  trial a
==================================  ===================  ==========================
flat setup, SS, before the reroute  -23.9 ps             +10.4 ps (7 swaps, 1 size)
slice inputs over 280 ps (top)      376 of 1,280         1 (old wires; 299 sizes,
                                                         60 splits)
nets routed again                   17 (t15)             369
route violations                    6,017 after the      0 after 9 iterations
                                    first iteration      (75 min)
top setup / hold after the reroute  +13.4 / +7.5 ps      +5.3 / +5.6 ps
slew pins after the reroute         0                    27
flat setup, SS, after the reroute   --                   -60.0 ps
==================================  ===================  ==========================

The sizes and splits were judged on the old wires, and a split's new net has none, so the
splits looked clean. Routed, the buffer at a detour's far end drives the whole wire back to
the loads: ``eco_slew_buffer_22`` took 282.6 ps into slice 5's hold buffer (334.4 ps), and
flat setup fell to -60.0 ps. The trial was stopped after the first flat round on the new
wires. Fix: a slice input's net is split in the guide box nearest the middle between its
driver and the centre of its loads, and only when that is at least 60 um from the driver
(commit 7617718).

Trial b: splits in the middle
-----------------------------

Commit 7617718, the same sizes and 60 splits, each now in the guide box nearest the middle
between the driver and its loads. The first detailed-route iteration ended with 3,606
violations (trial a: 6,017), then 180, 119, 32, 5, 5, 4, 4, 4, 4, 4, 25, 25, 6 and 6 over
about 97 minutes. The run then stopped with a Tcl error (``invalid command name
"etBox]"``) at a line that did not exist when it started: the stage's script had been
edited in the checkout while it ran, and OpenROAD reads its script as it goes, not at
the start. Nothing of trial b after the routing is known. A script that a running stage
reads is not edited any more while it runs.

Both trials show that the repair at this stage costs more than it can bear: about 300
cells grow, 60 buffers are added, a reroute of 369 nets takes 75 to 100 minutes, and the
router's last violations around the new buffers come and go for many iterations. The
edges at the slice inputs are better limited before routing, where the flow's own
repair can buffer a long net along its route: the slice's views would declare a slew
limit on every input (``write_timing_model`` writes none), and the top's flow would obey
it from the floorplan on. That changes the slice's views and so every stage of the top,
and is not tried in this run. The repair stays in the stage, off unless
``ECO_SLICE_INPUT_SLEW`` gives its limit (commit 9f535dd), and the stage reports the
slice inputs over 280 ps. The route violations that a reroute leaves now get up to two
further passes on their nets, with grown guides (commit 2874320).
