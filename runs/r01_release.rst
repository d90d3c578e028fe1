r01: release 1.0, from a fresh clone
=====================================

Run r01 cloned the repository at commit 55a9f4c into a new folder, linked ``build/`` to
an empty folder, and ran ``make signoff`` there (``/usr/bin/time -v``), at the thread
counts that the Makefile pins (6 for the slice's stages, 8 for the top's, ``-j 8`` for
the sign-off command). It started at 00:20:00 UTC and its ``make signoff`` ended at
@@SIGNOFF_END@@ UTC.

``make signoff`` built the slice and the top from their sources to GDS and views, ran
the sign-off command on each, and stopped there, since the top's sign-off fails: the
Makefile runs the project's own checks (verify, flat timing, IR sum, release) only after
both levels pass. They were then run in the same clone and build with ``make -k verify
flat-timing ir-sum release`` (verify and release beside the top's sign-off, flat timing
and the IR sum after it), and ended at @@OWN_END@@ UTC.

The top's netlist and database of r01 are byte for byte those of run t11, built stage by
stage in the working build at the same commit (the GDS and SPEF differ only in their
date stamps), and every figure below equals t11's.

Verdicts
--------

::

@@VERDICTS@@

===========================  ==========================================================
Check                        Result
===========================  ==========================================================
oit_slice sign-off           SIGNOFF PASS, 29 checks; figures within 2% of the record
                             (setup +101.3 ps, hold +6.2 ps)
oit_top sign-off             SIGNOFF FAIL: routing; open: slack, clocks, electrical,
                             record; 25 checks pass
top setup, hold              -31.3 ps at SS; -38.4 ps at SS, -48.9 ps at TT, -53.6 ps
                             at FF
top port skew                119.7 ps at 41 of 599 port registers (limit 44.5 ps)
top slew                     17 pins over 320 ps at SS (538 ps)
top routing                  3 violations at slice 6's east edge
top IR                       VDD 1.75%, VDD_SRT 1.65%, VSS 1.47% (limit 1.8%)
top DRC, LVS                 pass
mutants (top bench)          28 of 30, control 18 of 20
@@OWN@@
===========================  ==========================================================

The slice is signed off. The block is not: the top's misses are listed, with causes, in
``signoff/pending`` and in run t11's record.
