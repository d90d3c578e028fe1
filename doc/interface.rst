Bentong-OIT interface specification
===================================

Bentong-OIT has three data ports (quads in, cull masks out, resolved pixels out), a
power-control port, the clock and reset, and the scan port. All are synchronous to
the rising edge of ``clk``. Every data port uses a valid/ready handshake: a transfer
happens at a rising edge where both valid and ready are high. A sender holds valid and
its data until the transfer. The block never lowers ``cull_valid`` or ``resolve_valid``
before the transfer and never changes their data while valid is high.

Ports
-----

==================  ====  =====  ==========================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==========================================================
``clk``             in    1      core clock, 889 ps
``rst_n``           in    1      top reset, synchronous, active low (also resets the slices)
``quad_valid``      in    1      a quad or configuration packet is offered
``quad_data``       in    176    the packet, see `Quad port`_
``quad_ready``      out   1      the block accepts the packet at this edge
``cull_valid``      out   1      a cull mask is offered
``cull_mask``       out   32     samples culled, see `Cull port`_
``cull_ready``      in    1      the dispatcher takes the mask
``resolve_valid``   out   1      a resolve beat is offered
``resolve_data``    out   128    header or pixel beat, see `Resolve port`_
``resolve_ready``   in    1      the blend unit takes the beat
``srt_clamp``       in    1      clamp request from the power controller
``srt_rst_n``       in    1      slice reset from the power controller, synchronous, active low
``srt_idle``        out   1      no work for the slices is left, see `Power control`_
``scan_en``         in    1      scan shift enable
``scan_in``         in    36     scan chain inputs (slice ``s`` chains ``4s`` to ``4s+3``, top chains 32 to 35)
``scan_out``        out   36     scan chain outputs, same numbering
==================  ====  =====  ==========================================================

``srt_idle`` comes straight from a register. The block has two kinds of path from an
input to an output: ``quad_ready`` comes from a register through one AND gate with the
``rst_n`` pin, and each chain's ``scan_out`` through an AND with ``scan_en`` (see
`Scan`_). ``cull_valid``, ``cull_mask``, ``resolve_valid`` and ``resolve_data`` come from
the output queues' registers. While a valid is low its data bits carry no meaning, but
from the first reset edge on no output is ever unknown. ``scan_out`` is 0 while
``scan_en`` is low.

Quad port
---------

``quad_data[175]`` is the packet type: 0 for a quad, 1 for a configuration packet.
Bit 174 is reserved and ignored.

Quad packet
~~~~~~~~~~~

=========  =====  =========================================================
Bits       Width  Field
=========  =====  =========================================================
175        1      type, 0
174        1      reserved
173:162    12     tile y
161:150    12     tile x
149:147    3      quad y in the tile
146:144    3      quad x in the tile
143:128    16     payload pointer, shared by the four pixels
127:96     32     coverage masks, pixel ``p`` at ``[96+8p +: 8]``
95:0       96     depths, pixel ``p`` at ``[24p +: 24]``, unsigned
=========  =====  =========================================================

A tile is 16 x 16 pixels, so it holds 8 x 8 quads. Pixel ``p`` of the quad at (quad x,
quad y) is the pixel at ``x = 2 * quad_x + p[0]``, ``y = 2 * quad_y + p[1]`` in the
tile. Bit ``s`` of a coverage mask is sample ``s``. A smaller depth is nearer.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=========  =====  =========================================================
Bits       Width  Field
=========  =====  =========================================================
175        1      type, 1
173:162    12     tile y (TILE_END)
161:150    12     tile x (TILE_END)
149:146    4      opcode
0          1      cull enable (CONTROL)
=========  =====  =========================================================

=======  ==========  =======================================================
Opcode   Name        Action
=======  ==========  =======================================================
1        TILE_END    ends the tile and starts its resolve, see `Tiles`_
2        CONTROL     sets the cull enable for every quad accepted after it
other    reserved    accepted and dropped
=======  ==========  =======================================================

