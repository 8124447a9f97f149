R12: frozen outline, scan chains by leaf and a hold margin, to global routing
=============================================================================

R12 takes R08's synthesis (RTL of 1d04107, 27,238 scan flops) through the floorplan, placement, clock tree and global routes with 4 threads in a worktree of its own, at the flow files of commit 033874e (the placement stages at f0db7dc, whose files are the same). Detailed routing was not run. Two earlier attempts at the clock tree and global routes, on the same placement, are described where they decided something.

Changes against R08
-------------------

- The floorplan builds the outline fixed at RTL freeze instead of sizing the core from the cell area.
- The pattern RAM moves from mid-height beside the west bank to the north-west corner above it, and the floorplan stops when no RAM is named as the pattern RAM.
- Each memory clock pin gets a copy of the nearest register leaf buffer, instead of joining that leaf.
- A clock gate whose registers are late moves one level up its tree, unless its enable has less than 50 ps of setup slack.
- The scan chains are stitched again after the tree, leaf by leaf.
- Slow clock leaves are enlarged in the clock tree stage before hold repair, and on the global routes before the hold steps there.
- Hold is repaired to 15 ps instead of 10 ps, and on the global routes every register and memory input under the margin is delayed, not only SI pins and memory inputs.

Stages
------

R08 ran with 7 threads and R12 with 4, so their run times do not compare directly.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R08
     - R12
   * - Placement: WNS, TNS, hold
     - -7.4 ps, -0.01 ns, -9.3 ps
     - -2.7 ps, -0.005 ns, -9.6 ps
   * - Placement: cells, standard-cell area
     - 150,494, 22,616 um2
     - 150,280, 22,563 um2
   * - Tree built and gates balanced, before repair: WNS, hold
     - -181.9 ps, -71.4 ps
     - -179.1 ps, -63.6 ps
   * - Tree after repair: WNS, TNS, hold
     - -2.9 ps, -0.005 ns, +4.9 ps
     - -75.6 ps, -0.97 ns, +1.6 ps
   * - Tree: SI delay buffers, stock hold buffers
     - 17,981, 3,341 (10 ps margin)
     - 2,467, 4,789 (15 ps margin)
   * - Global routes after repair: WNS, TNS, hold
     - -39.8 ps, -0.43 ns, +0.1 ps
     - -43.8 ps, -0.40 ns, +13.1 ps
   * - Global routes: hold buffers
     - 569 at SI pins, 39 at memory inputs
     - 336 at registers and memories, none at an SI pin
   * - Global routes: overflow, wire length
     - 0, 1,373,302 um
     - 0, 1,263,331 um
   * - Global routes: cells, standard-cell area
     - 176,144, 24,949 um2
     - 161,569, 23,824 um2
   * - Run time: placement, tree, global routes
     - 861 s, 1,142 s, 1,114 s
     - 811 s, 1,547 s, 993 s

Both designs end the global routes on one path, and not the same one. R08's was accumulator write data behind a memory-input hold buffer. R12's worst path is the enable of the stream 5 selector gate in the core settings, which the tree's setup repair left at -82.1 ps and the global routes at -43.8 ps:

.. code-block:: text

   457.9  clock network delay (propagated)     u_front.u_parser/beat_number[6]$_SDFFE_PP0P_/CLK
  1057.8 ^ u_control/u_core_settings.g_stream[5].u_selector_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)   134.2 ps slew
   309.0  clock network delay (propagated)     at the gate's CLK
   -83.8  library setup time
   -43.8  slack (VIOLATED)

The gate is clocked 149 ps ahead of the launching register, because its registers hang on a subtree of its own, and its enable arrives on a slow edge from an OAI21x1, which raises the gate's setup time to 83.8 ps. This path was not among R08's worst at the tree stage, and why it differs from R08 was not traced.

Outline and pattern RAM
-----------------------

The floorplan now reads:

