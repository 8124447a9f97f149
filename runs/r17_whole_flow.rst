R17: the merged closure work from RTL to GDS
============================================

R17 is the first run of the whole flow on the merged closure work: the 13-stage fixed-latency path (R11), the decompressor output register as d0 (RC-1), the frozen outline, the pattern RAM above the west bank and the scan order by leaf (R12), the routed threshold ECO (R13), the tie cells per load, the removal of dead scan-out buffers and the slew margin on the global routes. The register clones of R14 are switched off (see Clones). Every stage ran with 8 threads in a clean checkout of its own, whose build folder started empty.

Synthesis and placement
-----------------------

The first placement (commit a85d017) missed setup by 156.0 ps (TNS -4.48 ns), on 77 endpoints after repair, nearly all in the symbol sums of the reference path:

.. code-block:: text

   0.0    0.0 ^ u_datapath/u_reference.u_sums/rows_q_e1[79]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   ...   (two XNOR and XOR levels, then 24 gates with MAJx2, OA211x2 and AO21x1)
   922.7 v u_datapath/u_reference.u_sums/product_q_e2[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -156.0   slack (VIOLATED)

The two carry-save levels take 110 ps and the final 35-bit carry-propagate add of the Q product takes about 750 ps as a chain of majority gates, which is a ripple carry. The 33-bit saturating add of the running sum (``total_copy_e5``) missed by 88.9 ps for the same reason. Synthesis maps each module with ABC, whose mapper recovers area on every path up to the longest path of the module. For ``rfha_symbol_sums`` that path is 1,290.5 ps in ABC's own model, so the adders, being shorter, were mapped for area.

Three attempts were made:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Result
   * - 2adb30d
     - A delay target of 700 ps (and 620 ps) for the mapper, the period less the uncertainty, setup and clock-to-output
     - No effect: the same 137,773 cells and 27,816 um2 at both targets, because the mapper takes no target below a module's best delay. Reverted in 0014cac
   * - f10bdb0
     - The symbol sums mapped without area recovery (``&nf -F 0``)
     - ABC stopped on an assertion (``giaNf.c:155: Nf_CutFromHandle``), so synthesis failed
   * - b9aee94
     - The four adders in a module of their own (``rfha_carry_add``), which synthesis keeps, so that ABC maps each for its own delay
     - ABC's delay of the symbol sums fell from 1,290.5 to 752.5 ps, the product adder maps at 489.5 ps, and placement met setup within 2.9 ps

The RTL change of b9aee94 keeps every register and its function. The bench at both lane settings, the unit benches and the sign-off command's design, bench, coverage and mutants checks passed on it (coverage 98.8% of lines and 97.8% of branches, mutants 28 of 30 and 19 of 20).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - a85d017
     - b9aee94
   * - Synthesized cells
     - 137,773
     - 137,955
   * - Placement: setup WNS, TNS
     - -156.0 ps, -4.48 ns
     - -2.9 ps, -0.005 ns
   * - Placement: hold WNS
     - -9.6 ps
     - -9.8 ps
   * - Standard-cell area at placement
     - 21,295 um2
     - 21,296 um2
   * - Placement run time
     - 529 s
     - 320 s

The utilization of the frozen core is 49.05% against the 52% fixed at freeze, because the RTL changes since freeze made the netlist smaller. The tie repair put in 6 tie-high and 95 tie-low cells, one for each load.

Clock tree and global routes
----------------------------

The clock-tree stage took 1,183 s and the global routes 1,115 s. The scan chains were stitched again by leaf, with 1,956 of 26,121 shift hops between leaf nets, and the SI step needed 2,651 delay buffers in eight rounds. The stock hold repair added 4,271 buffers, and the global routes delayed 529 endpoints. The global routes end without overflow.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R12 (RTL of 1d04107)
     - R17
   * - Tree after repair: setup WNS, hold WNS
     - -75.6 ps, +1.6 ps
     - +1.4 ps, -6.1 ps
   * - Tree: SI delay buffers, stock hold buffers
     - 2,467, 4,789
     - 2,651, 4,271
   * - Global routes after repair: setup WNS, TNS, hold WNS
     - -43.8 ps, -0.40 ns, +13.1 ps
     - -37.3 ps, -0.34 ns, +1.8 ps
   * - Global routes: endpoints delayed for hold
     - 336
     - 529
   * - Global routes: wire length, overflow
     - 1,263,331 um, 0
     - 1,178,214 um, 0
   * - Global routes: cells, standard-cell area
     - 161,569, 23,824 um2
     - 158,448, 22,699 um2

The setup repair on the global routes reached +0.2 ps. The hold step that followed then put a delay buffer in front of accumulator write-data pins whose setup slack was above its 30 ps guard, and the buffer cost more than the guard:

.. code-block:: text

   443.0  clock network delay (propagated)   u_datapath/error_high_d12[1]$_DFF_P_/CLK
  1134.0 ^ u_datapath/u_accumulator/hold6422/Y (BUFx2_ASAP7_75t_R)               88.1 ps, 15.9 fF
  1216.4 ^ u_datapath/u_accumulator/endpoint_hold_1_..._wd_in_48_11621/Y (BUFx2)  82.4 ps
  1218.6 ^ u_datapath/u_accumulator/banks[0].u_bank.u_macro/wd_in[48] (fakeram_256x64)
   409.9  clock network delay (propagated)   at the bank's clk
   -37.3  slack (VIOLATED)

The own clock-tree check on the global routes (wires estimated from placement) passes the port skew (core_clk 25.6 ps at SS, ring_clk 15.7 ps) and the memory offsets (at most 25.4 ps), and fails the clock-pin slew: 26 pins over 60 ps at TT, worst 77.8 ps. All 26 are clock pins of clock gates. The gate balancing hoists a late gate one level up its tree in each round, and in R17 it hoisted in all eight rounds (65, 52, 50, 37, 39, 19, 21 and 10 gates), so 24 gates ended on the net of one upper-level buffer (``delaybuf_38_core_clk``, a BUFx12f) and others on ``clkbuf_2_1_0_core_clk``. That net's wire sets the slew: the SLVT flavour of the same buffer, tried on the global-route database, took only 4 to 5 ps off (77.8 to 73.6 ps), so the threshold ECO cannot mend it.

Detailed routing and the routed ECO
-----------------------------------

Detailed routing took 3,797 s with 8 threads and at most 25.4 GB, and ended after five iterations without a violation (44,367, 6,560, 4,558, 188, 2, then 0), with 933,164 um of wire and 1,592,791 vias.

On the extracted routes, setup missed by 19.8 ps (TNS -0.043 ns) on the accumulator write data behind the hold buffers of the global routes, which routed 17.5 ps better than their estimate. The ECO stages needed only threshold swaps:

.. code-block:: text

   vt swap: round 1, worst setup slack -19.8 ps, 12 cells to swap, 0 kept for hold
   vt swap: 12 cells swapped, worst setup slack 8.9 ps, worst hold slack 1.8 ps
   eco hold: round 1, worst hold slack 1.8 ps, 2 endpoints under 3.0 ps, 2 cells to slow, 0 endpoints without a cell to slow
   eco slew: 2 drivers sharpened, SLVT share 17.7%
   eco: after the swaps, slow: setup 8.9 ps, hold 21.0 ps on 0 endpoints
   eco: after the swaps, fast: setup 209.0 ps, hold 4.3 ps on 0 endpoints

Before the swaps, six pins on two nets in ``u_datapath`` were over the 320 ps slew limit at SS (worst 333.3 ps at ``u_datapath/_4450_/B``), and none at FF. Their drivers (``AO21x1``) took the SLVT flavour, and no pin was over the limit afterwards at SS or FF. The tie net of R13 is gone: placement gave each of the 101 tie loads a cell of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow's own extraction
     - R13 (R08's routes)
     - R17
   * - Setup WNS at SS after the ECO
     - +6.5 ps
     - +8.9 ps
   * - Hold WNS at FF after the ECO
     - +3.0 ps
     - +4.3 ps
   * - Pins over 320 ps at SS, FF after the ECO
     - 32, 31
     - 0, 0
   * - Threshold swaps (setup, hold, slew)
     - 97, 200, 13
     - 12, 2, 2
   * - SLVT share
     - 19.3%
     - 17.7%

Own checks on the final database
--------------------------------

Each check ran on ``6_final.odb`` with ``6_final.spef`` of R17, outside the whole run:

.. code-block:: text

   PASS cells: 140293 placed cells, 0.932 times the plan of 150500 (at most 1.10); routed 153379 with 8690 hold and 1777 repair buffers; SLVT 17.70% within 28%
   FAIL stage_balance: spread 237.1 ps over the 162.8 ps limit
   FAIL fanout: 592 datapath flops drive more than 24 loads through buffers and inverters, worst 2086
   FAIL clock_tree: 1 limits broken, first: 29 clock pins over 60 ps of slew at typical, worst 84.8 ps

.. list-table:: Stage balance at SS on R17's extraction, worst path of each stage
   :header-rows: 1
   :widths: 12 12 76

   * - Stage
     - Delay (ps)
     - Worst path
   * - d1
     - 709.5
     - ``u_reciprocal/coef[30]`` to the coefficient bank's write data
   * - d2
     - 567.6
     - coefficient bank read data to ``usable_d2``
   * - d3
     - 668.4
     - ``power_rows_d2`` to ``power_low_d3`` (lane 2)
   * - d4
     - 685.7
     - ``power_high_rows_d3`` to ``power_lanes_rows_d4``
   * - d5
     - 681.0
     - ``product_q_rows_d4`` to ``product_q_d5`` (lane 1)
   * - d6
     - 572.3
     - ``product_q_d5`` to the shifter's ``upper_below_d6``
   * - d7
     - 523.2
     - the shifter's ``borrow_d6`` to ``error_i_d7``
   * - d8
     - 593.0
     - ``error_i_d7`` to ``error_rows_d8``
   * - d9
     - 682.2
     - ``error_rows_d8`` to ``error_low_d9`` (lane 2)
   * - d10
     - 670.9
     - ``error_high_rows_d9`` to ``error_lanes_rows_d10``
   * - d11
     - 528.5
     - ``error_continue_low_d10`` to ``error_low_d11``
   * - d12
     - 672.7
     - accumulator bank read data to ``error_low_d12``
   * - d13
     - 760.3
     - ``error_high_d12`` to the accumulator bank's write data, behind two hold buffers

The spread is 237.1 ps against R08's 413.7 ps. The longest stage is the accumulator write, whose data pins need hold buffers against the bank's 50 ps hold time, and the shortest are d7 and d11, which R11's plan filled less at placement than the others. The placement of R11's attempt 3 had 156.6 ps.

The clock tree check finds port skew within its limits (core_clk 29.5 ps at SS, worst port register 20.7 ps from the mean, ring_clk 11.2 ps) and fails the clock-pin slew on the pins of the hoisted clock gates, as on the global routes (29 pins, worst 84.8 ps at TT). R18 (branch ``clock-slew``, merged after R17) splits such leaves and met the limit on its global routes; it has not been routed.

Whole sign-off runs
-------------------

The first whole run (``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 5edf948, 16:48 to 17:53 on a quiet machine, 3,742 s for its longest check) passed every check on its items. Its verdict is FAIL only because the pending list held a row for ``clocks``, which was written from the own clock-tree check before the run. The sign-off check counts register clock pins (26,121) and not the clock pins of the clock gates, so nothing failed under the row:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1682 s
   PASS  electrical   13 of 13 items passed, 1671 s
   FAIL  clocks       16 of 17 items passed, 2850 s
           fail pending/*: nothing fails under the pending row rajah_fha:clocks: remove the row
   PASS  rtl          7 of 7 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  lvs          7 of 7 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 2934 s
   PASS  routing      6 of 6 items passed, 3742 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=53649 ... power_mw=90.951 period_ns=0.8138 setup_slack_ns=0.008901 hold_slack_ns=0.00473 ...
   SIGNOFF FAIL rajah_fha (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R10 (R09's layout)
     - R17, first whole run
   * - Setup WNS at SS
     - +6.5 ps
     - +8.9 ps
   * - Hold WNS at FF, TT
     - -3.8 ps, met
     - +4.7 ps, +14.5 ps
   * - Pins over the slew limit (SS, TT, FF)
     - 89, 31, 32
     - 0, 0, 0
   * - Clock-pin slew at TT (register pins)
     - 68.9 ps, 17 pins over 60 ps
     - 56.7 ps, none over
   * - core_clk port skew at SS
     - 22.9 ps
     - 20.7 ps (limit 40.7 ps)
   * - Die
     - 53,664 um2
     - 53,649 um2 (goal at most 53,650)
   * - IR drop at copy 2, VDD and VSS
     - 1.49%, 1.33%
     - 1.47%, 1.32%
   * - Power at TT on the workload
     - 94.6 mW
     - 91.0 mW
   * - rtl
     - fell back to the optimised reading and failed
     - 7 of 7 items
   * - Run time
     - 7,447 s, loaded machine
     - 3,742 s

``--record`` wrote the run's 16 figures to ``runs/signoff.csv``. The row was removed (6673da2) and the run was started again whole, without ``--record``, so that its record check compares with the first run.

Four lanes
----------

The 4-lane build of the same commit (``make place LANES=4``, 4 threads, in a checkout of its own) synthesizes to 150,774 cells, fills the frozen core to 53.51% (53.50% in the floorplan check, which fails it against its 53% ceiling since 05a76d5) and places with a setup WNS of -1.6 ps. The stage-balance check on its placement gives a spread of 240.7 ps: d4 (790.4 ps, ``power_high_rows_d3`` to ``power_lanes_rows_d4``) and d10 (790.3 ps, the lane error sums into ``error_lanes_rows_d10``) are the longest, where the fourth lane's rows join the sum, and d7 (549.7 ps) the shortest. The build was not taken past placement.

The second whole run (``make signoff NUM_CORES=12`` at commit 6673da2, 17:53 to 18:57) passed every check:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2427 s
   PASS  rtl          7 of 7 items passed, 1575 s
   PASS  routing      6 of 6 items passed, 3523 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rajah_fha: 30 passed; not applicable: frozen, antenna, levels, faults

The rest of ``make signoff`` was run beside it as separate commands on the same database, so that it ended within the session: ``signoff run --only power,ir -D copy=N`` for copies 0, 1 and 3 (each in its own folder, paused while the whole run's rtl check ran), ``make handoff``, and the own checks. The make that had started the whole run was stopped after the run had begun, so that it would not start the copies again over the running ones.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Result
     - Figure
   * - IR drop, copies 0, 1, 3
     - pass
     - VDD 1.45%, 1.41%, 1.45%; VSS 1.36%, 1.26%, 1.25%
   * - Abstract read-back
     - pass
     - 792 pins for 792 terminals, M1 to M7 closed outside the pins
   * - Timing models, SS and FF
     - pass
     - 2,376 arcs each within 1% once uncertainty, derates and load are removed
   * - Floorplan check on the final database
     - pass
     - every item, the pass-through registers found through up to 6 buffers and inverters
   * - Scan flush
     - pass
     - 16 chains, 26,121 flops, pass_out carries chain data in shift and pass_in two cycles late after it, 474 s
   * - Four-state reset simulation
     - pass
     - no control output unknown after either reset (``scripts/xcheck.sh``)
   * - Latency
     - pass
     - 13 cycles from the last beat, 16 from the first
   * - Cells
     - pass
     - 140,293 placed, 0.93 of the plan
   * - Stage balance, fan-out, clones, clock tree
     - fail
     - 237.1 ps; 592 flops over 24 loads; no copies; 29 clock-gate pins over 60 ps at TT

``signoff run signoff/rajah_fha.toml --release -j 10`` on the same database at 6673da2 (18:45 to 19:37) applied the release bars and passed as well:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3108 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rajah_fha: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release run. The release bars do not count the project's own rows in ``signoff/pending`` (stage balance, fan-out, clones, clock tree and the abstract).

Hand-off report excerpts
------------------------

From ``rajah_fha_stage_balance.rpt`` and ``rajah_fha_clones.rpt`` of ``make handoff`` on R17:

.. code-block:: text

   d13 memory write                 148      760.3  u_datapath/error_high_d12[0]$_DFF_P_/QN -> u_datapath/u_accumulator/banks[0].u_bank.u_macro/wd_in[48]
   FAIL stage_balance: spread 237.1 ps over the 162.8 ps limit
   FAIL clones: the fanout check failed: FAIL fanout: 592 datapath flops drive more than 24 loads through buffers and inverters, worst 2086

What was not run
----------------

- The flow on ``main`` after R17 (R18's leaf split and the clone attempts, which stay switched off) was not run to GDS.
- The 4-lane build was not taken past placement.