Configuration packets produce no cull mask. The cull enable is 1 after ``rst_n``.
Bits that the table above does not name are ignored.

Cull port
---------

Every accepted quad packet produces exactly one cull mask, in the order in which the
quads were accepted. ``cull_mask[8p +: 8]`` belongs to pixel ``p``; a set bit means that
the sample's fragment was culled and need not be shaded. A pixel with zero coverage
gives a zero byte. A quad whose slice is clamped or in reset when its result is due
gives all zeros (all-pass) and its fragments are lost.

Without contention (``cull_ready`` high and no other quad ahead), the mask of a quad
accepted at edge ``t`` is transferred at edge ``t + 10``. The limit is 12.

Resolve port
------------

Each resolved tile is one header beat followed by 256 pixel beats.

==========  ===================================================================
Bits        Header beat
==========  ===================================================================
127         header flag, 1
126         last flag, 0
31:24       tile sequence number, see `Tile sequence number`_
23:12       tile y
11:0        tile x
other       0
==========  ===================================================================

==========  ===================================================================
Bits        Pixel beat (SLOTS slots, nearest first)
==========  ===================================================================
127         header flag, 0
126         last flag, 1 on the 256th pixel beat of the tile
122:120     count of valid slots, 0 to SLOTS
24i+23:24i  slot ``i``: payload pointer in ``[24i+23 : 24i+8]``, mask in ``[24i+7 : 24i]``
other       0, also every slot at or above the count
==========  ===================================================================

Pixel beat ``k`` (0 to 255) is pixel ``p = k mod 4`` of the quad at address ``k div 4``,
where the address is ``8 * quad_y + quad_x``. Depths are not sent. An empty pixel has a
count of 0. Tiles come out in the order in which they ended (see `Tiles`_). Beats of one
tile are never interleaved with another tile's. ``resolve_valid`` may be low between a
header beat and its first pixel beat, and between tiles (about six cycles between tiles
in this version).

Tile sequence number
~~~~~~~~~~~~~~~~~~~~

Bits 31:24 of a header beat count the header beats that the port has transferred since
``rst_n``, modulo 256: the first header after ``rst_n`` carries 0, the next 1, and the
header after one that carries 255 carries 0 again. Every header counts, that of a lost
tile (completed with empty pixel beats) included. A blend unit that keeps its own count
of the headers it takes, restarted at 0 for the first header transferred after the last
edge that samples ``rst_n`` low, sees a header that went missing or came twice between
the block and its count, or a reset of one side only. The number does not show a tile
that the block itself lost: such a tile arrives with its number and empty pixel beats
(see `Where requests meet`_), and a tile whose packets were all bypassed under the clamp
has no header at all; only its all-pass masks on the cull port show it. Pixel beats are
not numbered: their bits 31:24 are slot 1's mask as before.

``rst_n`` can end a tile after any beat, its header included, without a last flag. A
header or pixel beat waiting at the port is still transferred, with its old number, if
``resolve_ready`` is high at either of the first two edges that sample ``rst_n`` low
(see `Resets`_); otherwise it is cleared with the queue and not counted.

==============================================  ===================================================
Event                                           Number
==============================================  ===================================================
``rst_n`` sampled low                           cleared with the resolve queue by the top's reset
                                                register (see `Resets`_): a header transferred at
                                                the first two edges that sample ``rst_n`` low
                                                still carries its number from before; the first
                                                header written after the reset carries 0
``rst_n`` low with a header waiting on          the waiting header is cleared with the queue if
``resolve_ready`` low                           ``resolve_ready`` is low at both of the first two
                                                low edges, and is then not counted; the count
                                                starts again at 0
``srt_rst_n`` low                               unchanged; the tiles that the slice reset ends are
                                                completed and their headers counted as usual
``srt_clamp`` high, bypass, ``slices_off``      unchanged; a tile lost to the clamp is completed
                                                and its header counted