.. code-block:: text

   floorplan: core 192.024 x 268.920 um, taps 147.6 um2
   floorplan: utilization 51.99% of the core less the memories, against 52% at freeze

The die is 196.344 x 273.240 um (53,649 um2), within the 53,650 um2 goal. R09's die had come out one site wider (196.398 um, 53,664 um2), because the script sized the core again from the cell area. The floorplan check passes every item at global placement and on the placed database, the pass-through registers and keep-outs included. With a netlist copy whose pattern RAM instance was renamed (``u_pattern`` to ``u_table``), the floorplan stops as it should:

.. code-block:: text

   Error: floorplan.tcl, 50 floorplan: no fakeram_256x64 is named as the pattern RAM: ...

The review case had the pattern RAM pushing about 80 first-stage pass-through registers out of their rows. That part does not hold on R08. The pins of 81 first-stage registers lie in the RAM's band, and on R08's placed database 10 of those sit one row from their pin's row, against 34 of the 207 outside the band, all of them beside the bank. The RAM was moved as planned all the same, because it stood in the band that the plan keeps for the pass-through column and faced the bank's pins with its pinless side.

The routing heat map of each design's global routes (OpenROAD's routing congestion map in 0.57 um tiles, dumped after a fresh ``global_route`` on the saved database) compares as follows. Neither design has overflow.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region (mean usage, share of tiles over 80%)
     - R08
     - R12
   * - Whole core
     - 68.0%, 22.7%
     - 65.4%, 20.3%
   * - Gap beside the west bank, in the band (y 116 to 159 um)
     - 50.2%, 4.0%
     - 58.0%, 8.4%
   * - Gap beside the west bank, below the band (y 60 to 110 um)
     - 60.6%, 5.1%
     - 54.4%, 0.5%
   * - Gap beside the west bank, above the band (y 165 to 215 um)
     - 68.0%, 28.0%
     - 55.0%, 3.7%
   * - R08's pattern RAM site (x 34 to 64, y 114 to 161 um)
     - 70.5%, 52.0%
     - 75.5%, 37.5%
   * - North-west corner (x 2 to 80, y 221 to 271 um)
     - 64.9%, 5.3%
     - 65.1%, 24.6%

On R08 the gap in the band was the quietest stretch beside the west bank, so the congestion that the review case expected there did not show on its global routes.

In R12 the gap in the band is a little busier, since it now holds logic, and the gap above and below the band is much quieter. The north-west corner, where the RAM and its pins now stand, has the largest rise. A region that holds a RAM counts the RAM's own tiles, so R08's figure for its RAM site includes the RAM. The core as a whole has fewer tiles over 80%. The pass-through paths keep positive slack at the slow corner on the global routes, with less margin at the edges than R08:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Worst of 288 paths, SS, global routes
     - R08
     - R12
   * - ``pass_in`` pin to first-stage register
     - +92.8 ps
     - +43.0 ps
   * - First-stage to second-stage register
     - +497.9 ps
     - +461.9 ps
   * - Second-stage register to ``pass_out`` pin
     - +125.5 ps
     - +112.9 ps

The worst input path of R12 carries five hold buffers of the tree stage's stock repair between the pin and its first-stage register (223 ps in all). Its budget counts from the register that the constraints picked at the mean arrival when they were read, ``u_control/u_core_settings.stream_settings[0]``, which the global routes clock at 476.7 ps, 61 ps after the mean of 415.7 ps, while the first-stage register is clocked at 394.7 ps. The flow had read the constraints before any wire was estimated, at the tree straight after the builder and on the global routes before the first estimate, so the pick was made on arrivals without wires. The constraints are now read again after the gate step and once the global-route wires are estimated. That change is not part of R12's figures (see the end).

Scan order
----------

