Runs
====

One row per run that reached a stage worth recording. WNS and TNS are setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps uncertainty; hold is the
worst hold slack at the fast corner. Before the clock tree, hold is read with ideal
clocks and is not yet repaired. Figures that rest on the SRAM's typical-only Liberty
are estimates. Area is standard-cell area without fill. Each run names the commit of
its RTL and scripts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `s01 <s01_slice_slots.rst>`_
     - slice
     - a8ebf11
     - synthesis, SLOTS 3/4/5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,870 / 20,152 / 23,405
     - 1,880 / 2,344 / 2,768
   * - `s02 <s02_slice_place.rst>`_
     - slice
     - a8ebf11
     - placement, SLOTS 4
     - +223.5
     - 0
     - -5.2 (ideal clock)
     - not run
     - not run
     - 18,527 + 1,096 taps
     - 2,240
   * - `s02 <s02_slice_place.rst>`_
     - slice
     - a8ebf11
     - placement, SLOTS 5
     - +211.9
     - 0
     - not read
     - not run
     - not run
     - 21,255
     - not read
   * - `s02 <s02_slice_place.rst>`_
     - slice
     - a8ebf11
     - placement, SLOTS 4, no SLVT
     - +151.6
     - 0
     - not read
     - not run
     - not run
     - 18,712
     - not read
   * - `f01 <f01_mutants.rst>`_
     - top bench
     - bench of this commit
     - coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30, 18 of 20 mutants
     - n/a
   * - `t01 <t01_top_place.rst>`_
     - top
     - 906d8e3
     - placement (run E)
     - -286.8
     - -2425.4
     - +5.2 (ideal clock)
     - 2 on M2 (run B, trial)
     - not run
     - 15,378 top cells
     - 1,941 (synthesis)
   * - `s03 <s03_slice_signoff.rst>`_
     - slice
     - 55d473b
     - GDS, sign-off PASS
     - +176.3
     - 0
     - +8.2
     - 0
     - 0
     - 23,636
     - 3,137
   * - `t02 <t02_top_route.rst>`_
     - top
     - 9459395
     - global route, not converged
     - -0.1 (after tree)
     - -0.1
     - +12.0
     - 41,728
     - not run
     - 29,010 top cells
     - not read
