t02: top scan, clock tree and global route
==========================================

The top of commit 9459395 was rebuilt from synthesis on the routed slice's views (run
s03) with scan chains and a clock tree, and stopped at global route.

=========================  ==========  ==========  =========  ==============================
Stage                      WNS (ps)    TNS (ps)    Hold (ps)  Note
=========================  ==========  ==========  =========  ==============================
placement (ideal clocks)   -11.3       -11.3       +1.7       ``scan_en`` now timed as in shift
clock tree and repair      -0.1        -0.1        +12.0      202 endpoints repaired, 1,253 hold buffers
global route               not timed                          overflow 41,728, GRT-0116
=========================  ==========  ==========  =========  ==============================

The flow's constraint file now gives ``scan_en``, ``scan_in`` and ``scan_out`` a
multicycle of 11 for setup and 10 for hold in its own branch only, because they move
only under the 10 ns shift clock; the sign-off modes keep case analysis in func and
slices_off and the 10 ns period in shift. That removed the -286.8 ps of run t01.

Scan: 2,887 of the 2,889 top flops became scan flops, on four chains of 721 to 722
flops (``scan_in[35:32]``). The clamp enable register and the top reset register stay
plain, so that shifting never moves a clamp.

Clock: the tree builder's own branches to the slice ``clk`` pins arrived 75 ps apart
between inner and outer slices, and up to 55 ps off the top registers at the fast
corner. They were replaced by buffers from a register-tree node, sized from the mean of
the slice view's clock arcs (178 ps at SS). After the tree, top registers see the clock
at 478.9 ps mean at SS (262.4 ps at FF). Slices 1, 3, 5 and 7 come within 2 to 6 ps of
the top registers beside them and slices 2 and 6 within 18 ps, but slices 0 and 4 lie
about 81 ps late, beyond the 30 ps budget: seven repeaters from the root were slower
than the 25 ps a stage assumed. Only flat timing shows this, since the top is timed on
the slice's Liberty.

Global route: the first attempt stopped at overflow 67,739 after ten iterations (4.7
minutes), the second at 41,728 after thirty (46 minutes)::

    M2 20,600   M3 14,736   M4 2,935   M5 1,460   M6 1,703   M7 294

Of the overflow the report lists, about 20,400 lies in gcells inside the slice outlines
where the router sees no capacity, against about 1,500 in the spine. The slice LEF
blocks M1 to M6 only, so M7 over the slices should be free; why the router gives those
gcells no capacity is the first thing to find. No detailed route, GDS or whole sign-off
run of the top was made. ``signoff run --early`` on the database after the tree passed
lock, taps, exceptions, constrained and sdc on 21,396 timed endpoints.

The chain order also shows the cull queue placed toward the west end of the spine,
against the plan's east end.
