s01: slice synthesis at SLOTS 3, 4 and 5
========================================

The plan sets SLOTS at first synthesis so that a slice comes nearest 26,000 cells. We
synthesized the slice RTL of commit a8ebf11 in the project's flow (hierarchical
synthesis with the slang front end, an empty adder map, ``-noabc``, LVT, RVT and SLVT
cells, the slow corner) with ``-D OIT_SLOTS=N``.

=====  ======  =====  =======  ==========  =====
SLOTS  Cells   Flops  Buffers  Area (um2)  SLVT
=====  ======  =====  =======  ==========  =====
3      15,870  2,602  1,902    1,879.6     35.1%
4      20,152  3,114  2,435    2,343.5     33.7%
5      23,405  3,630  2,860    2,768.4     29.1%
=====  ======  =====  =======  ==========  =====

SLOTS = 5 is 2,595 cells short of 26,000, against 5,848 for SLOTS = 4, so the RTL
package now sets SLOTS = 5. A later synthesis of the same RTL with the SLOTS default
changed gave 23,409 cells, the figure quoted in the specification. SLOTS = 3 is
slightly over the SLVT share of 35% at synthesis; repair changes that share later.

An earlier version of the slice RTL, at SLOTS 4, was synthesized both flat and
hierarchically. Flat synthesis gave 18,246 cells and +61 ps of setup slack after
placement, hierarchical 22,254 cells and +101 ps. Hierarchical synthesis was kept.
