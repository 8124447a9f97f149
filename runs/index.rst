Run table
=========

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV, 25 ps setup uncertainty, scan flops and clock gates. Up to placement the clocks are ideal and the wires estimated from placement; from the clock tree on the clocks are propagated, and the wires come from global routing or extraction as the stage says. Hold is the worst over both corners. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 7 11 16 10 12 9 8 8 10 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - R01
     - 4b4e1b7
     - synthesis, LANES 3 and 4
     - 
     - 
     - 
     - 
     - 
     - 24,366
     - 187,308
   * - R02
     - 892bd50
     - global placement
     - -794.3
     - -160.6
     - -10.1
     - 
     - 
     - 23,445
     - 162,990
   * - R02
     - 892bd50
     - detailed placement after repair_design
     - -388.4
     - -65.4
     - -9.8
     - 
     - 
     - 23,753
     - 159,336
   * - R02
     - 892bd50
     - detailed placement, trial repair_timing
     - -65.8
     - -0.46
     - 
     - 
     - 
     - 
     - 
   * - R03
     - 39b8173
     - detailed placement after repair_timing
     - -440.5
     - -63.1
     - -10.2
     - 
     - 
     - 23,841
     - 
   * - R04
     - cc34c09
     - detailed placement after repair_timing
     - -4.1
     - -0.06
     - -9.6
     - 
     - 
     - 22,579
     - 150,395
   * - R05
     - cc34c09
     - clock tree after repair
     - -44.6
     - -1.67
     - -71.5
     - 
     - 
     - 24,344
     - 
   * - R05
     - cc34c09
     - global routes; detailed routing stopped (DRT-0255)
     - -64.2
     - -5.57
     - -74.8
     - 0
     - 
     - 24,344
     - 
   * - R06
     - 97f0266
     - detailed placement after repair_timing
     - -17.2
     - -0.10
     - -8.8
     - 
     - 
     - 22,623
     - 150,546
   * - R06
     - 97f0266
     - clock tree after repair
     - -36.9
     - -1.44
     - -79.2
     - 
     - 
     - 24,388
     - 
   * - R06
     - 40a9a07
     - global routes after setup repair
     - -209.0
     - -17.1
     - -84.5
     - 0
     - 
     - 24,391
     - 
   * - R06
     - 40a9a07
     - routed, filled, GDS; sign-off timing
     - -152.6
     - -7.64
     - -66.6
     - 0
     - 0 (router)
     - 24,391
     - 168,588
   * - R07
     - 1d04107
     - detailed placement after repair_timing
     - -7.4
     - -0.01
     - -9.3
     - 
     - 
     - 22,616
     - 150,494
   * - R07
     - 25dd3e2
     - clock tree after repair
     - -67.1
     - -1.38
     - -19.5
     - 
     - 
     - 24,833
     - 174,599
   * - R07
     - 25dd3e2
     - global routes after repair; detailed routing stopped
     - -7.1
     - -0.03
     - -15.1
     - 0
     - 
     - 24,878
     - 175,186
   * - R08
     - da533dc
     - detailed placement after repair_timing
     - -7.4
     - -0.01
     - -9.3
     - 
     - 
     - 22,616
     - 150,494
   * - R08
     - e9fcfd6
     - clock tree after repair
     - -2.9
     - -0.005
     - +4.9
     - 
     - 
     - 24,899
     - 175,501
   * - R08
     - 5b46f06
     - global routes after repair
     - -39.8
     - -0.43
     - +0.1
     - 0
     - 
     - 24,949
     - 176,144
   * - R08
     - ab97985
     - routed, SLVT swaps, filled, GDS; own extraction
     - +6.5
     - 0
     - -6.0
     - 0
     - 0 (router)
     - 24,949
     - 176,144
   * - R08
     - ab97985
     - sign-off extraction, whole run
     - met
     - 0
     - -3.8
     - 0
     - fails (see R09)
     - 24,949
     - 176,144
   * - R09
     - 29bc561
     - R08's routes finished again; DRC and LVS only
     - 
     - 
     - 
     - 0
     - passes
     - 24,949
     - 176,144
   * - R10
     - 03ea808
     - whole sign-off run on R09
     - +6.5
     - 0
     - -3.8
     - 0
     - passes
     - 24,791
     - 176,144
   * - R11
     - 009ee74
     - detailed placement after repair_timing (stage plan attempt 1)
     - -6.7
     - -0.01
     - -8.9
     - 
     - 
     - 22,644
     - 149,278
   * - R11
     - 2c1d2be
     - detailed placement after repair_timing (attempt 2)
     - -33.7
     - -0.06
     - -9.8
     - 
     - 
     - 22,307
     - 149,488
   * - R11
     - 6204d14
     - detailed placement after repair_timing (attempt 3)
     - -58.3
     - -0.37
     - -9.0
     - 
     - 
     - 22,311
     - 149,488
   * - R11
     - 6204d14
     - global routes after repair (attempt 3)
     - -73.0
     - -0.44
     - -10.6
     - 0
     - 
     - 24,841
     - 
   * - R12
     - f0db7dc
     - detailed placement after repair_timing, frozen outline
     - -2.7
     - -0.005
     - -9.6
     - 
     - 
     - 22,563
     - 150,280
   * - R12
     - 033874e
     - clock tree after repair, chains stitched by leaf
     - -75.6
     - -0.97
     - +1.6
     - 
     - 
     - 23,791
     - 161,172
   * - R12
     - 033874e
     - global routes after repair, 15 ps hold margin
     - -43.8
     - -0.40
     - +13.1
     - 0
     - 
     - 23,824
     - 161,569
   * - R13
     - ac04405
     - R09's routes, threshold ECO (213 swaps), filled; own extraction
     - +6.5
     - 0
     - +3.0
     - 0
     - not run
     - 24,791
     - 176,144
   * - R14
     - 455c9cc
     - R08's global placement, detailed placement with register clones
     - +1.0
     - 0
     - -9.3
     - 
     - 
     - 23,007
     - 149,142
   * - R14 A1
     - a85d017
     - placement, stage of R14 on the RTL of a85d017
     - -152.1
     - -11.13
     - -9.9
     - 
     - 
     - 21,591
     - 
   * - R14 A2
     - 149728d
     - placement, gated registers cloned
     - -148.4
     - -11.15
     - -9.6
     - 
     - 
     - 21,400
     - 
   * - R14 A3
     - 521a916
     - placement, memory-fed registers left alone
     - -148.4
     - -11.15
     - -9.6
     - 
     - 
     - 21,399
     - 
   * - R16
     - 51d7303
     - hand-off view checks on R08
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R17
     - a85d017
     - detailed placement after repair_timing
     - -156.0
     - -4.48
     - -9.6
     - 
     - 
     - 21,295
     - 
   * - R17
     - b9aee94
     - detailed placement after repair_timing
     - -2.9
     - -0.005
     - -9.8
     - 
     - 
     - 21,296
     - 140,293
   * - R17
     - b9aee94
     - global routes after repair
     - -37.3
     - -0.34
     - +1.8
     - 0
     - 
     - 22,699
     - 158,448
   * - R17
     - b9aee94 (run at 5edf948)
     - routed, ECO swaps, filled; first whole sign-off run
     - +8.9
     - 0
     - +4.7
     - 0
     - passes
     - 22,552
     - 153,379
   * - R17 L4
     - b9aee94
     - detailed placement after repair_timing, LANES 4
     - -1.6
     - -0.006
     - -9.0
     - 
     - 
     - 23,265
     - 
   * - R18
     - 53e1bd3
     - R17's placement, clock tree and global routes
     - -67.4
     - -0.37
     - +6.8
     - 0
     - 
     - 22,695
     - 
   * - R18
     - 4ce45d8
     - empty build folder, global routes (detailed routing stopped)
     - -67.4
     - -0.37
     - +6.8
     - 
     - 
     - 
     - 
   * - R18a
     - 4ce45d8, memory clock one level up
     - R18's placement, clock tree and global routes
     - -29.5
     - -0.04
     - -1.5
     - 
     - 
     - 
     - 
   * - R18b
     - f9d7e49
     - R18's placement, clock tree and global routes (detailed routing cut off)
     - -4.7
     - -0.015
     - -1.3
     - 
     - 
     - 
     - 

   * - R19
     - c82bcbd
     - placement, clock tree; global routes stopped (EST-0104)
     - -6.6
     - -0.02
     - -4.9
     - 0
     - 
     - 23,555
     - 157,142
   * - R20
     - ff906af
     - global routes after repair
     - -13.9
     - -0.09
     - +14.6
     - 0
     - 
     - 23,737
     - 158,813
   * - R20
     - ff906af
     - routed, ECO swaps, filled; whole sign-off run (rtl fails)
     - +8.2
     - 0
     - +8.3
     - 0
     - passes
     - 23,589
     - 153,744
   * - R21
     - 3228af6
     - global routes after repair
     - -12.4
     - -0.04
     - +12.5
     - 0
     - 
     - 23,787
     - 159,061
   * - R21
     - 3228af6
     - routed, ECO swaps, filled; whole sign-off run (rtl fails)
     - +7.1
     - 0
     - +6.6
     - 0
     - passes
     - 23,639
     - 153,992
   * - R22
     - e7fe99d
     - clock tree after its repairs (global routes not finished)
     - -122.0
     - -65.8
     - -196.9
     - 
     - 
     - 24,817
     - 173,522
   * - R23
     - d2f4e8c
     - global routes
     - -10.5
     - -0.070
     - -6.8
     - 0
     - 
     - 23,722
     - 158,313
   * - R23
     - d2f4e8c
     - routed, ECO swaps, filled; whole sign-off run not finished at landing (hold fails)
     - +2.1
     - 0
     - -2.4
     - 0
     - passes
     - 
     - 153,244
   * - R24
     - 5d954cb
     - global routes
     - -16.0
     - -0.046
     - +1.3
     - 0
     - 
     - 23,652
     - 157,569
   * - R24
     - d10673c
     - routed, ECO swaps, filled; whole sign-off runs (the second passes)
     - +5.5
     - 0
     - +5.7
     - 0
     - passes
     - 23,505
     - 152,500
   * - R25
     - f20cea2
     - placement (WNS and TNS count the stage window)
     - -4.1
     - -0.005
     - -10.0
     - 
     - 
     - 22,257
     - 145,055
   * - R25
     - f20cea2
     - clock tree (WNS and TNS count the stage window)
     - -35.4
     - -0.035
     - +1.9
     - 
     - 
     - 23,555
     - 156,527
   * - R25
     - f20cea2
     - global routes (WNS and TNS count the stage window)
     - -17.0
     - -0.161
     - +12.4
     - 0
     - 
     - 23,657
     - 157,748
   * - R25
     - 0ece7f3
     - routed, ECO swaps, fan-out stage, filled (flow extraction, window counted)
     - +2.7
     - 0
     - +2.2
     -
     -
     -
     - 152,679
   * - R25
     - 0ece7f3
     - whole sign-off run (fails the RTL comparison alone)
     - +5.1
     - 0
     - +5.0
     -
     - passes
     -
     - 152,679
   * - R26
     - 315ffdb
     - placement (WNS and TNS count the stage window)
     - -4.1
     - -0.004
     - -10.0
     -
     -
     - 22,259
     - 145,055
   * - R26
     - 315ffdb
     - clock tree (WNS and TNS count the stage window)
     - -35.4
     - -0.035
     - +1.9
     -
     -
     - 23,557
     - 156,527
   * - R26
     - 315ffdb
     - global routes (WNS and TNS count the stage window)
     - -17.5
     - -0.273
     - +11.6
     - 0
     -
     - 23,659
     - 157,737
   * - R26
     - 315ffdb
     - routed, ECO swaps, filled (flow extraction, window counted)
     - -0.5
     - -0.001
     - +1.9
     -
     -
     -
     - 152,668
   * - R26
     - 315ffdb
     - whole sign-off run (SIGNOFF PASS) and own checks (all pass)
     - +7.6
     - 0
     - +4.9
     -
     - passes
     - 23,511
     - 152,668
   * - R27
     - d92a32f
     - global routes, other machine (WNS and TNS count the stage window)
     - -16.9
     - -0.149
     - +11.6
     - 0
     -
     - 23,657
     - 157,713
   * - R27
     - d92a32f
     - routed, ECO swaps, filled (flow extraction, window counted)
     - +1.8
     - 0
     - +1.5
     -
     -
     -
     -
   * - R27
     - d92a32f
     - whole sign-off run (SIGNOFF PASS); own checks not run
     - +6.4
     - 0
     - +4.1
     -
     - passes
     - 23,509
     - 152,644
   * - R28
     - 809ab0c
     - R27 with a planted M4 corner marker: make signoff (routing check, routed ECO, GDS, bumps, whole run SIGNOFF PASS, IR at copies 0, 1 and 3, hand-off views, own checks)
     - +6.4
     - 0
     - +4.1
     -
     - passes
     - 23,509
     - 152,644

