r01: release 1.0, from a fresh clone
=====================================

Run r01 cloned the repository at commit 55a9f4c into a new folder, linked ``build/`` to
an empty folder, and ran ``make signoff`` there (``/usr/bin/time -v``), at the thread
counts that the Makefile pins (6 for the slice's stages, 8 for the top's, ``-j 8`` for
the sign-off command). It started at 00:20:00 UTC and its ``make signoff`` ended at
02:42:41 (2 h 22 min 41 s) UTC.

``make signoff`` built the slice and the top from their sources to GDS, ran the
sign-off command on each, and stopped there with exit status 2, since the top's sign-off
fails and the Makefile ran the project's own checks (verify, flat timing, IR sum,
release) only after both levels passed. They were then run in the same clone and build:
``make -k verify release`` beside the top's sign-off, and ``make -k flat-timing ir-sum``
after it, which ended at 02:53:06 UTC. The release check of the views found no
abstract of the top, since no target that ``make signoff`` runs builds the top's views;
``make oit_top-base-views_typ`` then built them in the same clone, and ``make
release-views`` passed. These faults of the Makefile, and the order of the flat timing's
bad input (below), are corrected after release 1.0.

The sign-off command's comparison with the locked limits had nothing to compare with
beside the clone's folder and reported itself not applicable there; in the working
checkout at the same commit it passes.

The top's netlist and database of r01 are byte for byte those of run t11, built stage by
stage in the working build at the same commit (the GDS and SPEF differ only in their
date stamps), and every figure below equals t11's.

Verdicts
--------

::

    SIGNOFF PASS oit_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults
    SIGNOFF FAIL oit_top (not signed off): 24 passed; failed: routing; open: slack,
      clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

===========================  ==========================================================
Check                        Result
===========================  ==========================================================
oit_slice sign-off           SIGNOFF PASS, 28 checks; figures within 2% of the record
                             (setup +101.3 ps, hold +6.2 ps)
oit_top sign-off             SIGNOFF FAIL: routing; open: slack, clocks, electrical,
                             record; 24 checks pass
top setup, hold              -31.3 ps at SS; -38.4 ps at SS, -48.9 ps at TT, -53.6 ps
                             at FF
top port skew                119.7 ps at 41 of 599 port registers (limit 44.5 ps)
top slew                     17 pins over 320 ps at SS (538 ps)
top routing                  3 violations at slice 6's east edge
top IR                       VDD 1.75%, VDD_SRT 1.65%, VSS 1.47% (limit 1.8%)
top DRC, LVS                 pass
mutants (top bench)          28 of 30, control 18 of 20
verify                       pass: reset (RTL, netlist, fault), isolation (RTL netlist,
                             fault), scan of the slice (and two faults), SLVT share
                             (slice 23.6%, top 24.8%), slice utilization 56.4%,
                             channels at most 9.744 um, each with its bad input
release, isolation           pass: four-state simulation of both final netlists
                             (also with the clamp cleared at the earliest edge) and
                             its fault; structural check, 1,296 slice outputs, 0
                             unclamped, and its fault
release, SDC                 pass: the five modes written and read back alone with
                             equal figures (846 top, 652 slice), and the bad input
release, views               top: no abstract (see above), then pass; slice pass; both
                             bad inputs fail as they must
release, slice arcs          fail: 482 of 644 port checks differ from flat timing by
                             over 5 ps, 33.7 ps at most (listed)
flat timing                  fail: func and slices_off SS setup -40.3 ps, FF hold
                             -41.4 ps; shift hold -38.4 ps at SS,
                             -53.6 ps at FF; slice clocks within +17.7 ps of the top's
                             registers. The run on the bad input came after the
                             verdict in the Makefile and did not run; run by hand
                             on run t11's identical layout it fails as it must
                             (setup -549.9 ps)
IR sum                       pass: (1.753% + 0.351%) x 1.25 = 2.63%; the bad input fails
===========================  ==========================================================

The slice is signed off. The block is not: the top's misses are listed, with causes, in
``signoff/pending`` and in run t11's record.
