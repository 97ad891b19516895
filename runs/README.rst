Runs
====

One row for each run that decided something, failed ones included. Timing
is at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold uncertainty and
5% derates, with ideal clocks until the clock tree is built. Overflow is
the global router's, DRC the detailed router's count. A dash means the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - b20afdd
     - both, W = 5, 7, 9
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - tile 4,158 (W = 5)
   * - `r02 <r02_tile_place_w7.rst>`_
     - 3d82855
     - pkx_tile, W = 7
     - detailed placement
     - +0.4
     - 0
     - -
     - -
     - -
     - 4,716
   * - r03 (in r02)
     - 3d82855
     - pkx_tile, W = 7
     - global placement, failed the tap rule
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r04 <r04_tile_place_w5.rst>`_
     - b20afdd
     - pkx_tile, W = 5
     - detailed placement
     - +14.0 (+149 in func mode)
     - 0
     - +12
     - -
     - -
     - 4,558
   * - `r05 <r05_top_place_w5.rst>`_
     - c04ae26
     - pkx_top, W = 5
     - first global route
     - +16.6 placed, -245.2 routed
     - 0 placed, -14,566 routed
     - -
     - 0
     - -
     - 83,739 (with tiles and macros)
   * - `r06 <r06_bench_w5.rst>`_
     - 9631c6a
     - pkx_top bench, W = 5
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r07 <r07_tile_route_w5.rst>`_
     - d4c2770
     - pkx_tile, W = 5
     - routing, GDS, full sign-off
     - +62.1 (SS)
     - 0
     - +11.0 (FF), +37.5 (SS)
     - 0
     - 0
     - 4,996
   * - `r08 <r08_tile_signoff_pass.rst>`_
     - 1efb78d
     - pkx_tile, W = 5
     - full sign-off, SIGNOFF PASS
     - +62.1 (SS)
     - 0
     - +11.0 (FF), +37.5 (SS)
     - 0
     - 0
     - 4,996
   * - `r09 <r09_top_route_w5.rst>`_
     - 0175f98 (RTL 5549c73)
     - pkx_top, W = 5
     - routing, GDS, full sign-off before the ECO
     - -33.7 (SS, scan inputs)
     - -158
     - -20.7 (FF)
     - 0
     - 0
     - 86,359 (with tiles and macros)
   * - `r10 <r10_top_sram_clock_w5.rst>`_
     - 7f0a7f4 without early leaves (clock stage of de4229b)
     - pkx_top, W = 5
     - routing, GDS, full sign-off
     - +6.5 (SS)
     - 0
     - -8.7 (FF), -8.0 (SS)
     - 0
     - 0
     - not read
   * - `r12 <r12_top_leaves_hold_vt_eco.rst>`_
     - e2e4b05, Vt ECO at 6446423
     - pkx_top, W = 5
     - routing, Vt ECO, GDS, full sign-off
     - +5.0 (SS)
     - 0
     - +7.4 (FF), +18.0 (SS)
     - 0
     - 0
     - 86,445 (with tiles and macros)
   * - `r13 <r13_top_port_taps.rst>`_
     - c3497b2 (clock stage at a352563)
     - pkx_top, W = 5
     - clock tree to GDS on r12's placement, full sign-off (SIGNOFF OPEN)
     - +6.6 (SS)
     - 0
     - +3.5 (FF), +33.5 (SS)
     - 0
     - 0
     - 8,082 in cells, 77,978 in tiles and macros (sign-off figures)
   * - `r14 <r15_top_port_sinks.rst>`_
     - bc5d3c2
     - pkx_top, W = 5
     - clock tree to global route on r12's placement; detailed route stopped in its third pass
     - +0.9 (SS, global route)
     - 0
     - met (global route)
     - 0
     - -
     - -
   * - `r15 <r15_top_port_sinks.rst>`_
     - be6cc0f
     - pkx_top, W = 5
     - clock tree to GDS on r12's placement, full sign-off (SIGNOFF PASS)
     - +3.5 (SS)
     - 0
     - +3.1 (FF), +36.8 (SS)
     - 0
     - 0
     - 8,149 in cells, 77,978 in tiles and macros (sign-off figures)
   * - `r16 <r16_clean_rebuild.rst>`_
     - 7cce67e
     - both, W = 5
     - clean clone to GDS by ``make signoff``, full sign-off at both levels (SIGNOFF PASS, PASS)
     - +2.1 (SS, top); +65.8 (SS, tile)
     - 0
     - +3.4 (FF), +32.5 (SS) at the top; +9.5 (FF) in the tile
     - 0
     - 0
     - 8,089 in cells, 77,978 in tiles and macros at the top; 4,996 in the tile (sign-off figures)
   * - `r17 <r17_top_skew_plan.rst>`_
     - 78035de
     - pkx_top (r16's tile)
     - skew plan stage, top from its clock tree to GDS, full sign-off at the top (SIGNOFF PASS); flat skew 108.5 ps (r16 167.5)
     - +16.3 (SS, top)
     - 0
     - +5.3 (FF), +9.7 (SS) at the top
     - 0
     - 0
     - 8,055 in cells, 77,978 in tiles and macros at the top (sign-off figures)
   * - `r18 <r17_top_skew_plan.rst>`_
     - cce089f with ``runs/r18_skew_plan.tsv``
     - pkx_top (r16's tile)
     - second skew plan, top from the plan stage to GDS; not adopted (flat insertion 632.3 ps, skew 140.1 ps, from two clock nets that the detailed router detoured)
     - +9.5 (SS, Vt ECO's reading)
     - 0
     - +3.6 (Vt ECO's reading)
     - 0
     - 0
     - not read
   * - `r20 <r20_skew_swaps.rst>`_
     - f857eac (skew swaps at 61ad129)
     - pkx_top (r17's route, r16's tile)
     - skew swaps in the Vt ECO stage on r17's route, final, GDS, full sign-off at the top (SIGNOFF PASS); flat skew 94.5 ps
     - +16.2 (SS, top)
     - 0
     - +5.4 (FF), +14.1 (SS) at the top
     - 0
     - 0
     - 8,055 in cells, 77,978 in tiles and macros at the top (sign-off figures)
   * - `r19 <r19_clean_rebuild.rst>`_
     - a02af49 to the top's route, then 314c84a and 2316917
     - both, W = 5
     - clean clone to GDS by ``make signoff``, full sign-off at both levels (tile SIGNOFF PASS, top SIGNOFF FAIL on setup); flat skew 94.4 ps
     - -3.4 (SS, top); +65.8 (SS, tile)
     - -12.1 (top)
     - +3.5 (FF), +18.4 (SS) at the top; +9.5 (FF) in the tile
     - 0
     - 0
     - 8,076 in cells, 77,978 in tiles and macros at the top; 4,996 in the tile (sign-off figures)
   * - r21 (in `r24 <r24_closure.rst>`_)
     - c687bd8
     - pkx_top (r19's tile)
     - clean clone to the clock tree, stopped: the stitch's new tie order changes the tile too (r23); its placement equals r24's and r24b's
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r22 <r22_vt_reading.rst>`_
     - c687bd8, readings of 9570587 and 6535078
     - pkx_top (r19's route)
     - Vt ECO stage with the SDC read after each clock swap, final, ``signoff run --only slack``; the one-corner readings equal sign-off's
     - -4.3 (SS, sign-off and reading)
     - -
     - +5.3 (FF)
     - 0
     - 0
     - not read
   * - `r23 <r23_tile_stitch_order.rst>`_
     - c687bd8
     - pkx_tile
     - from the scan stitch to GDS and views with the new tie order, SIGNOFF PASS
     - +63.1 (SS)
     - 0
     - +11.2 (FF), +38.0 (SS)
     - 0
     - 0
     - 4,996 in cells (sign-off figure)
   * - `r24 <r24_closure.rst>`_
     - 508895c to 3c6abf4 (four passes)
     - both, W = 5
     - clean clone, ``make signoff``: tile SIGNOFF PASS; top SIGNOFF FAIL on one clock net's slew (337 ps) and a stale pending row; flat insertion 620.4 ps, skew 115.2 ps, FF hold -1.4 ps
     - +18.9 (SS, top and flat)
     - 0
     - +5.5 (FF), +20.6 (SS) at the top; -1.4 (FF) flat
     - 0
     - 0
     - see runs/signoff.csv
   * - r24b (in `r24 <r24_closure.rst>`_)
     - 6c6d659, 3c6abf4
     - pkx_top
     - second build to global route: byte for byte r24's to ``4_2_skew.odb``, then one cell's orientation apart
     - -7.9 (SS, global route)
     - -8.3
     - -
     - 0
     - -
     - -
   * - r25a (in `r25 <r25_eco.rst>`_)
     - c854223
     - pkx_top
     - clock net ECO with routing on r24's route, then the Vt ECO: hold -17.0 ps at FF on 18 endpoints, stopped before the final stage
     - +18.8 (SS)
     - 0
     - -17.0 (FF)
     - 0
     - 0
     - -
   * - `r25 <r25_eco.rst>`_
     - c854223, 1575bfe, f7a24bc
     - both, W = 5
     - r24's build to the route, the clock net and hold ECOs with routing, ``make signoff``: tile SIGNOFF PASS, top SIGNOFF PASS (29 checks); flat insertion 613.6 ps and FF hold -0.7 ps fail, flat skew 91.6 ps passes
     - +18.8 (SS, top and flat)
     - 0
     - +5.4 (FF), +18.9 (SS) at the top; -0.7 (FF) flat
     - 0
     - 0
     - see runs/signoff.csv
   * - r26c (in `r26 <r26_tree_eco.rst>`_)
     - 99a4210
     - both, W = 5
     - clean clone to the tree repair: the tile as r23's, the top as r24's through ``4_2_skew.odb``, ``4_cts.odb`` one mirrored cell apart (16,903 against 16,904); stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r26 <r26_tree_eco.rst>`_
     - c81f420
     - both, W = 5
     - r24's build to the route, the clock net, tree and hold ECOs with routing, ``make signoff``: tile SIGNOFF PASS, top SIGNOFF PASS (29 checks), all 24 own checks pass; flat insertion 585.4 ps, skew 78.4 ps, FF hold +5.2 ps
     - +18.8 (SS, top and flat)
     - 0
     - +5.6 (FF), +25.0 (SS) at the top; +5.2 (FF) flat
     - 0
     - 0
     - see runs/signoff.csv
   * - `r27 <r27_clean_build.rst>`_
     - b9f2b1d, then e28ee25
     - both, W = 5
     - clean clone, ``make signoff``: every database the same as r26's from the global route on (md5); SIGNOFF PASS at both levels, 24 of 24 own checks
     - as r26
     - 0
     - as r26
     - 0
     - 0
     - -
   * - r28 (in `r27 <r27_clean_build.rst>`_ and `r29 <r29_release.rst>`_)
     - e28ee25
     - top, W = 5
     - second clean clone: every database the same as r27's through ``6_final.odb`` (SPEF and GDS differ in dates only)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `r29 <r29_release.rst>`_
     - 88e1797, then the release commit
     - both, W = 5
     - release bars on r27's databases: ``signoff run --release`` SIGNOFF PASS at both levels (tile 27 checks, top 29); ``make handoff`` at the release commit with the tile's models at the tile pins' clock transitions; ``check-handoff-top`` and ``check-handoff-tile`` pass (top with the tile's models: hold +2.9 ps at FF, was -1.7 ps)
     - as r27
     - 0
     - as r27
     - 0
     - 0
     - -
