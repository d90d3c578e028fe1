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
   * - `f02 <f02_tile_sequence.rst>`_
     - top bench
     - d10475e
     - coverage and mutants, release 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30, 18 of 20 mutants
     - n/a
   * - `f03 <f03_clamp_enables.rst>`_
     - top bench
     - d479d25, 173120d
     - mutant 4 probe: 10,000,000 side-by-side cycles, 0 port mismatches, 0 premise failures; per-slice clamp enables stuck at 0 caught by the power run in all eight slices; scan shift in reset on the netlists of both releases with release 1.1's slice, slice ports 0 in every shift, mutant 4's logic in the top netlist fails it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30, 18 of 20 mutants (seed 2: 29 of 30, 20 of 20)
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
   * - `t03 <t03_top_m7.rst>`_
     - top
     - daeb291
     - tree and repair; global route repeated outside the flow
     - -89.7 (after tree)
     - -10,871
     - +12.0
     - 147 (30 passes, 88 min)
     - not run
     - not read
     - not read
   * - `t04 <t04_t05_top_spine.rst>`_
     - top
     - daeb291
     - placement, arbiter in the east margin
     - -1,572.6 (ideal clock)
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - `t05 <t04_t05_top_spine.rst>`_
     - top
     - daeb291
     - tree and repair; global route stopped
     - -5.2 (after tree)
     - -7.0
     - +12.0
     - 75,694 (probe, no rip-up)
     - not run
     - not read
     - not read
   * - `s04 <s04_slice_fit.rst>`_
     - slice
     - 0449227
     - GDS, ECO, sign-off PASS
     - +101.3
     - 0
     - +6.2
     - 0
     - 0
     - 23,637
     - 3,102
   * - `t06 <t06_t07_top_regions.rst>`_
     - top
     - 0449227
     - placement trials a to f
     - -36.2 to -361.2 (ideal clock)
     - not read
     - not read
     - 34,313 to 65,296 (probes)
     - not run
     - not read
     - not read
   * - `t07 <t06_t07_top_regions.rst>`_
     - top
     - 0449227
     - GDS, sign-off FAIL (misses listed)
     - -305.7
     - -11,427.7 (flow)
     - -44.6
     - 0
     - 10,050 (deck)
     - 19,114 placed (15,155 logic)
     - 2,658
   * - `t08 <t08_top_signoff.rst>`_
     - top
     - ae9c0a4
     - GDS, sign-off FAIL (misses listed)
     - -84.1 (-279.8 to ports)
     - -842.1 (flow)
     - -4.3 (TT)
     - 0
     - 552 (deck), 3 shorts
     - not read
     - not read
   * - `t09 <t09_top_grid.rst>`_
     - top
     - 08d5d4d
     - GDS, sign-off FAIL (misses listed)
     - -38.1 (-41.5 to ports)
     - -301.8 (flow)
     - -42.2 (FF)
     - 0
     - 0 (deck), 7 route violations
     - not read
     - 2,907
   * - `t10 <t10_top_eco.rst>`_
     - top
     - eea831e
     - GDS, sign-off FAIL (misses listed)
     - -16.7
     - -119.9 (flow)
     - -3.4 (FF)
     - 0
     - 0 (deck), 0 route violations
     - not read
     - not read
   * - `t11 <t11_top_credit_clamp.rst>`_
     - top
     - 55a9f4c
     - GDS, sign-off FAIL (misses listed)
     - -31.3
     - -488.3 (flow)
     - -53.6 (FF)
     - 0
     - 0 (deck), 3 route violations
     - 21,748
     - 2,934
   * - `r01 <r01_release.rst>`_
     - slice, top
     - 55a9f4c
     - release 1.0 from a fresh clone: slice SIGNOFF PASS, top SIGNOFF FAIL
     - -31.3 (top)
     - -488.3 (flow)
     - -53.6 (FF, top)
     - 0
     - 0 (deck), 3 route violations
     - 21,748 (top)
     - 2,934 (top)
   * - `t12 <t12_t14_top_strips.rst>`_
     - top
     - 34e3175
     - global route, stopped in detailed routing
     - +0.1 (global route)
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
   * - `t13 <t12_t14_top_strips.rst>`_
     - top
     - a4b2f7a
     - GDS, sign-off FAIL (misses listed)
     - -12.8
     - -172.9 (22 endpoints)
     - +3.0 (FF)
     - 0
     - 0 (deck), 33 route violations
     - 19,429
     - 2,735
   * - `t14 <t12_t14_top_strips.rst>`_
     - top
     - 034f4c0
     - GDS, sign-off FAIL (misses listed)
     - -9.7
     - -49.5 (10 endpoints)
     - +7.6 (FF)
     - 0
     - 0 (deck), 12 route violations
     - 19,513
     - 2,745
   * - `t15 <t15_top_eco.rst>`_
     - top
     - 149b5d7
     - GDS after the routed-database ECO, from an empty build; sign-off figures in the record
     - +13.4
     - 0
     - +7.5 (FF)
     - 0
     - 0 (deck), 0 route violations
     - 19,513
     - 2,745
   * - `t16 <t16_top_flat_eco.rst>`_
     - top
     - 5b71fc6, 7617718
     - ECO trials on run t15's routed database (flat repair; slice input edges); stopped
     - flat -23.9 to +10.4 before the reroute; -60.0 flat after trial a's reroute
     - n/a
     - +5.6 (trial a, top's view)
     - 0
     - 0 route violations (trial a), 6 (trial b, stopped)
     - n/a
     - n/a
   * - `t17 <t17_clean_signoff.rst>`_
     - both
     - ec774ae to 4c0e0ab
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels; flat timing met
     - +14.1 (flat +10.4)
     - 0
     - +7.5 (FF; flat +9.5)
     - 0
     - 0 (deck), 0 route violations
     - 19,513
     - 2,745
   * - `t18, t19 <t18_t19_cut.rst>`_
     - both
     - 8ae21eb, 30e06f3
     - cut by a machine stop (t18 in the top's detailed route, t19 in the slice's ECO); logs lost
     - +2.5 (t18, global route, top's view)
     - n/a
     - +12.0 (t18, global route)
     - n/a
     - n/a
     - n/a
     - n/a
   * - `t20 <t20_clean_signoff.rst>`_
     - both
     - 6f02ed5, 1105829 (ECO on)
     - ``make signoff`` from a fresh clone on a new machine: slice SIGNOFF PASS; top SIGNOFF FAIL on one setup path (scan_in[0] into slice 0); flat timing and flat electrical met
     - -2.2 (sign-off; flat +13.5)
     - -2.2
     - +6.2 (FF; flat +9.5)
     - 0
     - 0 (deck), 0 route violations
     - 19,733
     - 2,801
   * - `t21 <t21_scan_budget.rst>`_
     - top
     - 612262f (a), 2852472 (b)
     - trials of the scan ports' flow budget, synthesis to the tree stage; (a) stopped with ODB-0372, (b) ended clean
     - (b) +0.081 (tree stage, flow's view)
     - n/a
     - +12.0 (b, tree stage, flow's margin)
     - n/a
     - n/a
     - n/a
     - n/a
   * - `s05 <s05_slice_view_arcs.rst>`_
     - slice
     - 6f02ed5 (layout), ddb3929 (views)
     - probe on run t20's routed slice: view writer with derated checks over the input slew and an early clock-to-output arc; slice Liberty against flat timing 0 of 644 checks over 5 ps (from 482); the top's sign-off timing on t20's layout with the new views
     - n/a (top on new views: -30.2 at scan_in[0], the pending path)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `t22 <t22_t23_clean_signoff.rst>`_
     - both
     - b39d058
     - ``make signoff`` from a fresh clone, old views: slice SIGNOFF PASS; top sign-off failed only on its stale pending row, then SIGNOFF PASS on the same database with the row removed; flat timing and flat electrical met; slice Liberty comparison failed (old views)
     - +13.5 (sign-off; flat +9.7)
     - 0
     - +5.8 (FF; flat +9.5)
     - 0
     - 0 (deck), 0 route violations
     - 19,746
     - 2,803
   * - `t23 <t22_t23_clean_signoff.rst>`_
     - both
     - ddb3929 to b915858
     - ``make signoff`` from a fresh clone, new views, ECO hold step: SIGNOFF PASS at both levels, every own check passing, exit status 0; figures recorded
     - +15.2 (sign-off; flat +20.0)
     - 0
     - +2.0 (FF; flat +9.5)
     - 0
     - 0 (deck), 0 route violations
     - 19,772
     - 2,780
   * - `t24 <t24_top_view_arcs.rst>`_
     - top
     - ddb3929 to b915858 (t23's build)
     - ``make release-top-arcs`` on run t23's views, read only: top Liberty against flat timing of the top, 83 of 758 port checks over 5 ps at SS, 106 at FF; causes in the view writer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `s06 <s06_view_writer.rst>`_
     - top
     - aef806a (views), ddb3929 to b915858 (t23's layout)
     - views of run t23's top written again by the corrected view writer, against flat timing: 10 of 758 port checks over 5 ps at SS (from 83, the scan_in holds of the slice's view), 0 at FF (from 106); slice views by the same writer 0 of 644
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r02 <r02_release.rst>`_
     - both
     - c02b932
     - release 1.1: ``make signoff`` from a fresh clone in one start, SIGNOFF PASS at both levels, every own check of that commit passing, exit status 0; the layout of run t23 again (netlists, DEF, views equal byte for byte); the top's Liberty comparison (added later) fails as on t23
     - +15.2 (sign-off; flat +20.0)
     - 0
     - +2.0 (FF; flat +9.5)
     - 0
     - 0 (deck), 0 route violations
     - 19,772
     - 2,780
   * - `e01 <e01_tile_sequence.rst>`_
     - top
     - ee85bc0 to 28b10c9 (working build on run t23's layout)
     - release 1.2's functional ECO: 53 cells added, none moved, 85 nets rerouted, 0 route violations; top sign-off passes every check but ``levels`` (the working build's old slice report); flat timing, IR sum, verify pass; the top's Liberty comparison 10 of 758 over 5 ps at SS
     - +15.4 (sign-off; flat +20.6)
     - 0
     - +1.9 (FF)
     - 0
     - 0 (deck), 0 route violations
     - 19,825
     - 2,787
   * - `r04 <r04_release.rst>`_
     - both
     - abad5ea
     - release 1.2: ``make signoff`` from a fresh clone in one start; release 1.1's layout built again (equal to run r02's), the functional ECO on its routed top (53 cells added, none moved, 0 route violations), SIGNOFF PASS at both levels (29 and 31), flat timing, IR sum, verify and release pass but the top's Liberty comparison (10 of 758 over 5 ps at SS); exit status 2 from that target
     - +15.4 (sign-off; flat +20.6)
     - 0
     - +1.9 (FF; flat +1.9 in shift)
     - 0
     - 0 (deck), 0 route violations
     - 19,825
     - 2,787
   * - `v01 <v01_slice_view_edges.rst>`_
     - slice
     - 9ce014b (copy of run r04's build)
     - the slice's comparison also at the edges that the top gives each pin and at 280 ps: release 1.2's slice views fail on 644 of 644 checks at SS (12.0 ps) and 1 at FF; cause, every check and clock-to-output measured at an ideal clock edge (``scan_in[2]`` hold 7.2 ps optimistic at ``u_slice_4``'s 28.2 ps clock edge)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `v02 <v02_views_written_again.rst>`_
     - both
     - d8d326e (copy of run r04's build)
     - release 1.3's views over clock and data edges, single and early/late, on release 1.2's layout: the slice's comparison within 0.9 ps at the top's edges (4.2 ps at a BUFx4's), the top's within 4.5 ps at SS and 2.5 ps at FF in both forms; top SIGNOFF PASS (31) on the new slice views, setup +21.9 ps (r04 +15.4); no layout stage ran
     - +21.9 (sign-off; flat +20.6)
     - 0
     - +1.9 (FF)
     - 0
     - n/a (no layout stage)
     - 19,825
     - 2,787
   * - `t25 <t25_top_rebuilt.rst>`_
     - both
     - a4d5a61 (layout), 02bc8ba (sign-offs and checks; the layout's inputs unchanged)
     - GDS of the top built again with the dispatcher mend and ``scan_en`` timed in shift, on release 1.1's slice; SIGNOFF PASS at both levels (29 and 30), flat timing, the slice pins' edges, IR sum, every verify and release check; ``make signoff`` on the same build with exit status 0; not a release
     - +14.3 (sign-off; flat +14.3)
     - 0
     - +3.6 (FF)
     - 0
     - 0 (deck), 0 route violations
     - 19,981
     - 2,807
