Runs
====

Every run that decided something has a record beside this table. Timing is at the
SS corner (0.63 V, 100 C) with 5% OCV, a 10% derate on the SRAM and 27 ps of setup
uncertainty. Before the clock tree, clocks are ideal. Figures that depend on the SRAM
rest on its typical-only Liberty view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Cells
     - Area um2 (cells and SRAMs)
     - Record
   * - p1
     - placement
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 67,699
     - 16,608
     - `p1_first_placement.rst`
   * - p2
     - placement
     - +8.5
     - 0
     - not run
     - not run
     - not run
     - 65,395
     - 16,177
     - `p2_export_depth_4.rst`
   * - p3
     - detailed route, stopped in its first repair pass
     - -19.9 (global route)
     - -46.4
     - +10.0
     - 0
     - 7,963 after the first pass
     - 71,118
     - 17,098
     - `p3_first_clock_tree.rst`
   * - p4
     - GDS and a whole sign-off run
     - -9.6 (extracted)
     - -21.2
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 74,110
     - 17,461
     - `p4_first_signoff.rst`
   * - p5
     - timing ECO, GDS and a whole sign-off run
     - +0.6 (sign-off)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - 74,110
     - 17,461
     - `p5_timing_eco.rst`
   * - p6
     - clock tree, then stopped for an RTL fix
     - +4.7 (clock tree)
     - 0
     - +2.7 (FF)
     - 0 (global route)
     - not run
     - 66,905 at the tree
     - not taken
     - `p6_grid_and_chains.rst`
   * - p7
     - GDS and a whole sign-off run
     - +7.1 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (router)
     - 67,181
     - 11,033 cells
     - `p7_grid_chains_hold.rst`, drop maps ``img/p5_drop_vdd.png`` (flow estimate) and ``img/p7_drop_vdd.png`` (sign-off)
   * - p8
     - post-route repair of A0 (route stopped); A1 ECO, route, GDS and a whole sign-off run
     - -12.1 (A1, sign-off)
     - -17.6 (A1)
     - +8.1 (A1, FF)
     - 0 (A1 global route)
     - 0 (A1 router); 26 M1 shorts in sign-off
     - 67,181 (no cell added)
     - 11,033 cells
     - `p8_repair_and_a1.rst`
   * - p9
     - post-route repair in the chain (A0 signed off); A1 ECO, route, GDS and both whole sign-off runs
     - +7.1 (A0 and A1, sign-off)
     - 0
     - +8.1 (A0, FF)
     - 0
     - 0 (both routers)
     - 67,182
     - 11,033 cells
     - `p9_repair_chain_and_a1.rst`, ``img/p9_final.png``
   * - p10
     - A1 ECO with its new vias moved into their pins, its own checks, and both whole sign-off runs (A0 of p9)
     - +7.1 (A0 and A1, sign-off)
     - 0
     - +8.1 (A0), +8.3 (A1), FF
     - 0
     - 0 (A1 router)
     - 67,182 (no cell added)
     - 11,033 cells
     - `p10_a1_vias_and_release.rst`, ``img/p10_a1_floorplan.png``
   * - p11
     - clean ``make signoff`` of release 1.1 (A0 and A1), databases equal to the release's; stopped with the session before A1's last checks and the sign-off runs
     - +7.1 (A0, sign-off)
     - 0
     - +8.1 (A0, FF)
     - 0
     - 0 (A0 router)
     - 67,182
     - 11,033 cells
     - `p11_clean_build_1_1.rst`
   * - p12
     - B0's first build, to the global route; its detailed route was stopped with the session
     - +5.0 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - not run
     - 67,116 (global route)
     - 16,782 (clock tree)
     - `p12_b0_first_build.rst`
   * - p13
     - clean ``make signoff`` of the three revisions; stopped after B0's final stage (old ECO: setup -18.7 ps, hold -0.7 ps)
     - -18.7 (B0 final)
     - -341.3
     - -0.7 (B0, FF)
     - 0
     - 0 (B0 router)
     - 67,118 (B0)
     - 11,034 cells (B0)
     - `p13_clean_build_three.rst`
   * - p14
     - B0's timing ECO, repair, whole sign-off (fails clock slew at TT only), own checks, hand-off, DRC draws
     - +8.4 (B0, sign-off)
     - 0
     - +5.2 (B0, FF, sign-off)
     - 0
     - 0 (B0 router)
     - 67,118
     - 11,034 cells
     - `p14_b0_eco_and_signoff.rst`, ``img/p14_b0_floorplan.png``
   * - p15
     - B0's long clock leaves split in the repair, touch-up for hold and SRAM advance, whole sign-off PASS, ``--release``, own checks, hand-off
     - +8.3 (B0, sign-off)
     - 0
     - +5.2 (B0, FF, sign-off)
     - 0
     - 0 (B0 router)
     - 67,142
     - 11,040 cells
     - `p15_b0_clock_leaves.rst`, ``img/p15_b0_floorplan.png``
   * - p16
     - clean build of A0 and A1 from a fresh clone (commit b5fc26e): both whole sign-off runs PASS with release 1.1's figures, own checks and hand-off pass
     - +7.1 (A0 final)
     - 0
     - +8.1 (A0, FF)
     - 0
     - 0 (A0 router)
     - 67,182
     - 11,033 cells
     - `p16_clean_build_a0_a1.rst`
   * - p17
     - one clean ``make signoff`` of A0, A1 and B0 (commit 06dbbe2): three whole sign-off runs PASS with every recorded figure, own checks pass, A1's hand-off lost to a make race and run again; routed SRAM advance judged after it (A0 37.0 ps at FF, listed)
     - +7.1 (A0), +8.3 (B0)
     - 0
     - +5.2 (B0, FF)
     - 0
     - 0 (routers)
     - 67,182 (A0), 67,142 (B0)
     - 11,040 cells (B0)
     - `p17_clean_build_three.rst`, ``img/p17_b0_floorplan.png``
   * - p18
     - C0's outline, five tries at placement, two to the clock tree, two to the global route; the register block beside the west pins with the epoch pin moved (try 5) taken on
     - +30.8 (try 5, placement), -3.3 (try 5, global route)
     - -3.3 (global route)
     - +10.0 (try 5, global route)
     - 0
     - not run
     - 67,040 (try 2, global route)
     - 10,447 cells (try 5, placement)
     - `p18_c0_outline.rst`, ``img/p18_c0_place_density.png``
   * - p19
     - C0 built from try 5 to its final database in C0's build folder; whole sign-off passes every check but ``record`` (no row yet), own checks pass but the routed SRAM advance at FF (49.9 ps, listed)
     - +6.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (router)
     - 67,272
     - 11,053 cells
     - `p19_c0_build.rst`, ``img/p19_c0_final.png``, ``img/p19_c0_density.png``
   * - p20
     - C0 from a clean clone by ``make c0-signoff`` (commit a87a3ae): databases equal to run p19's, whole sign-off PASS (29, record equal), own checks pass but the routed SRAM advance at FF (listed), hand-off views
     - +6.7 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (router)
     - 67,272
     - 11,053 cells
     - `p20_c0_clean_build.rst`
   * - p21
     - D0's work list: C0's final database of run p19 timed at 800 ps in both modes at SS and FF, with only the period and the delay bounds changed; no stage run
     - -82.2 (800 ps)
     - -68,236 (2,277 endpoints)
     - +5.5
     - not run
     - not run
     - 67,272
     - 11,053 cells
     - `p21_d0_work_list.rst`
   * - p22
     - C0 from the clock tree to the global route in its build folder with the SRAM branch driven by unit and ruled (commit 7596470); stopped there
     - +5.2 (global route, after its repair)
     - 0
     - +10.0 (global route)
     - 0 (31.8% usage)
     - not run
     - not run
     - not run
     - `p22_c0_sram_branch.rst`
   * - p23
     - C0's gate spacing markers of run p19's DRC draws traced to one-site fillers between logic cells in the rows beside the halos; A0 and A1 carry 2 such places, B0 none; no stage run
     - not run
     - not run
     - not run
     - not run
     - 7 places (C0, whole database)
     - not run
     - not run
     - `p23_c0_gate_spacing.rst`
   * - p24
     - C0 from a clean clone by ``make c0-signoff`` (commit dbe4e93) with the SRAM branch and edge gap fixes, to the final database, own checks, whole sign-off with ``--record`` (PASS, 28) and ``--release`` (PASS, 29), three DRC draws; a first clean build that kept the edge rows for fill stopped at -63.1 ps after its global route
     - +6.7 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0 (router)
     - 66,981
     - 11,027 cells
     - `p24_c0_clean_build.rst`, ``img/p24_c0_final.png``, ``img/p24_c0_density.png``
   * - p25
     - D0's locked bench on B0's RTL at 800 ps (``make d0-function`` before any D0 register moved): one run fails on the bench's STATUS bit 4 model, listed for ``fre_d0``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `p25_d0_bench_800.rst`
   * - p26
     - D0 placed with C0's settings, clock tree with 60 ps port skew, global route with 15% reserve (commit 82c5671 and d0/flow.mk); two placements with slice regions dropped (one diverged, one ended at -173.9 ps); A0, B0 and C0 placement, clock tree and global route byte-equal to their releases
     - -41.3 (global route, after repair)
     - -4,050
     - +10.0 (global route)
     - 0 (18 rounds)
     - not run
     - not run
     - not run
     - `p26_d0_placement.rst`
   * - p27
     - D0's detailed route, timing ECO, repair and final database on run p26's global route (``make d0-final``, commit bcb78f6); no sign-off run
     - -31.2 (final, flow's extracted timing, SS)
     - -1,882
     - +5.4 (FF)
     - 0
     - 0 (router)
     - not read
     - not read
     - `p27_d0_first_route.rst`
   * - p28
     - Shift constraints with the scan enable at the scan flops' ``SE`` pins (commit 9815f41) on a clean clone of 74544a9's flow: A0, A1 and C0 to their final databases and whole sign-off runs with ``--record`` (A0 PASS, 28; A1 PASS, 29; C0 PASS, 28); B0 to its global route only
     - +7.1 (A0), +6.7 (C0), sign-off
     - 0
     - +8.1 (A0), +0.3 (C0), both modes, sign-off
     - 0
     - 0 (router)
     - not read
     - 11,033 (A0), 11,027 (C0) cells, sign-off
     - `p28_shift_constraints.rst`, ``img/p28_c0_final.png``
   * - p29
     - B0 from run p28's global route to its final database (``make b0-final``, commit 1697124), whole sign-off with ``--record`` (PASS, 28), ``b0-shift-clocks-final`` and hand-off views
     - +8.3, sign-off
     - 0
     - +5.2 (FF), both modes, sign-off
     - 0
     - 0 (router)
     - not read
     - 11,040 cells, sign-off
     - `p29_b0_shift_signoff.rst`, ``img/p29_b0_final.png``
