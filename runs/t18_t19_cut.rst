t18 and t19: runs cut by a machine stop
=======================================

Runs t18 and t19 were stopped before they ended, when the machine they ran on was shut
down. Their logs and databases were lost with it; the figures below were read from
their logs while they ran and are all that remain. Neither run reached the top's ECO,
its sign-off or flat timing, so neither decides a sign-off item. They are recorded
because run t18 is the first top run on slice views with an input slew limit.

Run t18
-------

``make signoff`` in a fresh clone at commit 8ae21eb, in a build folder that held run
t17's results, at the pinned thread counts (6 for the slice, 8 for the top). Commit
8ae21eb adds the stage that gives every signal input of the slice's Liberty views a
280 ps slew limit (Specification, Slice views; the reason is run t17's flat
electrical miss: 241 slice pins over 320 ps at SS), and lets the top's clock tree step
try up to eight trunk taps for a slice's feed, in place of four.

The slice's stages were current and were not run again; the slice's sign-off gave
``SIGNOFF PASS oit_slice: 29 passed``, its lock check now applicable. The top was run
again from synthesis, since its input, the slice's views, had changed.

=============================================  ======================  ======================
Figure (from the stage logs)                   run t17                 run t18
=============================================  ======================  ======================
placement, repair_design: slew violations      294                     250
placement, repair_design: buffers inserted     373 in 257 nets         407 in 237 nets
clock tree: slice 4's feed, best of the taps   +9.8 ps from its        +11.9 ps from its
                                               wanted arrival (4       wanted arrival (8
                                               taps)                   taps), warning
                                                                       FLW-0919; slice 0
                                                                       +6.8 ps
global route: slew violations after the        --                      0
stage's own slew repair
global route: setup / hold (top's view)        --                      +2.5 / +12.0 ps
detailed route, violations at iteration 2      not recorded            1,320
=============================================  ======================  ======================

What it showed:

- With the limit, the top's own repair inserted more buffers (407 against 373) in fewer
  nets (237 against 257). Why the count of violations at the repair's start fell from
  294 to 250 was not found before the logs were lost; the top's synthesis had run again
  on the new views, so its netlist was not run t17's.
- Trying eight taps in place of four did not bring slice 4's feed to its wanted arrival:
  every tap left it 11.9 ps late, so the feed's length along the spine's west end, not
  the choice of tap, sets its delay. The fix went into commit 30e06f3: the top's strips
  now aim 20 ps after the latest strip, so that slice 4's feed, and slice 0's, reach the
  arrival that the strips expect (Specification, Clocking). From run t17's flat figures
  less the 20 ps, slice 4 should come out at about +3 ps at SS and +20 ps at FF in flat
  timing, against +21.2 and +29.9 ps in run t17; this is an estimate, which run t20 tests.
- Global route was clean of slew misses, with setup and hold met in the top's view.

The run was cut in the top's detailed route.

Run t19
-------

``make top`` in a clone at commit 30e06f3 over a copy of run t18's slice results. It
was rerunning the slice's ECO, since commit 2678a4d changed that stage's hash (the
checkout's path was taken out of it), when the machine stopped. It gave no figures.

Next
----

Run t20 is ``make signoff`` at commit 6f02ed5 in a fresh clone with an empty build
folder, on a new machine; it carries all of the above.
