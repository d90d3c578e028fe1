t03: M7 over the slices, clock feeds and the cull queue
=======================================================

Run t02 ended its global route at overflow 41,728, about half of it in gcells over the
slices where the router saw no capacity at all. Its resource table gave the same
figure, about a fifth of the die, on every layer from M2 to M7::

    Layer     Direction    Original Resources
    M6        Horizontal        690390
    M7        Vertical          747871

The slice abstract blocks M1 to M6 only. Three probes on the database after the tree
(same routing layers, only the resource table read) found the cause:

=====================================================  ===========================
Probe                                                  M7 resources
=====================================================  ===========================
as routed in t02                                       747,871
slice grid's M7 straps deleted                         750,151
slices deleted                                         3,336,517
top routing layer M8 (M7 no longer the top layer)      1,851,906
=====================================================  ===========================

A small block with one slice and the slice abstract without its M6 obstruction gave M7
its full capacity over the slice, and M6 a third of it. The global router thus gives
no capacity on the layer just above a block's highest obstruction when that layer is
the top routing layer, and reduces it otherwise. The top's flow now reads a run-time
copy of the slice abstract without the M6 obstruction (``top_slice_lef.py``) and puts
its own M6 routing obstruction over each slice after the grid is built
(``top_slice_blockages.tcl``), so that neither router uses M6 there. The script stops
if the abstract that the top reads still blocks M6, which it did when given the
original abstract. With this, the resource table of the next route read M7 at
3,068,416 (the whole die, less the slice grid's straps).

Two more changes went into this run:

- The slice ``clk`` feeds, built in t02 from BUFx8 repeaters every 40 um, were now
  timed after they were built, and the tap chosen again with the measured stage
  delay. Slices 0 and 4 still arrived 97 ps late: from the root, 250 um away, seven
  BUFx8 stages took 258 ps. Trial feeds on this database gave, for slice 0:

  ================================  ======  ==============  =============
  Repeaters                         Stages  Pin arrival ps  Pin slew ps
  ================================  ======  ==============  =============
  BUFx8 every 40 um                 7       380.3           55.9
  BUFx12 every 80 um                4       308.8           86.8
  BUFx16f every 100 um              3       279.4           117.0
  BUFx16f every 100 um, BUFx8 last  4       294.2           27.8
  ================================  ======  ==============  =============

  The feeds are now BUFx16f repeaters at most 100 um apart with a smaller buffer 5 um
  from the pin, whose size (BUFx4 to BUFx12) trims the arrival.
- The cull queue is held in the last 100 um of the spine during global placement.

Placement and tree: the resolve arbiter settled in the middle vertical channel, 250 um
from the resolve queue in the east margin. Its token register drives the queue's 520
storage enables through a chain of small repeaters, and setup missed by 380 ps before
the tree; repair after the tree ended at -89.7 ps (TNS -10,871 ps), with
``resolve_ready`` to the queue's output register now the worst path. Run t02 had
reached -0.1 ps from a similar placement.

The route of this database was stopped in the flow and repeated outside it on one
thread, with the same layer settings and 30 passes against overflow. It took 88
minutes and ended at overflow 147 (M6 126, M7 9, M4 8, M2 4), against 41,728 in run
t02, with 849,261 um of wire::

    Layer   Resource   Demand   Usage   Overflow
    M6        589552   138915   23.56%       126
    M7       2937713   346124   11.78%         9
