t08: the top with the grid fixes and repair on the global route
================================================================

Run t08 rebuilt the top of run t07 from the floorplan with three changes: the M6
blockage over the slices made before the grid, M9 straps of 1.6 um and M5 to M8 via
arrays of two by two, and the flow's incremental repair on global-route parasitics
(``SKIP_INCREMENTAL_REPAIR = 0``). Global route ended with no overflow; repair there
took setup from -155 ps (global-route parasitics) with 396 hold buffers; detailed
routing ended with no violation. The flow's final report read setup -101.4 ps (TNS
-842 ps), against -264.0 ps (TNS -11,428 ps) in t07.

``signoff run signoff/oit_top.toml -j 12`` on the final layout:

::

    SIGNOFF FAIL oit_top (not signed off): 20 passed; failed: structure, macros, routing;
      open: ir, drc, lvs, slack, clocks, electrical, record

The run read the pending list of run t07, so structure and macros failed only because
their rows named faults that no longer occur; the rows are removed.

============  ======================================================  ====================
Check         t08                                                     t07
============  ======================================================  ====================
slack         setup -84.1 ps (cull credit path), output setup         -264.0 / -305.7 ps,
              -279.8 ps (``clamp_enable`` to ``scan_out[28]``), hold   hold -44.6 ps
              -4.3 ps at TT
clocks        port skew 63.6 ps, clock-pin slew 276.1 ps (two pins)   73.9 ps, 375.9 ps
electrical    3 pins over 320 ps at SS                                244 pins
routing       3 M6 shorts at slice 5's east edge                      clean
lvs           1 short (VDD_SRT to a signal net)                       VDD to VSS
drc           552 V6.S.1-2-3 in the M5 to M8 stacked vias                                                 250 faults
ir            VSS 79.3%, VDD 29.1%, VDD_SRT 2.56%                     17.7% / 28.7% (short)
macros        passes                                                  LEF copy not named
structure     passes                                                  reserved bit
============  ======================================================  ====================

What failed, and what comes next:

- The cull credit path runs from ``cull_ready`` on the east edge to the dispatcher's
  credit counter at the west end in one cycle after a 445 ps input budget. It needs the
  credit returned from a register at the east end (one cycle later), an RTL change.
- ``clamp_enable`` reaches the slices' ``scan_out`` clamps across the die; in the
  functional modes those outputs carry 40% of the period. The clamp enable register
  could be duplicated per row, or the budget revisited for a port that only scan uses.
- The always-on grid in the channels is too weak: its M5 straps are 0.12 um wide, and
  the two-by-two via arrays from M5 to M8 that cleared M6.W.2 cut its feed. A wider
  channel grid on M5 and M6, with M6 pads split to the deck's 640 nm, is the next grid.
- The three M6 shorts lie at x = 239.7 um, on the east edge of slice 5, where the
  top's M6 blockage ends 1.08 um inside the slice and the slice's own M6 supply pins
  also end; a via from M7 landed on the pin's end. The blockage should reach the
  slice's edge.
- The top's routed-database ECO could not run (run t07).

Own checks on this run: flat timing at func SS setup -259.4 ps (the ``scan_out``
ports) and hold +21.3 ps, at func FF setup -7.1 ps and hold -2.7 ps, slices_off SS
setup -104.5 ps; the slices' registers are clocked up to +42.0 ps (SS) and +20.9 ps (FF)
from the top's mean, against 30 ps. Scan shift through the top's four chains (2,887
flops) passes; SLVT 27.7%; channels 9.72 to 9.744 um. The DRC's V6 faults call for a
cut pitch on the M5 to M8 arrays, as the M6 to M7 ones already have.

.. image:: oit_top_route.png