255 to 0                                        the number wraps; nothing else happens
``scan_en`` high (shift)                        the counter is on a top chain, so shifting loads
                                                it with the chain's bits like every other state
                                                register; ``rst_n`` after a shift starts it at 0
==============================================  ===================================================

Power control
-------------

=============  ===============================================================
Signal         Behaviour
=============  ===============================================================
``srt_clamp``  sampled every cycle into the clamp request register beside its
               pin. The clamp enable registers, one for each slice's clamps and
               one for the top's logic, load from it at the next edge, all load 1
               in reset, and always hold the same value. While the clamp enable
               is 1, every slice output is forced to zero and the block runs in
               bypass.
``srt_rst_n``  resets the slices. ``rst_n`` resets them too.
``srt_idle``   1 when no tile is open, ended or being streamed, and no accepted
               quad or TILE_END is still in the top or on its way to a slice.
               Masks and beats waiting in the output queues do not hold it low.
               It is registered: a packet accepted at edge ``t`` holds it low from
               edge ``t+1``.
=============  ===============================================================

In bypass every accepted quad is answered with an all-pass mask, one quad per cycle,
and every configuration packet except CONTROL is dropped. A packet is bypassed if the
clamp enable is 1 when it is accepted or when it is dispatched (its value before that
edge), so with ``srt_clamp`` first sampled low at edge ``f``, a packet accepted at edge
``f+1`` is still bypassed. The slices' contents
are undefined after the clamp has been on, so the power controller must reset the
slices with ``srt_rst_n`` before it clears ``srt_clamp``. ``srt_clamp`` may be sampled
low no earlier than the edge after the first edge at which ``srt_rst_n`` is sampled
high. The clamp enables follow ``srt_clamp`` one edge after the pin is sampled: with
``srt_clamp`` first sampled high at edge ``e``, the clamps are on from edge ``e+1``, and
VDD_SRT may be switched off no earlier than edge ``e+2``. VDD_SRT may be switched on
only while the clamp is on. With ``srt_clamp`` first sampled low at edge ``f``, the
clamps are off from edge ``f+1``.

Tiles
-----

