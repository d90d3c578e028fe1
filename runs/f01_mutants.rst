f01: coverage and mutants of the top bench
==========================================

``signoff run signoff/oit_top.toml --only bench,coverage,mutants -j 4`` on the RTL and
bench of the commit that added the every-slice list tests. Coverage reached 321 of 321
lines and 127 of 127 branches. Mutants took 254 s.

=============  ======================  ======================
Draw           First run (SLOTS 4)     After the new tests (SLOTS 5)
=============  ======================  ======================
all modules    27 of 30 caught         29 of 30 caught
control logic  18 of 20 caught         18 of 20 caught
=============  ======================  ======================

The first run left five survivors. Two were gaps in the bench and now have tests:

- ``u_slice_6.u_bank_3.read_covered[3]`` stuck at 1 culls, in slice 6 bank 3, a
  fragment that lies behind every slot of a full list whose masks leave samples
  uncovered. Random traffic had never built that list in that bank. The config run now
  builds, in every bank of every slice, SLOTS full lists whose masks first cover all
  samples at slot ``k``, and one that never covers them, with a fragment behind. Seen
  as ``expected 00000000, seen 80000000`` on the mutant.
- ``u_tile_table.open_q[7]`` stuck at 1 in the age order keeps a waiting tile of slice
  7 behind an open tile of slice 1 after a clamp, which can make the order circular and
  stop the resolve port. The power run now raises the clamp eight times with one tile
  streaming, three waiting and four open, over every ordered pair of slices; the
  mutant stops the resolve port and the watchdog fails the run.

Three survive, and no input was found that makes them visible at the ports:

- Bit 4 of the spine kill stuck inactive. The dispatcher sends nothing while a slice
  reset stage is asserted, so the only packet that the kill can meet is the one in the
  dispatch register at the first reset edge. Without the kill it reaches slice 4's
  input register one edge before the slice's own reset clears every valid bit of the
  slice, and its one SRAM read is discarded.
- ``u_resolve_arbiter.start`` stuck at 1 as the load enable of ``turn_q``. Loading the
  register every cycle changes it only between the end of one tile and the start of the
  next, when no reader uses it.
- ``u_slice_0.u_bank_3.read_done`` stuck at 1 as the load enable of ``read_covered``.
  The register is read only two edges after a read request, and the gap rule makes the
  middle edge a read, so every extra load is overwritten before it is used.

The traces of all twelve runs, and of extra seeds, were identical at the ports with and
without each of these three mutants. This is an argument and a simulation, not a proof;
signoff's own proof did not decide them on a design of this size. The three pieces of
logic are defensive (the kill) or load enables; they become visible if the gap rule or
the reset stage timing changes, and would then need tests.

Run f02 drew the mutants again on release 1.2's RTL: the three survivors above survive
there too, beside mutant 4 (the clamp enable's reset term), which the README lists.
