R20: register copies in the RTL, memory clocks and hold on the short paths, RTL to GDS
======================================================================================

R20 is the flow of ff906af from an empty build folder with 8 threads, in a checkout of its own. Its RTL is R19's with the byte packer's index fixed (267853b), the slot-space, select, target and frame copies of the front, issue and record units (f764aa6, 86129c3), and the scoreboard selects, square digits and divider copies of the reference unit (08beac1 to 413adb2). Its flow is R18b's with the estimate after the clock leaf split (ff906af).

Function checks
---------------

Before the flow, the sign-off command's function checks ran on the merged RTL (b45aa04, the same RTL) with 5 jobs: lock, design, bench (15 of 15), coverage and mutants passed. The mutant check caught 28 of 30 (19 of 20 in control logic) with the same three survivors as on R17, which are listed in the verification notes. ``make unit``, ``make bench-lanes4`` and ``scripts/xcheck.sh`` passed on the same tree.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R17
     - R20
   * - Synthesized cells
     - 137,955
     - 137,511
   * - Placement setup WNS, TNS
     - -2.9 ps, -0.005 ns
     - -2.9 ps, -0.011 ns
   * - Placed instances, standard-cell area
     - 140,293, 21,296 um2
     - 145,120, 22,268 um2
   * - Datapath flops over 24 loads through buffers and inverters, worst
     - 592, 2,086
     - 5, 29
   * - Stage spread at placement
     - 181.1 ps
     - 198.6 ps

The fan-out check on the placed database lists the five flops that are left:

.. code-block:: text

   29 u_issue.u_decompressor/d0_tag[76]$_DFF_P_
   29 u_issue.u_decompressor/d0_tag[78]$_DFF_P_
   27 u_datapath/u_reference.u_sums/sign_copy_e3[0]$_DFF_P_
   27 u_datapath/u_reference.u_sums/sign_copy_e3[1]$_DFF_P_
   25 u_front.u_packer/fill_copy[2]$_SDFFE_PP0P_

The longest stage at placement was d1, from ``d0_tag[79]`` to the address of coefficient bank 0 (756.7 ps), and the shortest d8 (558.2 ps).

Clock tree and global routes
----------------------------

The clock-tree stage took 1,120 s and the global routes 998 s. The memories were clocked one tree level above their nearest leaf, and the memory-input step put 207 delay buffers on short paths in three rounds, 92 of them ahead of the endpoint. The stock repair then added 2,870 hold buffers (R17: 4,271), and the SI step 2,706. The tree stage split four slow leaves with five copies, and the global-route stage enlarged one leaf and split none:

.. code-block:: text

   clock slew: worst leaf sink slew 144.3 ps at slow, 0 leaf buffers enlarged, 4 split with 5 copies
   endpoint hold: 207 delay buffers on short paths
   [INFO RSZ-0032] Inserted 2870 hold buffers.
   clock slew: worst leaf sink slew 71.5 ps at slow, 1 leaf buffers enlarged, 0 split with 0 copies
   endpoint hold: round 1, worst hold slack -8.9 ps, 528 delayed (32 ahead of the endpoint), 0 kept for setup
   endpoint hold: round 2, worst hold slack 6.9 ps, 20 delayed (0 ahead of the endpoint), 0 kept for setup
   endpoint hold: round 3, worst hold slack 15.0 ps, 0 delayed (0 ahead of the endpoint), 0 kept for setup

The global routes end without overflow (1,175,715 um), at a setup WNS of -13.9 ps (TNS -0.091 ns) and a hold WNS of +14.6 ps. On them, with the wires estimated from placement, the own clock-tree check passes (worst clock-pin slew 50.8 ps at TT, at a clock gate of the counters, core_clk port skew 27.3 ps at SS), and so does the stage-balance check (158.6 ps, from d8 at 560.0 ps to the accumulator write at 718.6 ps).

Detailed routing and the routed ECO
-----------------------------------

Detailed routing took 2,651 s with 8 threads and at most 25.4 GB, and ended after seven iterations without a violation (44,056, 6,196, 4,187, 72, 5, 5, then 0), with 927,249 um of wire and 1,597,641 vias. On the extracted routes setup missed by 17.9 ps (TNS -0.058 ns), and the ECO's setup step gave 38 cells the faster flavour, which took the slow corner to +2.2 ps. No hold or slew swap was needed:

.. code-block:: text

   vt swap: 38 cells swapped, worst setup slack 2.2 ps, worst hold slack 4.9 ps
   eco: after the swaps, slow: setup 2.2 ps, hold 15.3 ps on 0 endpoints
   eco: after the swaps, fast: setup 203.6 ps, hold 4.9 ps on 0 endpoints
   eco slew: 0 drivers sharpened, SLVT share 16.7%

Own checks on the final database
--------------------------------

``make own-checks`` ran on ``6_final.odb`` and ``6_final.spef`` of R20, beside the whole run. All passed except the fan-out check and the clone check, which fails with it:

.. code-block:: text

   PASS cells: 140051 placed cells, 0.931 times the plan of 150500 (at most 1.10); routed 153744 with 8674 hold and 2174 repair buffers; SLVT 16.66% within 28%
   FAIL fanout: 5 datapath flops drive more than 24 loads through buffers and inverters, worst 29
   PASS stage_balance: spread 160.3 ps (564.6 to 725.0) within 162.8 ps, 20% of 813.8 ps
   clock_tree: worst clock-pin slew at typical 50.6 ps at u_issue.u_sequencer/g_slot[0].payload[355]$_DFF_P_/CLK, over 28876 pins
   PASS clock_tree: port registers within their limit of the mean at every corner, clock-pin slew at most 60.0 ps at typical
   PASS latency: fixed at 13 cycles from a PRB's last beat and 16 from its first beat, from the decompressor output register (d0) to the accumulator write, limit 16

The five flops over 24 are those of the placement. The floorplan check passed every item, the scan balance among them: 28,666 scan flops (the copies add 2,545 to R17's 26,121) in chains of 994 (ring_clk) to 1,845 flops against a limit of 1,881.

The stage table on the routed database:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Delay (ps)
     - Worst path
   * - d1
     - 677.5
     - ``d0_tag[79]`` to the address of coefficient bank 0
   * - d2
     - 566.1
     - coefficient bank 0 read data to ``usable_d2``
   * - d3
     - 625.6
     - ``power_rows_d2`` to ``power_low_d3`` (lane 1)
   * - d4
     - 642.0
     - ``sample_product_i_d3`` to ``product_i_rows_d4`` (lane 1)
   * - d5
     - 662.8
     - ``product_q_rows_d4`` to ``product_q_d5`` (lane 2)
   * - d6
     - 601.7
     - ``power_lanes_d5`` to ``power_prb_d6``
   * - d7
     - 634.6
     - ``borrow_d6`` of the I shifter to ``error_i_d7`` (lane 0)
   * - d8
     - 564.6
     - ``error_q_d7`` to ``error_rows_d8`` (lane 1)
   * - d9
     - 639.9
     - ``error_rows_d8`` to ``error_low_d9`` (lane 1)
   * - d10
     - 664.5
     - ``error_high_rows_d9`` to ``error_lanes_rows_d10``
   * - d11
     - 614.5
     - ``error_lanes_rows_d10`` to ``error_low_d11``
   * - d12
     - 725.0
     - accumulator bank 1 read data to ``error_low_carry_d12``
   * - d13
     - 705.4
     - ``error_high_d12`` to the write data of accumulator bank 0

Against R17's routed table the accumulator write fell from 760.3 to 705.4 ps, where R17's worst path carried two hold buffers (140 ps) in front of the bank pin, and R20 clocks the banks earlier and puts their hold buffers on the short paths (R18b). The path of R20 was not read buffer by buffer. The shortest stage rose from 523.2 to 564.6 ps with the Booth error square in d8. The spread of 160.3 ps meets the 162.8 ps with 2.5 ps to spare.

Whole sign-off run
------------------

``make signoff NUM_CORES=5 SIGNOFF_ARGS=--record IR_COPIES=`` ran in R20's checkout (00:23 to 01:20, beside R21's detailed routing), so IR drop was judged only at copy 2. It failed on one check:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 3422 s
           fail outputs: 1 of 372 outputs differ from the RTL: ingest_tready
           fail registers: 9214 of 28640 registers' next states differ from the RTL: ...
           fail macros: 232 of 477 macro inputs differ from the RTL: ...
           note: 619 registers of the RTL have no partner: u_datapath.u_reference.u_sums.rows_i_e1[137], ...
           note: 617 registers of the final netlist have no partner: u_control.u_commit_crossing.core_state[0], ...
   SIGNOFF FAIL rajah_fha (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

Every other check passed: the bench, coverage (99.0% of lines, 98.0% of branches), mutants (28 of 30, 19 of 20), the gate-level bench (22 of 22), equiv, structure, crossings, slack at every corner in both modes (setup +8.2 ps at SS, hold +8.3 ps at FF), clocks (clock-pin slew 51.3 ps), electrical, routing, DRC, LVS, IR drop (1.47% at copy 2) and power (95.8 mW). The ports, clocks and resets of the RTL comparison passed, with every register's clock and reset proved equal.

The gate-level bench passes on the same final netlist, and equiv proves it equal to the synthesized netlist, so the comparison against the RTL fails on registers it cannot pair, not on a difference that the bench sees. The points it could not prove (``points.txt``) fall into two groups:

- Register copies written as slices of one packed array, each slice in a generate loop of its own. The netlist names their bits one by one (``fill_copy[0]`` to ``fill_copy[8]`` in the packer), and the check lists the RTL's ``fill_copy`` as one unmatched register and the netlist's bits as having no partner. The same holds for ``target_copy``, ``held_copy``, ``queue_copy``, ``forward``, ``low_read_copy_q2`` and others. Every register that they feed (``head_word`` of the assembly, for one) then differs.
- Arrays read through the new one-hot selects. The flow's synthesis names the previous-PRB registers of the symbol sums ``previous[0..1][0..167]``, and the check's reading names them ``previous[0..7][0..41]``, so 252 bits on each side have no partner. Before the copies, ``previous`` was read with one index and both sides named it alike.

The commit crossing's state register (``core_state``), which the copies did not touch, is also without a partner, so the check's pairing may fail more widely once enough registers are unpaired. R17, without copies, passed the same check. This is open (``rajah_fha:rtl`` in ``signoff/pending``). The next step is to make the flow's flop names follow the RTL (as the check's notes advise) and to find out from a small case how the check pairs a kept copy with its register, before the next whole run.
