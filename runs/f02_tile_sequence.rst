f02: tile sequence number in the top bench
==========================================

Release 1.2 puts a tile sequence number in bits 31:24 of every resolve header beat
(Interface specification, section Tile sequence number). The RTL came first, at commit
a1d5438. The bench's side was written from the specification: the model numbers each
header with the count of headers transferred since ``rst_n``, modulo 256, and the bench
checks that number on every header of every run. A header taken at the first or second
edge that samples ``rst_n`` low is counted with the headers before the reset, and the
count starts again at 0 after it.

Before and after
----------------

On commit a1d5438 the bench of release 1.1 failed every run, since it still expected
bits 31:24 of a header to be 0 (``make sim``, the workload run)::

    ERROR cycle 3750: header beat 8000000000000000000000000200b006 has bits outside its fields
    BENCH FAIL 7 errors in test workload

With the numbering in the model (commit 3aafa49) the twelve runs passed again.

The new run ``test=sequence`` resolves 282 tiles, so the number wraps from 255 to 0
once, under ``resolve_ready`` stalls of 1, 2 and 30 cycles and a toggled run. Within the
first 256 headers it raises a slice reset in mid-resolve, a slice reset while three
ended tiles wait with their headers unsent, and the clamp in mid-resolve; every lost
tile's header must carry the next number. After the wrap it asserts ``rst_n`` at a
header held by ``resolve_ready`` in three ways (the header cleared, taken at the first
low edge, taken at the second) and once in mid-traffic with a tile streaming. A quad
waits at the port through each of these resets and must be taken at the third edge
after ``rst_n`` rises; the next header must carry 0. The run fails if any of these cases
did not occur. Its summary line::

    tile sequence: 285 numbers checked, 1 wraps from 255 to 0, 4 restarts at 0 after rst_n,
    1 headers taken at the first edge of rst_n, 1 at the second, 1 cleared, 22 of lost tiles

Its first version failed on ``srt_idle``: the model waited for a tile that a quad and
its TILE_END had opened and ended just before the clamp rose, and that the top had
bypassed. That is allowed (Interface specification, section Power control), so the
model now takes such a tile as optional at a clamp, though not at a slice reset, where
the packets are dispatched after the reset (commit 36549c1).

The sign-off allows at most twelve runs, so ``test=reset_min`` now runs inside the
``reset_top`` run, as ``latency`` does in ``two_tile`` and ``config`` in ``hazard``.
The slice's bench configuration keeps its own twelve runs.

Coverage and mutants
--------------------

``signoff run signoff/oit_top.toml --only design,bench,coverage,mutants -j 4 --out
build/signoff_fn`` at commit d10475e took 5 min 10 s. The bench passed in all twelve
runs, 1.7 s of simulation in all.

==============  =======================  =======================
Figure          f01 (SLOTS 5)            f02 (commit d10475e)
==============  =======================  =======================
lines           321 of 321               335 of 335
branches        127 of 127               142 of 142
all modules     29 of 30 caught          28 of 30 caught
control logic   18 of 20 caught          18 of 20 caught
==============  =======================  =======================

One mutant of the new counter was drawn (15, the increment's constant bit inverted) and
caught. The four survivors are those already listed in the README and in run f01, and
none of them is in the counter:

- 4: ``~reset_q`` stuck at 0 in the clamp enable's next value. It changes no port in
  two-state simulation.
- 17 (16 in the earlier draw): bit 4 of the spine kill stuck inactive, as argued in run
  f01.
- 99: ``u_resolve_arbiter.start`` stuck at 1 as the load enable of ``turn_q``, as
  argued in run f01.
- 100: ``read_done`` of slice 0, bank 3 stuck at 1 as the load enable of
  ``read_covered``, as argued in run f01.

A second draw (``--seed 2``, 3 min 9 s) caught 29 of 30 and 20 of 20. It drew two more
mutants of the counter (bit 4 of the next value inverted, bit 5 stuck at 1), and the
``reset_top`` run caught both. Its one survivor, 14, inverts ``scan_en`` in the AND that
holds a slice chain's ``scan_out`` at 0. In the RTL the slice drives its ``scan_out`` at
0, since the chains are stitched in the flow, so no RTL test can see it. The scan shift
simulation reads every chain through that gate on the netlist with ``scan_en`` high,
where the inverted gate would give 0. Since commit 1cbfc1d the top bench checks in
every cycle that ``scan_out`` is 0 while ``scan_en`` is low; on the RTL that still cannot
see mutant 14, whose slices drive 0.

Bad inputs
----------

Two faults of the counter are kept as patches in ``tests/cases`` and named as faults in
the top's sign-off configuration, so that every full sign-off plants them in a copy of
the project. ``signoff run signoff/oit_top.toml --only faults -j 4 --out
build/signoff_faults`` (1 min 9 s) found the sequence run failing on both::

    pass tile_sequence_no_increment: caught by bench:run/test=sequence: ... ERROR cycle 304:
      header of tile (1098,2050) carries tile sequence number 0, expected 1 (1 headers since rst_n)
    pass tile_sequence_no_reset: caught by bench:run/test=sequence: ... ERROR cycle 69229:
      header of tile (3784,2344) carries tile sequence number 7, expected 0 (0 headers since rst_n)

What was not run
----------------

- ``make slots`` ran its two runs (``hazard``, ``tile_end``) at SLOTS 3, 4 and 5, and all
  passed. The ``sequence``, ``reset_top`` and ``power`` runs were also run by hand at
  SLOTS 3 and 4, and passed. No other run was tried at SLOTS 3 or 4.
- Gate-level simulation, the four-state reset bench and the scan shift simulation were
  not run on release 1.2. No netlist with the counter has been built here.
- The top bench never shifts the chains, so the rule that ``rst_n`` after a shift
  starts the count at 0 is not checked by a simulation.
- The landing checks do not plant the faults. Only a full sign-off does.