R08 stitched its chains by location after global placement, so that 21,654 of its 27,222 shift hops ran between two leaf nets (counted on R08's tree). The tree stage now stitches them again once the gates are balanced:

.. code-block:: text

   scan: chains stitched by leaf, 1985 of 27238 shift hops between leaf nets, 49 dead buffers removed

On R08's own tree, with its SI buffers removed, the same step left 1,122 SI pins under 10 ps, where R08's first round had found 11,938. In R12 the SI step needed 2,467 buffers in six rounds to reach 15 ps, and the global routes needed none at an SI pin. R08 had put 17,981 at the tree and 569 on the global routes (18,550).

A first attempt walked the strips so that each chain started and ended at the south edge. ``scan_out[14]`` then ended the tree's setup repair at -176.0 ps, since the core scan ports have a 325 ps output delay on ``core_clk`` and the scan pins are on the north edge. Each chain now runs down one strip and up the next, and every chain ends within 50 um of the north edge. The core chains hold 1,749 or 1,750 flops, and the ring chain 994. The longest chain is 2.8% over an even split of all 27,238 flops over 16 chains (1,702.4), within the plan's 5%.

The scan flush passes on R12's global-routed database, as it did on the databases of both earlier attempts:

.. code-block:: text

   PASS write_netlist: 16 chains hold all 27238 scan flops
   PASS scan_flush: 16 chains shift their pattern through with the traced length and polarity in 147 s

Clock tree
----------

The project's clock tree check, run on the global-routed databases of R08 and R12 with wires estimated from placement (``CHECK_DB`` alone, so both are estimates and neither has extracted wires):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (SS unless named)
     - R08
     - R12
   * - ``core_clk`` skew over all registers
     - 126.2 ps
     - 69.0 ps
   * - ``core_clk`` port registers, worst offset from the mean
     - +17.7 ps
     - +15.1 ps
   * - ``ring_clk`` skew over all registers
     - 73.9 ps
     - 21.2 ps
   * - ``ring_clk`` port registers, worst offset from the mean (limit 30 ps)
     - +55.3 ps (``held_code[1]``)
     - +9.2 ps
   * - ``ring_clk`` port registers, spread
     - 70.3 ps
     - 15.7 ps
   * - Memory clock pins against the register mean
     - -75.8 to +14.9 ps
     - +12.7 to +26.5 ps
   * - Worst clock-pin slew at TT (limit 60 ps)
     - 67.9 ps
     - 48.7 ps
   * - Verdict
     - fail (4 limits)
     - pass

On R08's routed database with its own extraction the same check had read 116.6 ps of ``core_clk`` skew, +42.1 ps at the ring port register and 68.2 ps of slew, so the estimate came within about 13 ps of the extraction there, but R12 has not been checked that way.

The memories now hang on leaf buffers of their own. On R08 the bitmap's two clock pins had joined a full leaf and an accumulator bank another, and those leaves' registers saw 86 and 81 ps edges at SS after extraction (from a comparison of R08's global-route estimate with its extraction, which agree to within 5% at the 99th percentile of clock pins). R08's coefficient bank 0 had hung on a chain of the builder's delay buffers and was clocked 71.8 ps ahead of the mean. The second attempt took the nearest leaf of any kind, and the bitmap landed on a leaf of the upper tree that clocks the gates, 125.9 ps ahead of the mean. Only leaves that clock registers now count.

The gate step reads:

.. code-block:: text

   balance: round 1, 188 gates, worst gate 61.3 ps early and 36.9 ps late, 57 delayed, 20 hoisted, 12 held for enable setup
   balance: round 2, 188 gates, worst gate 42.5 ps early and 34.5 ps late, 26 delayed, 18 hoisted, 17 held for enable setup
   balance: round 3, 188 gates, worst gate 23.9 ps early and 33.2 ps late, 4 delayed, 5 hoisted, 18 held for enable setup
   balance: round 4, 188 gates, worst gate 14.9 ps early and 32.1 ps late, 0 delayed, 0 hoisted, 17 held for enable setup

The first attempt gave each late gate the next larger size and moved it onto its subtree's first buffer. That left 11 gates 28 ps late through four rounds, so it was replaced by the move up the tree. After the move, 17 gates remain more than 15 ps late (32.1 ps at worst), all held back because their enables have less than 50 ps of setup slack. The commit crossing's hold gate, whose enable is on the 10 ns ``ring_clk``, moved up, and ``report_clock_skew`` on the global routes puts its clock pin at 96.1 ps of latency, against 166.6 ps in R08.

The leaf step enlarged no leaf at the tree or on the global routes: the worst leaf sink edge at SS was 56.9 ps at the tree and 61.7 ps on the global routes, under the 70 ps limit (R08: 123.5 ps on the global routes before it enlarged 6 leaves). The clusters were left at 20 sinks within 30 um, because with the memories off the leaves no leaf came near the limit.

Hold margin
-----------

The margin comes from R08. Its global-routed database was routed again in a session of its own (the run does not keep the stage's own routes in memory), and the hold slack at FF of every endpoint within 40 ps was compared with the flow's extraction of R08's routed database (``5_route.spef``). Over the 38,316 endpoints found in both, the extraction read less slack than the estimate by 1.8 ps at the median, 12.9 ps at the 99th percentile and 24.5 ps at worst. The extraction found 58 endpoints under 0 ps, and the margin that the global routes would have needed to cover them:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Margin (ps)
     - Endpoints under it on the global routes
     - Extracted misses that it covers (of 58)
   * - 10
     - 331
     - 24
   * - 12
     - 1,776
     - 45
   * - 15
     - 6,000
     - 53

Of the 6,000 endpoints under 15 ps on R08's global routes, 4,680 were SI pins, which its SI step had brought only to its own 10 ps margin. The five misses that 15 ps leaves are four ``slot_fifo_word`` D pins of the record output and one counter snapshot SI pin, which lost 15 to 19 ps to the extraction. They are for the ECO stage on the routed database.

In R12 the tree stage repaired hold to 15 ps with placement parasitics and ended at +1.6 ps after its slew repair and legalization. On the global routes the endpoint step needed 336 buffers in six rounds and ended at +13.1 ps, on three endpoints that it kept back because their setup slack was under 30 ps:

.. code-block:: text

   endpoint hold: round 1, worst hold slack 0.8 ps, 307 delayed, 3 kept for setup
   endpoint hold: round 2, worst hold slack 13.1 ps, 17 delayed, 3 kept for setup
   endpoint hold: 336 delay buffers in front of endpoints

Whether 15 ps is enough can only be seen after detailed routing and extraction, which R12 did not reach.

Not run or not met
------------------

- Detailed routing, extraction and sign-off were not run on R12, so the hold margin, the clock-pin slew and the congestion figures have not been checked against routed wires. The own clock check ran on global-routed databases with placement parasitics.
- Setup is not met on the global routes (-43.8 ps, the selector gates of streams 5 and 7, and accumulator bank inputs at -13.4 to -21.2 ps). The tree stage ended at -75.6 ps on the same enable, against R08's -2.9 ps.
- 17 clock gates stay 15 to 32 ps late, held back for their enables' setup.
- The stock hold repair put in more buffers than R08's (4,789 against 3,341), because the margin rose from 10 to 15 ps.
- The chains are stitched at the tree stage, so the floorplan check's chain items on the placed database see the chains of global placement, not the final ones. The final chains were traced by the scan flush.
- The figures of the hold margin rest on a fresh global route of R08's database, not on the estimate of R08's own stage.
- The floorplan check on R12's global-routed database (``CHECK_STAGE=placed``) fails two items. Its pass-through trace finds none of the first-stage registers behind the input buffer and the hold buffers, as on R08. The global-route stage had never connected the supplies of its repair cells, so 806 supply pins of 403 new cells were off VDD and VSS (R08's stage had the same gap, which the finish stage's ``global_connect`` closed). The stage now connects them before it saves, and ``global_connect`` on R12's database left none loose.
