t24: the top's Liberty view against flat timing of the top
===========================================================

Run t24 is the first run of ``make release-top-arcs`` (``scripts/check_top_arcs.tcl``),
on run t23's build and views (commits ddb3929 to b915858), read only, with
``RELEASE_TOP`` and ``RELEASE_SLICE`` pointed at that build. Nothing was rebuilt. The
flat session reads the top's final netlist and parasitics with every slice copy on the
slice's final netlist and parasitics (``read_spef -path``); the view session reads a
wrapper around one instance of the top's Liberty cell. Both time every port from the
abstract mode of the top's constraints, against the ideal edge at ``clk`` with zero
port delays, no uncertainty, the sign-off's derates and a BUFx4 on every data input.
Each corner has its own sessions, at one thread. The flat session took 214 s at SS and
209 s at FF (2.2 GB at most), each view session about 6 s; the whole target 7 min 19 s.

::

    TOP ARCS slow: 758 port checks compared, largest difference 395.3 ps at quad_ready:min, 83 over 5.0 ps, 0 in one session only, 41 ports untimed in both
    TOP ARCS fast: 758 port checks compared, largest difference 255.2 ps at quad_ready:min, 106 over 5.0 ps, 0 in one session only, 41 ports untimed in both

The 758 checks are the setup and hold of 217 inputs, the late and early clock-to-output
of 161 outputs, and the path from ``rst_n`` to ``quad_ready``, the only combinational
arc in either session. The 41 ports untimed in both are ``scan_en`` and
``scan_out[35:0]``, which the mode's ``scan_en`` = 0 holds, the reserved bit
``quad_data[174]`` and ``resolve_data[125:123]``. The bad input, the SS view with the
clock-to-output of ``cull_mask[0]`` 50 ps late, failed with that port at 47.1 ps, third
in the list behind ``quad_ready:min`` and ``rst_n:max``.

================================  ===============  ===============  ===============
Checks over 5 ps                  SS               FF               view is
================================  ===============  ===============  ===============
``quad_ready`` early              1, 395.3 ps      1, 255.2 ps      pessimistic
``rst_n`` setup                   1, 89.5 ps       1, 216.2 ps      pessimistic
``rst_n`` hold                    1, 13.0 ps       none (0.4 ps)    pessimistic
east outputs, early               65, 23.1 ps      84, 29.8 ps      pessimistic
east outputs, late                4, 8.8 ps        20, 10.8 ps      optimistic
``rst_n`` to ``quad_ready``, max  1, 7.4 ps        none (3.7 ps)    optimistic
``scan_in`` hold                  10, 6.2 ps       none (2.2 ps)    optimistic
================================  ===============  ===============  ===============

To tell the view from the slices' views, the flat session was also run with the top's
netlist and parasitics on the slices' Liberty views, as the view writer sees the design.
That session agrees with flat timing within 1.5 ps at FF, and at SS within 5 ps except
on eight ``scan_in`` holds (5.1 to 5.5 ps). Every other difference is the top's view.

Causes
------

1. ``view_arcs.tcl`` unconstrains one side with ``unset_input_delay $inputs`` and
   ``unset_output_delay $outputs``. Without ``-clock`` these remove nothing, which the
   check's own session shows as well (it now fails when a side is still constrained).
   The writer's early clock-to-output of ``quad_ready`` is therefore the path from
   ``rst_n``, at the 280 ps edge left from the last input slew: an OpenSTA session that
   repeats the writer's steps on the top with the slices' views gives 183.9, 203.2 and
   241.7 ps at 11.52, 23.04 and 46.08 fF, the view's figures to the digit, from start
   point ``rst_n``. The register path is 583 ps without derates. Likewise the setup and hold of ``rst_n``
   end at ``quad_ready`` against its 356 ps budget (setup) and 0 ps (hold) at the mean
   register arrival, not at the registers. The period less the slack of ``rst_n`` is
   1.9 ps in the view and -87.5 ps in flat timing at SS.
2. The early clock-to-output arcs of the other outputs are wrong in two ways. The writer
   sets each load after the parasitics were read and does not read them again, so the
   arrival does not follow the load. At SS 141 of 161 outputs have an early table that
   does not rise with the load (``cull_mask[13]`` falling, 572.0 ps from 1.44 to
   11.52 fF and 553.4 ps at 23.04 fF). With the parasitics read again after each load,
   the same session gives 576.0 to 705.1 ps from 1.44 to 46.08 fF. The table is also indexed by the load alone, while the
   reader indexes it, like the late table, by the total capacitance, the load plus the
   pin's capacitance; on the top that is the port net, 22.7 fF on ``cull_mask[13]`` and
   up to 35 fF (the slice's output pins are at most 6 fF).
3. The late clock-to-output, from ``write_timing_model``, is short on outputs with long
   port nets. At FF the 20 outputs over 5 ps have 26 to 89 ps of wire delay between
   their output buffer and the pin in flat timing, the other 141 at most 62 ps (15 ps
   mean); the difference follows the wire delay (correlation 0.9). How
   ``write_timing_model`` reduces the port net was not traced.
4. The arc from ``rst_n`` to ``quad_ready`` is a table over the load only, written at
   the undriven, zero-slew edge of the abstract mode. With a zero edge on ``rst_n`` the
   top gives 773.3 ps of slack (view 771.7 ps); with the BUFx4's 17 ps edge, 764.3 ps,
   since the first hold buffer is 5.7 ps slower.
5. ``scan_in`` goes straight to the slices' first scan flops. Its hold at SS is mostly
   the slice's view: ``scan_in[18]`` reaches ``u_slice_4`` at a 157.5 ps edge, after
   39.8 ps of the top's wire, where the slice's own comparison looks only at the BUFx4
   edge.

Not done
--------

The writer was not changed and the views were not written again, since the views stage
writes into the build. The fixes that follow from causes 1 and 2 are ``-clock clk`` on
both unset commands, the parasitics read again after each load, and the early figures
measured at the load that gives the table's total capacitance. Causes 3 to 5 remain
after that. The comparison keeps, for each port, the worst of the rising and falling
edges and looks at one input edge (the BUFx4's) and one load (5 fF). TT, the ``shift``
mode and the sign-off's own extraction were not compared.
