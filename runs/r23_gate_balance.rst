R23: the clock-gate balance on e7fe99d's placement
==================================================

R23 is the flow of e7fe99d's RTL from an empty build folder, on a new machine with 15 cores, placed with 4 threads and run with 8 from the clock tree on. Its first tree stage used R22's flow and was stopped. The tree stage and everything after it were then run with the clock-gate balance of d2f4e8c.

Placement repeats exactly
-------------------------

Two placements ran side by side from empty build folders, each with 4 threads: e7fe99d (R23) and 3228af6, the commit of R21. Each gave its earlier run's figures to the last digit, so neither the thread count nor the machine moved R22's placement. The RTL change did.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement
     - 3228af6
     - e7fe99d
   * - Earlier run, placed with
     - R21, 4 threads
     - R22, 8 threads
   * - Setup WNS, earlier run
     - -5.0 ps
     - -45.9 ps
   * - Setup WNS, this session with 4 threads
     - -5.0 ps
     - -45.9 ps

The worst placed path of e7fe99d is the ``record_tready`` input to ``record_tdata[36]`` of the record output, a port path that the tree stage repairs.

Cause
-----

The balance step hangs a clock gate higher in its tree (a hoist) when its registers are late against the ungated registers, and it moves only the gate's clock pin, so the upper net's wire reaches out to the gate. With R22's flow on R23's placement the balance hoisted 71 gates in its first round, and the gates came out later than before. The symbol sums' sixteen slope gates, 50 to 65 ps late at first, were hoisted in every round::

   balance: round 1, 204 gates, worst gate 46.6 ps early and 50.2 ps late, 47 delayed, 71 hoisted, 24 held for enable setup
   balance: round 2, 204 gates, worst gate 25.0 ps early and 130.4 ps late, 17 delayed, 62 hoisted, 24 held for enable setup
   ...
   balance: round 8, 204 gates, worst gate 14.9 ps early and 79.9 ps late, 0 delayed, 58 hoisted, 24 held for enable setup

After the eighth round 31 gates hung on the root buffer's net, whose pins spanned 79 by 149 um with edges of 719.2 ps at the slow corner, and the registers behind the slope gates were clocked 460 ps after the ungated mean. The constraints' stage report after the balance read -192.2 ps setup and -153.5 ps hold, against -184.1 ps and -73.6 ps for 3228af6's placement at the same point. R22's skews in the front end and its hold misses after repair follow from this tree.

A diagnostic run of the balance's first round, on a database saved before it, showed where the lateness comes from. The slope gates are ICGx1 cells driving a BUFx12f. After that round their clock pins were clocked at about 411 ps at the slow corner and their registers about 93 ps after the ungated mean of 454.2 ps, so the gate and the buffer below it took about 136 ps. The hoisted clock pins hang on longer wires with slower edges, and an ICGx1 is slow to drive its load, so the hoist made the gates' own delay longer.

Fix
---

Commit d2f4e8c changes the balance step in three ways.

- A late gate first takes the next size of ICGx1 to ICGx5 in each round, which does not move its clock pin, and it is hoisted only at the largest size.
- A gate is hoisted at most two levels over all rounds.
- No gate is hoisted onto a clock port's net or the net of the buffer on a clock port.

.. code-block:: text

   balance: round 1, 204 gates, worst gate 46.6 ps early and 50.2 ps late, 47 delayed, 95 enlarged, 0 hoisted, 0 held for enable setup, 0 late at their highest level
   balance: round 2, 204 gates, worst gate 25.0 ps early and 41.2 ps late, 17 delayed, 68 enlarged, 0 hoisted, 0 held for enable setup, 0 late at their highest level
   balance: round 5, 204 gates, worst gate 14.9 ps early and 43.2 ps late, 0 delayed, 0 enlarged, 49 hoisted, 19 held for enable setup, 0 late at their highest level
   balance: round 6, 204 gates, worst gate 14.9 ps early and 104.0 ps late, 0 delayed, 20 enlarged, 35 hoisted, 19 held for enable setup, 0 late at their highest level
   balance: round 8, 204 gates, worst gate 18.2 ps early and 56.8 ps late, 8 delayed, 24 enlarged, 0 hoisted, 19 held for enable setup, 34 late at their highest level
   clock slew: worst leaf sink slew 268.1 ps at slow, 0 leaf buffers enlarged, 2 split with 7 copies

The enlarged gates came within 41 ps of the ungated mean. The hoists of round 5 made some gates later again (104.0 ps in round 6), so a hoist still costs more than it gains for gates this far from their upper net. The limit of two levels stopped that spiral, but the hoist itself was not removed, and the balance ended with 56.8 ps for the latest gate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree stage of the same placement
     - R21 (3228af6)
     - R22's flow
     - d2f4e8c
   * - After the balance: setup WNS, hold WNS
     - -184.1 ps, -73.6 ps
     - -192.2 ps, -153.5 ps
     - -209.0 ps, -79.3 ps
   * - Worst clock leaf edge at SS before the split
     - 101.7 ps
     - 719.2 ps
     - 268.1 ps
   * - After the repairs: setup WNS, hold WNS
     - -22.7 ps, -3.3 ps
     - -122.0 ps, -196.9 ps (R22)
     - -23.1 ps, -0.4 ps
   * - SI, memory-input and stock hold buffers
     - 2,861, 184, 5,836
     - 4,525, 259, 1,779 (R22)
     - 2,788, 258, 5,280

The R21 column of the first two rows is 3228af6's placement in this session, stopped after the balance. Its last row is from R21's record.

