t04 and t05: the resolve arbiter, the smaller slice and the spine's tracks
==========================================================================

Run t04 held the resolve arbiter in the east margin with the resolve queue, to shorten
the token-to-queue path of run t03. Before the tree, setup then missed by 1,572.6 ps:
the arbiter's ``north_beat_q`` collect registers took the beats of all four north
slices through one OR, and slice 0's clamp output travelled 500 um to reach them::

    u_power_ctrl/clamp_enable  ->  g_clamp[0].u_clamp/g_bit[122].u_iso  ->  u_resolve_arbiter/north_beat_q[88]
    arrival 2411.7 ps, required 838.0 ps

The run was stopped after placement and the arbiter left free again.

Run t05 placed the top on the slice of run s04 (110.70 um, 56.4% utilization) with the
M7 fix of run t03, the timed clock feeds and the cull queue region. After the tree and
repair, setup was -5.2 ps (TNS -7.0 ps) and hold +12.0 ps, with 205 hold buffers. The
feeds reached each slice ``clk`` pin within 4 ps of the wanted arrival, except slices 2
and 6 (+15.5 and -15.2 ps), from taps 133 to 243 ps after the clock port through two to
four stages.

Its global route still needed extra iterations, slowly. A probe route of the same
database without rip-up gave::

    Layer   Resource   Demand   Overflow
    M2        728715   253196      34174
    M4        780171   225259       7954
    M6        553839   130654      33562
    M7       2702710    32483          4

All the overflow is horizontal, and it lies between 108 and 141 um in y, that is in the
spine (120.4 to 130.1 um) and in the first gcells of the slices beside it, where no
horizontal layer is free. Counting the nets that cross vertical cuts of the spine gave
250 nets at x = 60 um, 528 at x = 250 um and 510 at x = 370 um, against about 400
horizontal tracks that a 10 um channel offers on M2, M4 and M6. The extra nets came from
the return collect logic: the eight 32-bit cull masks went separately to one OR at the
collect register, the arbiter's beat collect took 4 x 130 bits in each row at one
point, and its 129-bit push to the queue then crossed the east half of the spine.

The plan had the returns as OR chains along the spine and margins. The RTL now has
them so (``oit_or_stage``, one stage beside each slice), with the same function and
cycle timing, and the arbiter and the cull collect register sit where the chains end
(run t06). Nothing else was changed, and the bench's twelve runs pass with the same
figures. Run t05 was stopped during its global route.