Records
-------

``signoff.csv`` holds the figures that ``signoff run --record`` wrote in the whole run on R26 (generated by the sign-off command, not edited). The file of R17's first whole run stays in the history (6673da2).

- `R01 <r01_first_synthesis.rst>`_: first synthesis and the lane count
- `R02 <r02_first_placement.rst>`_: first placement
- `R03 <r03_placement_with_repair.rst>`_: placement with timing repair
- `R04 <r04_placement.rst>`_: placement with constant compressor inputs removed
- `R05 <r05_first_routing.rst>`_: clock tree, global routing and a failed detailed route
- `R06 <r06_memories_on_tracks.rst>`_: memories on tracks, through routing
- `R07 <r07_tree_repairs.rst>`_: skid buffer rework and the first tree repairs, to global routing
- `R08 <r08_grid_and_hold.rst>`_: denser top grid, hold repaired by pin, SLVT swaps after routing, the whole sign-off run, and R09
- `R10 <r10_whole_run_on_r09.rst>`_: the first whole sign-off run in which every check reported
- `R11 <r11_stage_plan.rst>`_: stage plan of the fixed-latency path, three placements
- `R12 <r12_tree_and_scan_order.rst>`_: frozen outline, pattern RAM above the west bank, scan chains by leaf, a 15 ps hold margin, to global routing
- `R13 <r13_routed_eco.rst>`_: hold and slew mended on R09's routes by threshold swaps, after a routed ECO that rerouted the whole die
- `R14 <r14_clones.rst>`_: register clones in the placement stage, and attempts 2 and 3 at copies that sign-off's RTL comparison matches
- `R16 <r16_view_checks.rst>`_: the abstract read-back and the timing-model comparison on R08's hand-off views
- `R17 <r17_whole_flow.rst>`_: the merged closure work from RTL to GDS, the whole sign-off runs, and the 4-lane placement
- `R18 <r18_clock_gate_slew.rst>`_: clock gate leaves split, to global routing, and again from an empty build folder
- `R18a and R18b <r18b_memory_clock_hold.rst>`_: memory clocks one tree level up and memory-input hold buffers on the short paths, to global routing
- `R19 <r19_register_copies.rst>`_: register copies in the RTL, to the global routes, and the byte packer that Yosys read differently
- `R20 <r20_whole_flow.rst>`_: the copies, memory clocks and short-path hold buffers from RTL to GDS, the own checks and a whole sign-off run
- `R21 <r21_whole_flow.rst>`_: copies of the d0 tag and the packer fill, from RTL to GDS, and the whole sign-off run of the README
- `R22 <r22_packed_previous.rst>`_: previous-PRB registers as a packed array; the RTL comparison on the floorplan database, and a clock tree far worse than R21's
- `R23 <r23_gate_balance.rst>`_: placements repeated at 4 threads, the clock-gate balance's hoists found as R22's cause, gates enlarged before they are hoisted, and a whole sign-off run not finished at landing
- `R24 <r24_parser_and_status.rst>`_: the parser and status mends from RTL to GDS, the routed hold stage, and the whole sign-off runs of the README
- `R25 <r25_stage_window.rst>`_: the accumulator's read-stage adds kept as modules and the stage window in the flow, from RTL to GDS, with the routed fan-out stage
- `R26 <r26_flow_time.rst>`_: the stage window off for tag reads and the shared products taken out at placement, from RTL to GDS, and the whole sign-off run of the README
- `R27 <r27_route_eco.rst>`_: a clean build of d92a32f on another machine, the router's checker over the whole block, and the routed ECO for the sign-off's routing markers on a planted fault
- `R28 <r28_planted_corner.rst>`_: ``make signoff`` on R27's finished layout with a planted M4 corner-spacing marker, mended by the routed ECO