Global routes
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Global routes
     - R21
     - R23
   * - Setup WNS, TNS
     - -12.4 ps, -0.038 ns
     - -10.5 ps, -0.070 ns
   * - Hold WNS
     - +12.5 ps
     - -6.8 ps
   * - Endpoint hold buffers, overflow, wire
     - 544, 0, 1,184,120 um
     - 675, 0, 1,172,296 um
   * - Instances
     - not recorded
     - 158,313

The endpoint hold rounds ended at the 15 ps margin, and the later repair and legalization left one miss of -6.8 ps, from ``left_amount_e2[1]`` through an inverter to ``left_amount_e3[37]`` of the symbol sums, whose e3 registers are clocked 62.6 ps after the launching register at the fast corner.

Detailed routes and the routed ECO
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R21
     - R23
   * - Detailed routing: time, peak memory, iterations to zero violations
     - 2,839 s, 25.4 GB, 8
     - 5,292 s (4,310 s elapsed in the router), 25.4 GB, 8
   * - Wire, vias
     - 936,891 um, 1,602,032
     - 923,278 um, 1,594,316
   * - Flow's extraction before the ECO: setup at SS, hold at FF
     - not recorded
     - -22.2 ps, -9.1 ps
   * - Routed ECO: setup swaps, hold cells slowed
     - 10, not recorded
     - 37, 3
   * - Flow's extraction after the ECO: setup at SS, hold at FF
     - +7.1 ps, +3.0 ps
     - +2.1 ps, -2.3 ps

The router took longer than R21's on this machine (Xeon cores at 2.0 GHz), whose speed against R21's machine was not measured. The ECO's hold step slowed three cells and left one endpoint at -2.3 ps at the fast corner with no cell left to slow::

   eco hold: round 1, worst hold slack -9.1 ps, 3 endpoints under 3.0 ps, 3 cells to slow, 0 endpoints without a cell to slow
   eco hold: round 2, worst hold slack -2.3 ps, 1 endpoints under 3.0 ps, 0 cells to slow, 1 endpoints without a cell to slow

The endpoint is the global routes' miss, ``left_amount_e3[37]`` of the symbol sums, reached from ``left_amount_e2[1]`` through one inverter. The routed ECO swaps thresholds only and places no buffers, so this path needs a hold buffer ahead of detailed routing or a routed ECO that can place one.

Own checks on the final database
--------------------------------

``make own-checks`` ran on R23's ``6_final.odb`` and ``6_final.spef`` beside the whole run:

.. code-block:: text

   PASS cells: 139987 placed cells, 0.930 times the plan of 150500 (at most 1.10); routed 153244 with 8068 hold and 2111 repair buffers; SLVT 17.33% within 28%
   FAIL fanout: 1 datapath flops drive more than 24 loads through buffers and inverters, worst 36
   FAIL clones: the fanout check failed: FAIL fanout: 1 datapath flops drive more than 24 loads through buffers and inverters, worst 36
   FAIL stage_balance: spread 172.5 ps over the 162.8 ps limit
   FAIL clock_tree: 1 limits broken, first: core_clk at slow: port register u_datapath/u_reference.u_sums/g_set[15].slope_q[49]$_DFF_P_ is -39.9 ps from the mean, limit 30.0
   PASS latency: fixed at 13 cycles from a PRB's last beat and 16 from its first beat, from the decompressor output register (d0) to the accumulator write, limit 16
   PASS scan_flush: 16 chains shift their pattern through with the traced length and polarity, and pass_out carries the chain data during shift and pass_in two cycles late after it, in 385 s

The floorplan check passed every item, with 55.85% of the core less the memories used before fill.

The flop over the fan-out limit is ``u_store.clearing`` of the reference store (36 loads). R21's two sign copies of the symbol sums (27 loads each) are within the limit on R23. The RTL of the store did not change between R21 and R23, so the loads moved with the synthesis of the rest of the design.

The stage spread is 172.5 ps (d9 at 720.0 ps, d8 at 547.5 ps), where R21 measured 147.1 ps (d10 at 711.8 ps, d8 at 564.8 ps). The stage plan of the RTL is R21's, so the 25 ps come from placement and routing.

The clock tree check found the core_clk port-register skew at 51.5 ps at the slow corner, with the slope registers of the symbol sums' set 15 39.9 ps ahead of the mean (limit 30 ps). These registers are behind set 15's slope gate, which the balance enlarged to ICGx5 because it was late on the placement's wire estimate (88 of the 204 gates end at ICGx5, 105 stay at ICGx1). On the routed tree its registers are early, so for these gates the balance's estimate and the routed clock disagree, and the next step is to balance them again on the global routes. The worst clock-pin slew at the typical corner is 58.1 ps (limit 60 ps, R21 43.5 ps).

Whole sign-off run
------------------

``signoff run signoff/rajah_fha.toml -j 13 --record`` started at 22:48 on R23's final database, beside the own checks and the hand-off views. At the landing, 65 minutes later, 22 checks had reported and IR drop, routing and the remaining checks were still running, so the run has no verdict and ``runs/signoff.csv`` was not written. Of the 22, 20 passed. The slack check failed on hold at the fast corner in both modes::

   FAIL  slack        34 of 36 items passed, 2102 s
           fail hold/func/FF: -0.002421 ns (at least 0), u_datapath/u_reference.u_sums/left_amount_e2[1]$_DFF_P_/QN to u_datapath/u_reference.u_sums/left_amount_e3[37]$_DFF_P_/D; 1 of 57869 endpoints miss, by 0.002421 ns in all

The RTL comparison passed its seven items on the routed database and failed only its eighth, which asks for the removal of the ``rajah_fha:rtl`` pending row::

   FAIL  rtl          7 of 8 items passed, 2272 s
           fail pending/*: nothing fails under the pending row rajah_fha:rtl: remove the row

The row is removed, and a ``rajah_fha:slack`` row holds the hold miss. IR drop at copies 0, 1 and 3 was not run for R23.
