Runs
====

Every run that decided something, in order. Slack is setup at SS with 5%
derates and 25 ps of uncertainty, with ideal clocks before the tree. Hold is
the worst hold slack at FF where it was measured. Area is standard-cell area
without macros, as OpenROAD reports it after the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-4taps
     - avg_lane
     - placement
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 2,872
     - `Trial netlist <trial-netlist.rst>`_
   * - lane-5taps
     - avg_lane
     - placement
     - +0.6
     - 0
     - +40.1 (estimated parasitics)
     - not run
     - not run
     - 3,394
     - `Trial netlist <trial-netlist.rst>`_
   * - lane-cts-first
     - avg_lane
     - clock tree
     - -4.3
     - -8.6
     - not measured
     - not run
     - not run
     - 3,472
     - `Trial netlist <trial-netlist.rst>`_
   * - top-merged
     - avg_top
     - placement
     - -402.7
     - -225,600
     - not run
     - not run
     - not run
     - 5,564 (synthesized)
     - `Trial netlist <trial-netlist.rst>`_
   * - top-buffered
     - avg_top
     - placement
     - -120.9
     - -34,305
     - not run
     - not run
     - not run
     - not recorded
     - `Trial netlist <trial-netlist.rst>`_
   * - top-unmerged
     - avg_top
     - placement
     - +1.2
     - 0
     - not run
     - not run
     - not run
     - 6,844
     - `Trial netlist <trial-netlist.rst>`_
   * - lane-route-first
     - avg_lane
     - GDS
     - -6.9
     - -6.9
     - +7.4
     - 0
     - 0 (router)
     - 3,429
     - `Lane route, first pass <lane-route-first.rst>`_
   * - lane-route-second
     - avg_lane
     - GDS, whole sign-off
     - +14.2
     - 0
     - shift -107 (SS)
     - 0
     - 0 (router), DRC passed
     - 3,411
     - `Lane route, second pass <lane-route-second.rst>`_
   * - lane-route-third
     - avg_lane
     - GDS, timing and layout sign-off
     - +9.0
     - 0
     - shift -70.8 (SS)
     - 0
     - 0 (router)
     - not recorded
     - `Lane route, third and fourth passes <lane-route-fourth.rst>`_
   * - lane-route-fourth
     - avg_lane
     - GDS, whole sign-off
     - -7.6 (flow, scan_en); sign-off setup met
     - -144.5 (flow)
     - met in every mode and corner
     - 0
     - 0 (router), DRC passed
     - 3,428
     - `Lane route, third and fourth passes <lane-route-fourth.rst>`_
   * - top-route-first
     - avg_top
     - detailed routing, not finished
     - -18.0 (global route)
     - not recorded
     - +4.4 (global route)
     - 0
     - 18,296 (router, first pass)
     - not recorded
     - `Top route, first pass <top-route-first.rst>`_
   * - lane-route-fifth
     - avg_lane
     - GDS, whole sign-off, SIGNOFF PASS
     - +3.8 (sign-off)
     - 0 (sign-off)
     - +2.2 (FF, shift)
     - 0
     - 0 (router), DRC passed
     - 3,429 (sign-off)
     - `Lane route, fifth pass <lane-route-fifth.rst>`_
   * - top-route-second
     - avg_top
     - GDS (routing stopped after two passes), whole sign-off, SIGNOFF FAIL
     - -95.6 (sign-off)
     - -1,830 (flow)
     - -6.1 (FF, func); -206.4 (SS, shift)
     - 0
     - 1,792 (router)
     - 7,441 (sign-off)
     - `Top route, second pass <top-route-second.rst>`_
   * - top-grid-analysis
     - avg_top
     - power grid rebuilt on the top-route-second database, sign-off ir item alone
     - not run
     - not run
     - not run
     - 0 (global route)
     - not run
     - not run
     - `Top grid analysis <top-grid-analysis.rst>`_
   * - lane-route-sixth
     - avg_lane
     - GDS with ECO, whole sign-off, SIGNOFF PASS
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +2.6 (FF, shift)
     - 0
     - 0 (router), DRC passed
     - 3,484 (sign-off)
     - `Lane route, sixth pass <lane-route-sixth.rst>`_
   * - top-place-third
     - avg_top
     - clock trees, then global route alone
     - -150.7 (tree), -430.6 (global route)
     - -8,494 (tree)
     - +5.4 (tree), -94.8 (global route)
     - 0 (global route)
     - not run
     - not measured (45,799 cells)
     - `Top placement, third pass <top-place-third.rst>`_
   * - lane-route-seventh
     - avg_lane
     - ECO in both modes, GDS, whole sign-off, SIGNOFF PASS
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +11.8 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,484.5 (sign-off)
     - `Lane route, seventh pass <lane-route-seventh.rst>`_
   * - top-route-third
     - avg_top
     - GDS from the routed database (no ECO), whole sign-off run, SIGNOFF FAIL
     - -35.4 (tree), -46.4 (global route), -44.0 (routed)
     - -1,261 (routed)
     - +0.6 (FF, routed)
     - 0 (global route)
     - 0 (router)
     - not measured (46,865 cells)
     - `Top route, third pass <top-route-third.rst>`_
   * - top-route-fourth
     - avg_top
     - global route; stopped by the route stage at -106.5 ps after repair
     - -71.9 (placement), -53.5 (tree), -106.5 (global route)
     - -206.7 (tree)
     - -20.7 (global route)
     - 0 (global route)
     - not run
     - not measured (46,143 cells after the tree)
     - `Top route, fourth pass <top-route-fourth.rst>`_
   * - top-route-fifth
     - avg_top
     - global route; stopped by the route stage at -92.0 ps after repair
     - -24.5 (placement), -57.4 (tree), -92.0 (global route)
     - -601.0 (tree)
     - -37.5 (global route)
     - 0 (global route)
     - not run
     - not measured (46,156 cells after the tree)
     - `Top route, fifth pass <top-route-fifth.rst>`_
   * - top-place-fourth, taller band
     - avg_top
     - placement
     - -295.3
     - -40,154.7
     - not run
     - not run
     - not run
     - not measured (39,873 cells)
     - `Top placement, fourth pass <top-place-fourth.rst>`_
   * - top-place-fourth, bank logic fenced
     - avg_top
     - global route
     - -95.1 (placement), -99.1 (tree), -76.2 (global route, after repair)
     - -182.7 (placement), -303.4 (tree)
     - +1.9 (global route, after repair)
     - 0 (global route)
     - not run
     - not measured (45,659 cells after the tree)
     - `Top placement, fourth pass <top-place-fourth.rst>`_
   * - top-place-fourth, point path fenced
     - avg_top
     - placement
     - -99.5
     - -274.7
     - not run
     - not run
     - not run
     - not measured (39,718 cells)
     - `Top placement, fourth pass <top-place-fourth.rst>`_
   * - lane-route-eighth
     - avg_lane
     - from an empty build folder, ECO, GDS, views, whole sign-off, SIGNOFF PASS
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +11.8 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,484.5 (sign-off)
     - `Lane route, eighth pass <lane-route-eighth.rst>`_
   * - top-place-fifth
     - avg_top
     - placement, point path and scheduler fenced
     - -130.3
     - -736.2
     - not run
     - not run
     - not run
     - not measured (39,496 cells)
     - `Top placement, fifth pass <top-place-fifth.rst>`_
   * - top-place-sixth, quad sums fenced
     - avg_top
     - global route stopped in overflow removal
     - -106.3 (tree)
     - -431.7 (tree)
     - not run
     - overflow after 43 extra iterations, stopped
     - not run
     - not measured (46,324 cells after the tree)
     - `Top placement, sixth pass <top-place-sixth.rst>`_
   * - top-place-sixth, seven groups mapped apart
     - avg_top
     - clock tree
     - -25.2 (tree)
     - -286.4 (tree)
     - not run
     - not run
     - not run
     - 6,302.0 after synthesis (54,650 cells after the tree)
     - `Top placement, sixth pass <top-place-sixth.rst>`_
   * - top-place-sixth, seven groups and quad fences
     - avg_top
     - clock tree
     - -25.5 (tree)
     - -394.2 (tree)
     - not run
     - not run
     - not run
     - 6,302.0 after synthesis (55,255 cells after the tree)
     - `Top placement, sixth pass <top-place-sixth.rst>`_
   * - top-place-sixth, three groups and quad fences
     - avg_top
     - clock tree
     - -79.9 (tree)
     - -2,207.9 (tree)
     - not run
     - not run
     - not run
     - 5,933.7 after synthesis (48,398 cells after the tree)
     - `Top placement, sixth pass <top-place-sixth.rst>`_
   * - top-route-sixth
     - avg_top
     - from an empty build folder, routed; ECO failed (DRT-1231, then 1,906 markers); final and whole sign-off without the ECO, SIGNOFF FAIL
     - -105.6 (sign-off)
     - -420.6 (sign-off)
     - -0.04 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 7,726.4 (sign-off)
     - `Top route, sixth pass <top-route-sixth.rst>`_
   * - top-route-seventh, ECO on run top-route-sixth's routed top with the tree's rules off
     - avg_top
     - ECO, functional pass routed
     - -105.0 (ECO's extraction)
     - -329.7 (ECO's extraction)
     - +2.2 (ECO's extraction)
     - not run
     - 0 (router)
     - not measured
     - `Top route, seventh pass <top-route-seventh.rst>`_
   * - top-route-seventh, one round of ABC
     - avg_top
     - global route failed (overflow after 50 passes)
     - -1.2 (tree)
     - -1.2 (tree)
     - not run
     - 162
     - not run
     - 5,698.8 after synthesis (44,653 cells after the tree)
     - `Top route, seventh pass <top-route-seventh.rst>`_
   * - top-route-seventh, readout fence 84 um (and DMA pins at 0.864 um)
     - avg_top
     - placement, three overflow passes
     - +1.4 (placement)
     - 0 (placement)
     - not run
     - 604 (673 with the pins)
     - not run
     - 5,698.8 after synthesis
     - `Top route, seventh pass <top-route-seventh.rst>`_
   * - top-route-seventh, output buffer fenced by bit
     - avg_top
     - placement
     - -154.1 (placement)
     - -1,690.3 (placement)
     - not run
     - not run
     - not run
     - 5,759.6 after synthesis
     - `Top route, seventh pass <top-route-seventh.rst>`_
   * - top-route-seventh
     - avg_top
     - routed; ECO failed (102 markers); final and whole sign-off without the ECO, SIGNOFF FAIL (record), OPEN with the pending list
     - -47.8 (sign-off)
     - -451.2 (sign-off)
     - -10.2 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 7,574 (sign-off)
     - `Top route, seventh pass <top-route-seventh.rst>`_
   * - top-route-eighth
     - avg_top
     - routed, ECO routed clean, final; SIGNOFF PASS (with the lane's sign-off run again)
     - +1.2 (sign-off)
     - 0 (sign-off)
     - +0.3 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 7,631 (sign-off)
     - `Top route, eighth pass <top-route-eighth.rst>`_
   * - top-route-eighth, point pipeline fence
     - avg_top
     - global route (repair), stopped at detailed routing
     - -13.8 (global route)
     - not read
     - +7.3 (global route, all corners)
     - 0
     - not run
     - not read
     - `Top route, eighth pass <top-route-eighth.rst>`_
   * - top-route-ninth, point pipeline fence and delay cells on the converter inputs
     - avg_top
     - routed, ECO routed clean, final; SIGNOFF FAIL (core_clk port skew 46.5 ps against 44.4 ps at SS)
     - +0.8 (sign-off)
     - 0 (sign-off)
     - +0.7 (sign-off)
     - 0
     - 0 (router), DRC passed
     - not read
     - `Top route, ninth pass <top-route-ninth.rst>`_
   * - top-route-tenth, point pipeline fence and one delay cell on the converter inputs (trial)
     - avg_top
     - global route (repair), stopped in detailed routing
     - -14.3 (global route)
     - not read
     - +3.9 (global route)
     - 0
     - not run
     - not read
     - `Top route, tenth pass <top-route-tenth.rst>`_
   * - release-1.0
     - avg_lane
     - from an empty folder to GDS; SIGNOFF PASS, also with --release
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +11.8 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,484 (sign-off)
     - `Release 1.0 <release-1.0.rst>`_
   * - release-1.0
     - avg_top
     - from an empty folder to GDS, four ECO attempts; SIGNOFF FAIL (setup)
     - -26.4 (sign-off)
     - -26.4 (sign-off)
     - +0.4 (sign-off)
     - 0
     - 0 (router), DRC passed
     - not read
     - `Release 1.0 <release-1.0.rst>`_
   * - top-route-eleventh, first ECO
     - avg_top
     - point pipeline fence and two delay cells on the converter inputs, to GDS; SIGNOFF FAIL (core_clk port skew 56.5 ps)
     - +10.7 (sign-off)
     - 0 (sign-off)
     - +0.9 (sign-off)
     - 0
     - 0 (router), DRC passed
     - not read
     - `Top route, eleventh pass <top-route-eleventh.rst>`_
   * - top-route-eleventh
     - avg_top
     - ECO takes out two clock delay buffers above late port registers; SIGNOFF PASS, also with --release (release 1.1)
     - +10.7 (sign-off)
     - 0 (sign-off)
     - +0.9 (sign-off)
     - 0
     - 0 (router), DRC passed
     - not read
     - `Top route, eleventh pass <top-route-eleventh.rst>`_
   * - top-eco-trial
     - avg_top
     - functional ECO pass alone, clock delay buffers taken out above every late register (trial)
     - -3.9 (ECO's extraction)
     - -3.9
     - +0.9 (ECO's extraction)
     - 0
     - 0 (router)
     - not read
     - `Top ECO trial <top-eco-trial.rst>`_
   * - release-1.2
     - avg_lane
     - from an empty folder to GDS, equal to release-1.0; SIGNOFF PASS, also with --release
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +11.8 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,484 (sign-off)
     - `Release 1.2 <release-1.2.rst>`_
   * - release-1.2, first ECO
     - avg_top
     - from an empty folder to GDS; SIGNOFF FAIL (core_clk port skew 56.1 ps)
     - +7.8 (flow's extraction)
     - 0
     - +3.5 (flow's extraction)
     - 0
     - 0 (router)
     - not read
     - `Release 1.2 <release-1.2.rst>`_
   * - release-1.2
     - avg_top
     - ECO clock step widened to every late register; SIGNOFF PASS, also with --release
     - +0.5 (sign-off, output setup; +7.8 register to register)
     - 0 (sign-off)
     - +3.5 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 7,596 (sign-off)
     - `Release 1.2 <release-1.2.rst>`_
   * - release-1.3
     - avg_lane
     - from an empty folder to GDS, chain ending on core_clk; SIGNOFF PASS, also with --release
     - +6.3 (sign-off)
     - 0 (sign-off)
     - +12.6 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,482 (sign-off)
     - `Release 1.3 <release-1.3.rst>`_
   * - release-1.3
     - avg_top
     - from an empty folder to GDS with commit 71efec3's SDC; SIGNOFF FAIL (exceptions: the lane reset exception matched no path), its timing and clock checks passing with commit 0101ae8's SDC
     - +6.0 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off)
     - 0
     - 0 (router)
     - not read
     - `Release 1.3 <release-1.3.rst>`_
   * - release-1.4
     - avg_lane
     - from an empty folder to GDS, as in run release-1.3; SIGNOFF PASS, also with --release
     - +6.3 (sign-off)
     - 0 (sign-off)
     - +12.6 (sign-off)
     - 0
     - 0 (router), DRC passed
     - 3,482 (sign-off)
     - `Release 1.4 <release-1.4.rst>`_
   * - release-1.4
     - avg_top
     - from an empty folder to GDS with the resets asserted from the synchronizer and the lane reset exception ending at rx_fclk; sign-off fails crossings (chain 4 ends on a synchronizer's first stage) and slack
     - -12.7 (sign-off)
     - -24.1 (sign-off)
     - -0.004 (sign-off)
     - 0
     - 0 (router)
     - not read
     - `Release 1.4 <release-1.4.rst>`_
   * - release-1.5 (stopped)
     - avg_top
     - clock stage with the readout's DMA registers aimed 35 ps late (not committed); a shift-mode hold buffer on dma_ready; stopped in global routing
     - -113.0 (clock stage)
     - -8,681.1 (clock stage)
     - not read
     - not run
     - not run
     - not read
     - `Release 1.5 <release-1.5.rst>`_
   * - release-1.5
     - avg_top
     - rebuilt from its clock stage with the mended scan reorder and the ECO's margins and dma_ready clock step; SIGNOFF FAIL on clocks only (port skew 48.9 ps and clock slew 66.6 ps at the registers behind the ECO's delay cells)
     - +5.5 (sign-off)
     - 0 (sign-off)
     - +1.6 (sign-off)
     - 0
     - 0 (router), DRC passed
     - not read
     - `Release 1.5 <release-1.5.rst>`_
   * - release-1.6
     - avg_top
     - rebuilt from its ECO stage with the dma_ready clock step held under the port skew limit, which left the routed clock as it was; SIGNOFF PASS after the merged registers were listed under [[retimed]] (the first sign-off failed rtl)
     - +6.3 (sign-off)
     - 0 (sign-off)
     - +1.7 (sign-off)
     - 0
     - 0 (router), DRC passed on 184 of 920 windows
     - 7,634 (sign-off)
     - `Release 1.6 <release-1.6.rst>`_
