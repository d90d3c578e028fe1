s06: the view writer corrected for the top
==========================================

Run s06 rewrites the top's Liberty views of run t23's layout with a corrected view
writer and compares them again with flat timing of the top (``make release-top-arcs``,
``scripts/check_top_arcs.tcl``), following the causes found in run t24. No layout stage
ran. The top's views were written by the flow's own ``run`` target with
``top_abstract.tcl``, one corner a session at 2 threads, on copies of run t23's final
databases, netlists and parasitics, and on the slice's views as released with run t23
(slice views are not rewritten in this release). The slice's views were then written
again by the same writer and compared by ``make release-slice-arcs``.

Changes
-------

1. The view session reads the constraints as before the tree, and propagates the clock
   after them, so that the port delays have no reference pin. The writer removes them
   with ``unset_input_delay -clock clk`` and ``unset_output_delay -clock clk`` and stops
   if a path to an output is still found while the inputs are measured, or a path from
   an input while the outputs are. With ``-clock`` on a delay that has a reference pin,
   the sign-off's ``sdc.tcl`` stops the session (OpenSTA cannot unset such a delay),
   which is why the constraints are now read before the tree is taken as built.
2. Each output's late and early arrival is measured without derates at each load of the
   view's table, with the parasitics read again after each ``set_load``. Both delay
   tables (the ``rising_edge`` arc and its early copy with ``when : "clk"``) are indexed
   by that external load plus the pin's own capacitance, which ``write_timing_model``
   sets to the port net's capacitance and which the reader adds to the load. The late
   table of ``write_timing_model`` is replaced, since it follows the output driver's own
   table away from the load that the top was timed at (cause 3 of run t24). The
   transition tables are kept.
3. Each path from an input straight to an output (on the top, ``rst_n`` to
   ``quad_ready``) is measured late and early at every input slew of the checks and
   every load, and written as a table over the input slew and the total capacitance,
   with an early copy under the same condition.

Change 1 answers cause 1 of run t24, change 2 causes 2 and 3, and change 3 cause 4.
Cause 5 remains (section What is still over 5 ps).

The form of the views is unchanged otherwise: the early arcs keep ``when : "clk"``, and
the views read in OpenSTA (``read_liberty``). The writer's bench (``scripts/ci.sh``,
``tests/view_arcs_read.tcl``) gained an input-to-output arc and measured late figures
that differ from the hand-written view's, and still fails on the view unrewritten
(late rise 338.3 ps where 341 ps is due) and on figures without one check.

Results
-------

Before is run t24 (run t23's views). After is this run's views, compared with the same
flat figures, measured in this build; the released views compared with them give run
t24's lines to the digit. ``make release-top-arcs``, with ``RELEASE_TOP`` and
``RELEASE_SLICE`` on this build and after the views' slew limit was added, gave the last
two lines again and so still fails at SS. Its bad input (``cull_mask[0]`` 50 ps late)
fails as it must, with that port at 52.5 ps.

::

    before
    TOP ARCS slow: 758 port checks compared, largest difference 395.3 ps at quad_ready:min, 83 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS fast: 758 port checks compared, largest difference 255.2 ps at quad_ready:min, 106 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    after changes 1 and 2
    TOP ARCS slow: 758 port checks compared, largest difference 7.4 ps at rst_n>quad_ready:max, 11 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    after change 3
    TOP ARCS slow: 758 port checks compared, largest difference 6.2 ps at scan_in[18]:min, 10 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS fast: 758 port checks compared, largest difference 2.2 ps at scan_in[18]:min, 0 over 5.0 ps, 0 in one session only, 41 ports untimed in both

================================  ============  ============  ============  ============
Largest difference                SS before     SS after      FF before     FF after
================================  ============  ============  ============  ============
``quad_ready`` early              395.3 ps      0.0 ps        255.2 ps      0.0 ps
``rst_n`` setup                   89.5 ps       0.3 ps        216.2 ps      0.2 ps
``rst_n`` hold                    13.0 ps       0.6 ps        0.4 ps        0.4 ps
other outputs, early              23.1 ps       0.3 ps        29.8 ps       0.2 ps
other outputs, late               8.8 ps        0.7 ps        10.8 ps       0.1 ps
``rst_n`` to ``quad_ready``       7.4 ps        0.7 ps        3.7 ps        0.3 ps
other inputs, setup               0.8 ps        0.8 ps        0.6 ps        0.6 ps
other inputs, hold                2.3 ps        2.3 ps        1.0 ps        1.0 ps
``scan_in`` hold                  6.2 ps        6.2 ps        2.2 ps        2.2 ps
checks over 5 ps                  83 of 758     10 of 758     106 of 758    0 of 758
================================  ============  ============  ============  ============

The slice's views, written again by the same writer at SS, pass their own comparison as
the released ones do (no input-to-output path on the slice, so only change 2 alters
them)::

    released views (run t23)
    ARCS slow: 644 port checks compared, largest difference 4.4 ps, 0 over 5.0 ps, 0 in one session only
    this run's writer
    ARCS slow: 644 port checks compared, largest difference 4.4 ps, 0 over 5.0 ps, 0 in one session only

What is still over 5 ps
-----------------------

Ten ``scan_in`` holds at SS, 5.5 to 6.2 ps, the view optimistic (``scan_in[18]``: flat
-171.0 ps, view -164.8 ps). They are cause 5 of run t24: ``scan_in`` goes straight to
the slices' first scan flops, and its hold is mostly the slice's view, read at the edge
that the top's wire gives (157.5 ps at ``u_slice_4`` for ``scan_in[18]``), while the
slice's own comparison looks only at the BUFx4's edge. The top's writer reads the slice's
view, so the top's view cannot be closer than that view; run t24 found a session of the
top's netlist on the slice's views over 5 ps on eight of these holds, which this run did
not repeat. The slice's views are not rewritten in this release. The slice's hold
tables are checked only at the BUFx4's edge, and why they read 5 to 6 ps optimistic at
the slower edge that the top presents was not traced; the slice's comparison should
also drive its inputs at such an edge.

Not done
--------

TT, the ``shift`` mode and the sign-off's own extraction were not compared. The output
transition tables are still ``write_timing_model``'s. Each view session took about five
minutes at 2 threads (the parasitics are read eight times).