The top keeps an open-tile table of eight entries, one per slice. An entry is free,
open (it takes the tile's quads) or ended (it waits for or is in its resolve).

=================================================  ==========================================================
Event                                              Outcome
=================================================  ==========================================================
quad of an open tile                               goes to that tile's slice
quad of a tile that is not open, a slice free      opens the tile in the lowest-numbered free slice
quad of a tile that is not open, none free,        waits until a slice is free
an entry ended
quad of a tile that is not open, all eight open    the oldest open tile is ended as if its TILE_END had come;
                                                   the quad then waits for a free slice
TILE_END of an open tile                           the tile is ended and joins the resolve order
TILE_END of a tile that is not open                dropped
quad of a tile whose earlier copy is ended         opens a new entry; the blend unit gets two lists
=================================================  ==========================================================

Tiles are resolved in the order in which they ended. A slice is free again once the
last beat of its tile has entered the resolve queue.

Where requests meet
-------------------

================================================  ============================================================
Case                                              Outcome
================================================  ============================================================
same pixel in successive quads of one slice       each quad sees the list as left by every earlier quad;
                                                  the cull mask reflects that list
quad of a new tile while its slice is resolving   the quad waits (see `Tiles`_); quads behind it wait too
TILE_END behind quads of the same tile            the resolve contains every fragment of every earlier quad
quads after TILE_END for the same tile            they open a new entry
``cull_ready`` low                                quads are accepted until the 16 cull credits are taken and
                                                  the two-entry input buffer is full, so at most 18 accepted
                                                  quads are without a transferred mask; then ``quad_ready``
                                                  falls. A transfer at edge ``k`` returns its credit at edge
                                                  ``k+1``, so a quad held for a credit is dispatched at
                                                  ``k+2`` at the earliest, and the next quad is accepted at
                                                  ``k+3`` at the earliest. Nothing is lost or reordered
``resolve_ready`` low                             streaming stops; quads of open tiles still flow while the
                                                  cull queue has room. A transfer at edge ``k`` returns its
                                                  resolve queue credit at edge ``k+1``. The eight credits
                                                  cover the loop, so from a tile's first pixel beat to its
                                                  last the stream keeps one beat per cycle while
                                                  ``resolve_ready`` is high. Nothing is lost or reordered
clamp rises with work in flight                   quads in flight get all-pass masks; every tile in the table
                                                  is ended and completed by the top with empty pixel beats
                                                  (and its header if unsent); TILE_END is dropped while clamped;
                                                  tiles ended this way come out after those already ended,
                                                  in a free order among themselves. Pixel beats that the
                                                  slice returned before the loss keep their lists, and
                                                  every later pixel beat of the tile is empty
``srt_rst_n`` low with work in flight             the same as the clamp for tiles and quads in flight;
                                                  ``quad_ready`` is low while the slices are in reset unless
                                                  the clamp is on
``rst_n`` low                                     everything is cleared; no beat or mask of earlier packets
                                                  appears afterward
================================================  ============================================================

Resets
------

Both resets are synchronous and active low and must be held low for at least two
rising edges of ``clk``.

==============  =====================================================================
Reset           Effect
==============  =====================================================================
``rst_n``       clears the top and the slices: table, queues, credit counters and the
                cull and resolve credit registers, pipelines, record valid bits. The clamp enables
                become 1 and the cull enable 1.
``srt_rst_n``   clears the slices only. The top keeps its queues and counts, answers
                quads in flight with all-pass masks and completes every tile in the
                table as in the clamp case.
==============  =====================================================================

``quad_ready`` is low in every cycle in which ``rst_n`` is low, so no quad is taken at
an edge that samples the reset, and, with the clamp off, while any stage of the slice
reset is asserted. It rises only at an edge from which an accepted quad
reaches slices that are already out of reset. With the reset sampled low at edges
``a`` to ``b-1``, the first edge that can accept a quad is ``b+3`` for ``srt_rst_n``
with the clamp off, and ``b+3`` for ``rst_n`` (``b+2`` if ``srt_clamp`` is sampled
high at edge ``b``). The clamp term of ``quad_ready`` is ``srt_clamp`` as sampled one
edge before the reset pins, as the clamp enables take it, so a clamp raised at the edge
that first samples ``srt_rst_n`` low leaves ``quad_ready`` low at the next edge.

The output queues are cleared by the top's reset register, which samples ``rst_n``.
``cull_valid`` and ``resolve_valid`` are therefore low after the second edge at which
``rst_n`` is sampled low, and transfers at the first two low edges complete normally.
Their credits are not returned, since the same register restarts the cull credit count
at 16 and the resolve credit count at 8 with empty queues.
Nothing that predates a reset is offered after that. A packet not yet dispatched at the
first edge that samples ``srt_rst_n`` low is dispatched after the reset, against the
table as it stands then.

Scan
----

``scan_en`` high shifts every chain by one flop per clock. Chains ``4s`` to ``4s+3`` run
through slice ``s``, chains 32 to 35 through the top. The clamp enable registers are on
no chain, and neither are the top's reset register and the clamp request register,
from which they load, so shifting never moves a clamp. With ``scan_en`` low the scan ports have no effect and every
``scan_out`` is 0, since each chain ends in an AND with ``scan_en``. ``scan_en`` must be
low while packets are offered, and a slice's chains read 0 at ``scan_out`` while it is
clamped. Shifting leaves the block's state, the tile sequence number included, as the
chains load it: apply ``rst_n`` after a shift before packets are offered. The output
queues' registers are on the chains too, and transfers at the first two edges that
sample ``rst_n`` low complete normally, so after a shift ``cull_ready`` and
``resolve_ready`` must stay low (or the receivers be in reset) until both edges have
passed.
