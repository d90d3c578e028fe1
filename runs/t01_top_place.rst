t01: top floorplan, power grid and placement
============================================

The top was synthesized with the slice as a hardened block and placed at 889 ps, on
the slice abstracts in turn (runs A to E below). The floorplan script takes the die
from the slice LEF: two rows of four slices mirrored about the spine, 513.00 x
261.36 um. Every channel, the spine and the margins came out 9.684 to 9.756 um wide,
because ``place_macro`` snaps the slices onto tracks. The grid has both supplies on M8
and M9 and the always-on grid in the channels on M5 and M6; ``check_power_grid``
finds VDD, VDD_SRT and VSS each in one piece. The bump list (VDD 10 bumps along the
spine, VDD_SRT 40 over the slices, VSS 50, 50 um pitch) is written from the M9 straps
that were built.

The top's own logic synthesized to 15,378 cells (2,889 flops, 1,940.6 um2), of which
1,296 are the clamp AND gates (162 slice output bits a slice). At SLOTS = 4 it was
12,496 cells.

====  ===========================================  ===================  ==========  ========================================
Run   Slice view                                   Setup WNS / TNS ps   Hold ps     Note
====  ===========================================  ===================  ==========  ========================================
A     placement abstract, as written               -1454.8 / -1598420   -1827.6     clock arcs of 1.9 ns through the unbuffered slice clock
B     A with the clock arcs zeroed, queue region   +5.5 / 0             +5.5        trial global route: overflow 2 on M2 in the spine, 29 min
C     B with a region per slice's clamps           -1010.0 / -171184    +6.2        dropped: placement diverged or clamps pulled apart
D     placement abstract of the 116.10 um slice    -224.6 / -1557.9     +5.5        all from ``scan_en``
E     routed slice abstract                        -286.8 / -2425.4     +5.2        current
====  ===========================================  ===================  ==========  ========================================

All figures are before the clock tree and before timing repair, with ideal clocks,
and rest on the slice abstract; they are estimates. In run E three groups fail:

- ``scan_en`` to the eight slices' ``scan_en`` pins, -286.8 ps. The flow's constraint
  file leaves ``scan_en`` free, so it is timed at 889 ps with its 40% input budget,
  against 272 ps of setup inside the slice. ``scan_en`` changes only while the 10 ns
  shift clock runs, and the sign-off modes hold or time it that way; the flow's file
  will do the same.
- ``u_resolve_arbiter/north_valid_q`` into the resolve queue, -70.6 ps: one register
  drives the write enables of about 1,000 queue flops in the east margin. Repair after
  the clock tree buffers it.
- ``cull_ready`` into ``u_dispatcher/credits_q``, -5.2 ps, from the east pin to the
  credit counter at the west end of the spine.

Standard-cell utilization of the channels: spine 28.7%, east margin 37.5%, the other
margins and channels 3 to 5%. The cull queue sits in the east half of the spine
(x = 317 to 443 um) rather than at its end, because the resolve queue holds the east
margin. A region for the resolve queue steers global placement and is removed before
legalization, since detailed placement keeps every other cell out of a region.
``signoff run --early`` on the placed database passed lock, placement, constrained,
exceptions and sdc on 12,723 timed endpoints; before the constraint fix its sdc check
failed on ``instance '*clamp_enable_q*' not found``, since synthesis names the
register ``u_power_ctrl/clamp_enable$_DFF_P_``.

.. image:: oit_top_place.png

Not run: clock tree, routing, IR drop, the top's scan chains.
