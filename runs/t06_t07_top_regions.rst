t06 and t07: where the top's blocks sit
========================================

With the return chains in the RTL (run t05), the spine's traffic fell, but the global
route still began with tens of thousands of overflow. The runs below differ only in the
regions that hold blocks during global placement. Each figure is the overflow of one
global route without rip-up on the placed database (no timing repair yet), and the
worst setup slack with ideal clocks.

====  ==============================================================  =========  ==========
Run   Regions                                                         Overflow   Setup (ps)
====  ==============================================================  =========  ==========
t06a  resolve queue in the east margin within 100 um of the spine,    34,313     -36.2
      cull queue in the spine's last 100 um (two cull chains)
t06b  as t06a, resolve arbiter with the resolve queue, input stage,   65,296     -361.2
      tile table and dispatcher in the spine's west end
t06e  east margin and spine end as one region of two boxes            (cells placed over slices)
t06f  as t06a, one cull chain along the spine                         50,544     -76.8
t07   resolve queue in the east margin, cull collect and queue in     34,055     -216.9
      the eastern vertical channel, input stage, tile table and
      dispatcher in the west margin
====  ==============================================================  =========  ==========

In t06a to t06f the overflow sat in bands 5 to 10 um deep inside the slices on either
side of the spine, where no horizontal layer is free, and at x = 300 to 420 um, where
the cull queue filled the spine's last 100 um. Counting the nets that cross the spine
at x = 430 um found 118 of the cull queue's own: a queue laid out along a 10 um
channel wires its read multiplexers along the channel. In t07 the queues sit in
vertical strips, where that wiring runs on M3, M5 and M7, and the spine's cut counts
fell to 151 to 294. Its global route, with rip-up, converged in 17 passes and 42
seconds to no overflow::

    Total          6489411        670793           10.34%             0 /  0 /  0

t06b showed why the resolve arbiter stays free: held with the resolve queue, the queue
spread over the margin's full 200 um and ``resolve_ready`` reached its output register
361 ps late. t06e showed that the placer spreads a region of two boxes over their
bounding box, here over slices 3 and 7, so each region is now one box.

In t07 the tree and repair ended at -136.1 ps (TNS -1,108 ps), hold +11.7 ps. The
worst path runs from ``cull_ready`` on the east edge, 445 ps into the cycle, to the
dispatcher's credit counter in the west margin, whose registers the tree clocks 85 ps
before the mean::

    cull_ready (in)                      962.8
    _14_/Y (AND2x6)                     1065.7
    u_dispatcher/place4444/Y (BUFx12f)  1165.9
    u_dispatcher/place4443/Y (BUFx12f)  1235.9
    u_dispatcher/credits_q[3]/D         1384.2   required 1248.1, slack -136.1

A trial with the dispatcher left free (placed, tree built, stopped there) ended at
-165.0 ps on the same path: the dispatcher must sit near the input stage at the west
end, and the credit arrives from the east edge in the cycle that ``cull_ready`` is
sampled, so no placement closes it. The fix is in the RTL (the credit returned from a
register at the east end, one cycle later) and is open. The slice clock feeds, now
also allowed to start in a vertical channel and run down it to the spine, reached
every slice pin within 16.4 ps of the wanted arrival.
