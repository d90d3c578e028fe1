v01: the slice's views at the edges that the top gives them
===========================================================

Run v01 extends the slice's comparison of its Liberty view with flat timing of the slice
(``make release-slice-arcs``, ``scripts/check_slice_arcs.tcl``) and runs it on release
1.2's slice views, the views that release 1.1's view writer wrote from the routed slice
(commit c02b932). It ran on a copy of run r04's build, at SS and FF, one session at a
time per port edge, with no layout stage. It answers why the top's views read the
``scan_in`` holds up to 6.2 ps optimistic at SS (``make release-top-arcs``, runs s06,
e01 and r04).

The edges at the slice's pins
-----------------------------

Until this run both sessions of the slice's comparison drove every data input with a
BUFx4 and gave ``clk`` an ideal edge. The comparison now also drives each port at the
edge that release 1.2's top gives it (``DRIVE=top``), and every data input at the views'
280 ps slew limit (``DRIVE=limit``) with the same clock edge.
``views/oit_slice_top_edges.txt`` holds these edges. ``scripts/slice_pin_edges.tcl``
wrote them from run r04's sign-off parasitics in the ``func`` and ``shift`` modes and
``scripts/slice_pin_edges.py`` gathered them:

- Each data input is set to its largest slew over the eight slice copies and both modes.
  The slew is taken at the slice's first cells on the pin's net in flat timing. A slice
  pin is a hierarchical pin there and has no slew of its own, and the first cells of the
  data inputs sit at the pins.
- The clock pin is set to the slowest clock edge of the eight copies, with its arrival
  as the clock's source latency. That edge is read in the top's timing on the slice's
  view, where the slice's ``clk`` is a pin of the view. Its first cell inside the slice,
  ``clkbuf_0_clk``, sits behind about 12 ps of the slice's own wire (``u_slice_4``: 28.2
  ps at the pin, 49.9 ps at that cell, at SS). The slice's own session adds that wire
  again to whatever edge its port is given.

================================  ========================  ========================
Edge                              SS                        FF
================================  ========================  ========================
clock pin, slowest copy           37.9 / 32.9 ps rise/fall  21.4 / 20.2 ps
                                  (``u_slice_1``)           (``u_slice_2``)
clock pin, ``u_slice_4``          28.2 / 24.1 ps            16.5 / 15.7 ps
largest data input                227.3 ps                  203.3 ps
                                  (``quad_data[23]``)       (``quad_data[23]``)
``scan_in[2]``                    158.7 ps                  126.5 ps
================================  ========================  ========================

Release 1.2's slice views at those edges
----------------------------------------

::

    ARCS slow bufx4: 644 port checks compared, largest difference 4.4 ps, 0 over 5.0 ps, 0 in one session only
    ARCS slow top: 644 port checks compared, largest difference 12.0 ps, 644 over 5.0 ps, 0 in one session only
    ARCS slow limit: 644 port checks compared, largest difference 12.0 ps, 644 over 5.0 ps, 0 in one session only
    ARCS fast bufx4: 644 port checks compared, largest difference 3.6 ps, 0 over 5.0 ps, 0 in one session only
    ARCS fast top: 644 port checks compared, largest difference 6.2 ps, 1 over 5.0 ps, 0 in one session only
    ARCS fast limit: 644 port checks compared, largest difference 6.2 ps, 1 over 5.0 ps, 0 in one session only

At the BUFx4's edge the views pass, as in every release. At the top's edges they fail at
SS on every port check, and by nearly the same amount on each class of port:

==========================  =======================  =======================
Check (view less flat)      SS                       FF
==========================  =======================  =======================
input setup slack           -8.5 to -8.8 ps          -2.5 to -2.9 ps
input hold slack            +8.5 to +9.5 ps          +2.9 to +3.2 ps
output late slack           +9.7 to +11.7 ps         +3.4 to +5.0 ps
output early slack          -8.8 to -12.0 ps         -3.1 to -6.2 ps
==========================  =======================  =======================

The views' input holds and late clock-to-output are optimistic at the top's clock edge,
their input setups and early clock-to-output pessimistic. ``resolve_request``, the
output with the longest path inside the slice, differs most. The data input edges hardly
matter. Driven at 280 ps, every input differs as at its own edge.

Cause
-----

Every check and clock-to-output of the view was measured against an ideal edge at
``clk``, and is a table over the data input's slew or the load only. An edge of 30 to 40
ps at the slice's ``clk`` delays the slice's own tree, through ``clkbuf_0_clk`` and the
wire ahead of it, by 7 to 10 ps at SS. That one number moves every capture and launch
inside the slice, and the view has no index to carry it.

For ``scan_in[18]``, the top's worst port, the input goes into ``u_slice_4/scan_in[2]``
at 158.4 ps, and ``u_slice_4``'s clock pin gets a 28.2 ps edge (SS). The hold of
``scan_in[2]`` (rise), measured on the slice's netlist and parasitics with the
sign-off's derates (SS):

=============================  ===============  ==================
Hold of ``scan_in[2]`` (rise)  clock edge 0 ps  clock edge 28.2 ps
=============================  ===============  ==================
flat, data edge 157.5 ps       57.75 ps         64.97 ps
flat, data edge 158.4 ps       57.58 ps         64.80 ps
release 1.2's view, 158.4 ps   57.59 ps         57.59 ps
=============================  ===============  ==================

The view's table, over the data edge alone (points at 80 and 160 ps), gives the ideal
clock edge's value to 0.01 ps at any clock edge, so the interpolation over the data edge
costs nothing. The 7.2 ps is the clock edge alone. In the top's timing on
the slice's view, that hold reads 3.9 ps optimistic at the top's ``scan_in[18]`` against
flat timing of the top (slack -167.1 ps against -171.0 ps, SS, abstract mode). The top's
own view, written from that session, reads it 6.2 ps optimistic (-164.8 ps). Run v02
found the other part, which works the other way. The view's clock pin is one lumped
load, so in the top's session the last clock feed buffer ahead of a slice reads about 4
ps slower than in flat timing, and the slice's registers are clocked that much later
there. The 7.2 ps of the clock edge less those 4 ps comes near the 3.9 ps. Run v02
measured the feed buffer on another slice and path (``scan_in[6]`` into ``u_slice_1``),
so the two parts account for the 3.9 ps only roughly. At FF the same hold reads 2.2 ps
optimistic at the top.

What follows
------------

The view writer now measures every check and clock-to-output at six clock edges at
``clk`` (5 to 280 ps) as well as six data edges or seven loads, and writes them as
tables over both (release 1.3, run v02). The extended comparison (``DRIVE=top`` and
``DRIVE=limit``, SS and FF, both forms of the views) is part of ``make
release-slice-arcs``. Its bad input is release 1.1's SS view, which must fail at the
top's edges. The sign-off's ``make flat-edges`` gathers the edges again from its own
timing and compares them with ``views/oit_slice_top_edges.txt``.

Not done
--------

TT was not compared. The edges were gathered in ``func`` and ``shift`` only, since
``slices_off`` holds the slices off. The slew at a data input's first cell includes the
slice's short wire from the pin, so it is at or a little over the pin's edge.
