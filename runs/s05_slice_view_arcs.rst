s05: the slice's Liberty view against flat timing, and a new view writer
=========================================================================

Run s05 is a probe on the routed slice of run t20 (commit 6f02ed5; its final database,
netlist and parasitics, which runs r01, t15 and t17 repeat). It asks why the slice's
Liberty view differs from flat timing of the slice (``make release-slice-arcs``, 482 of
644 port checks over 5 ps, 33.7 ps at most, in every run since s04), tries a fix for
each cause on copies of the view, and ends with the view writer of commit ddb3929. The
views were written by the flow's own ``run`` target with ``slice_abstract.tcl`` at 6
threads, one corner a session, and compared by ``scripts/check_slice_arcs.tcl`` at the
slow corner (SS) with the sign-off's 5% derates, as the release check does, unless the
table says otherwise. No top stage ran on the new views except the sign-off's timing
group, on run t20's routed top (below).

Causes
------

1. The abstract mode's constraints drove every data input with a BUFx4, which
   ``write_timing_model`` counts into the view's checks; a reader then counts its own
   driver as well. Without the driving cell and without derates, the view's input checks
   came within 10 ps of flat timing, but no closer, since the view's single value is
   taken at an ideal edge.
2. ``write_timing_model`` ignores the derates: a view written with them and one written
   after ``unset_timing_derate`` were identical, byte for byte. A reader derates the
   view's delays itself, but not its setup and hold values.
3. A check has one value whatever the input edge. Measured on the slice with the
   derates, the setup of ``quad_data[86]`` (rise) is -76.2 ps at a 5 ps edge, -65.3 ps at
   40 ps, -41.7 ps at 160 ps and -25.4 ps at 280 ps, the views' slew limit: 51 ps across
   the range that the top may present.
4. Each output has one clock-to-output table, from the late analysis. The early path
   differs in its clock arrival and edge: on ``cull_mask[27]`` without derates the late
   arrival is 336.8 ps (rise) and the early one 315.3 ps (fall), through the same
   register, since the cells' pin capacitances have early and late values.

Trials
------

Each row is the same comparison (``check_slice_arcs.tcl``, SS, derates on, inputs driven
by a BUFx4 in both sessions, tolerance 5 ps) on a different view.

==================================================  ==========  ===========  ==========  ==========  ==============
View                                                over 5 ps   input setup  input hold  output max  output min
==================================================  ==========  ===========  ==========  ==========  ==============
run t20's view (abstract mode with BUFx4)           482 of 644  26.3 ps      33.7 ps     2.2 ps      14.4 ps
(a) abstract mode without driving cells             482         32.2 ps      14.3 ps     2.2 ps      14.4 ps
(b) (a), derated checks as tables over six slews    162         4.2 ps       4.4 ps      2.2 ps      14.4 ps
(c) (a), unconditioned early arc, one pin by hand   --          --           --          --          unchanged
(d) (b), early arc with ``when : "clk"`` (ddb3929)  0           4.2 ps       4.4 ps      2.2 ps      3.4 ps
(d) at the fast corner (FF)                         0                                                3.6 ps at most
==================================================  ==========  ===========  ==========  ==========  ==============

Columns give the largest difference in each class. In trial b the checks are measured
with the derates at six input slews and written as tables over the input slew; in trial
c one output, ``cull_mask[27]``, got by hand a second, unconditioned clock-to-output arc
15 ps earlier than the first. Trial c, derates off, left the late and early slacks of
``cull_mask[27]`` at 552.5 and 330.4 ps in the view's session, as without the copy
(flat: 552.2 and 315.3 ps): OpenSTA keeps one of two unconditioned arcs between a pin
pair, and both analyses read the first. With a condition on the copy, OpenSTA keeps both
arcs and takes the later in the late analysis and the earlier in the early one; the
condition names ``clk``, which no mode holds constant. The fast corner's row comes from
the same comparison at FF on the view that trial d's writer gave there (3.6 ps largest,
all classes).

The writer of commit ddb3929 (``flow/scripts/view_arcs.tcl`` and ``view_arcs.py``)
serves both levels' views. After ``write_timing_model``, in the view's own session, it
measures each input's setup and hold with the derates at 5, 20, 40, 80, 160 and 280 ps
(the period less the setup slack, and the negative of the hold slack, with zero port
delay against an ideal edge at ``clk`` and no uncertainty), and each output's early
arrival without derates at each load of the view's table, then rewrites the view. The
slice's three corners took about two minutes each at 6 threads, the top's slow corner
three minutes at 4 threads (on run t20's top). On the top, the first version of the writer took a path
from an input straight to an output as that input's setup (``rst_n`` to ``quad_ready``:
+96.9 ps at a 5 ps edge, where the register path gives -19.3 ps); since commit
0645475 the writer measures the inputs with the outputs unconstrained and the outputs with
the inputs unconstrained, which left the slice's figures unchanged to the digit. The
release check now drives the inputs
with the BUFx4 itself in both sessions, since the abstract mode no longer does. On a view
with ``cull_mask[0]`` 50 ps late the check still fails as it must (51.9 ps). A bench of
the rewriter, on a two-pin view written by hand, runs in the landing checks: the
rewritten view reads in OpenSTA with the late and early arrivals and the checks at a
280 ps edge; the rewriter refuses figures without one check; and the bench fails on the
view unrewritten.

The top on the new views
------------------------

``signoff run signoff/oit_top.toml --only timing`` (4 threads) on run t20's routed top
with the new slice views: parasitics, electrical and corners passed; slack left one item
open, the pending one, now at -30.2 ps in ``func`` and ``slices_off`` at SS, on the same
path (``scan_in[0]`` into slice 0, -2.2 ps with the old views). The new check of
``u_slice_0/scan_in[0]`` is +9.7 ps at the 54 ps edge that the path brings there. Every other
slack item was equal to run t20's to the figure: hold +19.8, +10.8 and +6.2 ps at SS, TT
and FF, setup +104.5 ps at TT and +147.6 ps at FF, shift setup +5.44 ps at SS (+5.46). The
scan_in path is the one that run t20's flow never repaired (run t21); the flow of commit
2852472 times ``scan_in`` at 889 ps and so repairs it against whichever view it reads.

What this does not show
-----------------------

The comparison covers the slice at SS and FF against its own flat timing with BUFx4
drivers; the tables between and beyond the six slews are interpolated and extrapolated
by the reader. The top's views got the same writer, but no check compares them with
flat timing. Run t20's top was not routed on the new views: the run that builds both
levels with them is run t23.
