R21: copies of the d0 tag and the packer fill, RTL to GDS
=========================================================

R21 is the flow of 3228af6 from an empty build folder with 8 threads (placement with 4), in a checkout of its own. It is R20 with three more RTL changes, each measured first on the fan-out list of a synthesized floorplan: two kept register copies of the d0 tag's decoded fields for the reference side (``d0_tag_copy``, 43cb92e), one fill copy for each pair of bytes in the byte packer (ac11b62), and the d0 tag's stream field left to the copies (3228af6). The flow is the same as R20's.

Before the flow, the sign-off command's function checks passed on the same RTL with 3 jobs: lock, design, bench (15 of 15), coverage and mutants (28 of 30 and 19 of 20, the same three survivors). ``make unit``, ``make bench``, ``make bench-lanes4``, ``scripts/xcheck.sh`` and the top bench's workload run on the design as Yosys reads it passed as well.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R20
     - R21
   * - Synthesized cells
     - 137,511
     - 137,668
   * - Placement setup WNS, TNS
     - -2.9 ps, -0.011 ns
     - -5.0 ps, -0.005 ns
   * - Placed instances, standard-cell area
     - 145,120, 22,268 um2
     - 145,292, 22,296 um2
   * - Datapath flops over 24 loads through buffers and inverters, worst
     - 5, 29
     - 2, 27
   * - Stage spread at placement (longest, shortest)
     - 198.6 ps (d1 756.7, d8 558.2)
     - 146.6 ps (d10 712.6, d8 566.1)

The bank address of the coefficient store now comes from ``d0_tag_copy[0]``, which drives nothing else, and d1 fell from 756.7 to 635.6 ps. The two flops left over 24 are the sign copies of the symbol sums' shifter (``sign_copy_e3[0]`` and ``[1]``, 27 loads each). Synthesis duplicates the saturation logic behind bit 43 of the shifted value, and the copy that drives that bit collects the duplicates. Six rewrites, each measured on a synthesized floorplan, moved the loads to other copies. A range check on the unshifted value would clear them, but it equals the present logic only in the states that the design reaches (a left shift of at most 8), so it was not taken.

Clock tree, global and detailed routes
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R20
     - R21
   * - Tree stage: SI, memory-input and stock hold buffers
     - 2,706, 207, 2,870
     - 2,861, 184, 5,836
   * - Tree stage setup WNS, hold WNS
     - -11.0 ps, -4.1 ps
     - -22.7 ps, -3.3 ps
   * - Global routes: setup WNS, TNS, hold WNS
     - -13.9 ps, -0.091 ns, +14.6 ps
     - -12.4 ps, -0.038 ns, +12.5 ps
   * - Global routes: endpoint hold buffers, overflow, wire
     - 548, 0, 1,175,715 um
     - 544, 0, 1,184,120 um
   * - Own checks on the global routes: stage spread, clock-pin slew at TT
     - 158.6 ps, 50.8 ps
     - 147.7 ps, 45.4 ps
   * - Detailed routing: time, peak memory, iterations to zero violations
     - 2,651 s, 25.4 GB, 7
     - 2,839 s, 25.4 GB, 8
   * - Wire, vias
     - 927,249 um, 1,597,641
     - 936,891 um, 1,602,032
   * - Routed ECO: setup swaps, slew swaps
     - 38, 0
     - 10, 1
   * - Flow's extraction after the ECO: setup at SS, hold at FF
     - +2.2 ps, +4.9 ps
     - +7.1 ps, +3.0 ps

The stock hold repair of the tree stage added twice R20's buffers on almost the same netlist. Both runs end the global routes with the hold margin met, so the count follows the tree that the clustering built, and it was not followed further.

Own checks on the final database
--------------------------------

``make own-checks`` ran on R21's ``6_final.odb`` and ``6_final.spef`` beside the whole run. Every check passed but the fan-out check and the clone check that fails with it:

.. code-block:: text

   PASS cells: 140223 placed cells, 0.932 times the plan of 150500 (at most 1.10); routed 153992 with 8697 hold and 2133 repair buffers; SLVT 16.66% within 28%
   FAIL fanout: 2 datapath flops drive more than 24 loads through buffers and inverters, worst 27
   PASS stage_balance: spread 147.1 ps (564.8 to 711.8) within 162.8 ps, 20% of 813.8 ps
   clock_tree: worst clock-pin slew at typical 43.5 ps at u_front.u_assembly/prb_frame[6]$_DFF_P_/CLK, over 28911 pins
   PASS clock_tree: port registers within their limit of the mean at every corner, clock-pin slew at most 60.0 ps at typical
   PASS latency: fixed at 13 cycles from a PRB's last beat and 16 from its first beat, from the decompressor output register (d0) to the accumulator write, limit 16
   PASS_OUT shift: 288 bits checked against the chain data at their flops, 0 of 211515 samples wrong

The floorplan check passed every item: 28,701 scan flops on 16 chains of 994 (ring_clk) to 1,848 flops (limit 1,883), SLVT 16.7%, 51.30% of the frozen core at floorplan and 56.00% routed before fill. The core_clk port skew is 30.9 ps at SS (limit 40.7 ps) and the ring_clk port skew 8.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Stage
     - R17 (ps)
     - R21 (ps)
     - R21's worst path
   * - d1
     -
     - 629.8
     - ``d0_tag_copy`` to the address of coefficient bank 0
   * - d2
     -
     - 607.6
     - coefficient bank 0 read data to ``usable_d2``
   * - d3
     -
     - 624.6
     - ``power_rows_d2`` to ``power_carry_d3`` (lane 1)
   * - d4
     -
     - 653.9
     - ``power_high_rows_d3`` to ``power_lanes_rows_d4``
   * - d5
     -
     - 647.9
     - ``product_i_rows_d4`` to ``product_sign_i_d5`` (lane 0)
   * - d6
     -
     - 600.7
     - ``product_q_d5`` to ``shifted_d6`` of the Q shifter (lane 1)
   * - d7
     - 523.2
     - 601.9
     - ``borrow_d6`` of the I shifter to ``error_i_d7`` (lane 0)
   * - d8
     -
     - 564.8
     - ``error_q_d7`` to ``error_rows_d8`` (lane 0)
   * - d9
     -
     - 635.0
     - ``error_rows_d8`` to ``error_carry_d9`` (lane 0)
   * - d10
     -
     - 711.8
     - ``error_high_rows_d9`` to ``error_lanes_rows_d10`` (lane 2)
   * - d11
     - 528.5
     - 621.1
     - ``error_lanes_rows_d10`` to ``error_low_d11``
   * - d12
     -
     - 676.2
     - accumulator bank 1 read data to ``error_low_d12``
   * - d13
     - 760.3
     - 679.7
     - ``error_high_d12`` to the write data of accumulator bank 0
   * - Spread
     - 237.1
     - 147.1
     -

R17's column gives only the three stages that its record names. R20's routed database met the window with 2.5 ps to spare and R21's with 15.7 ps.

Whole sign-off run
------------------

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record IR_COPIES=`` ran in R21's checkout, the whole run from 01:28 to 02:23, which wrote ``runs/signoff.csv``. IR drop at copies 0, 1 and 3 ran beside it as ``signoff run --only power,ir -D copy=N -j 2``, each in a folder of its own. The run failed on the RTL comparison alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1639 s
           fail registers: 193 of 29593 registers' next states differ from the RTL: u_datapath.u_reference.u_sums.previous[1][0], ... and 188 more
           note: 195 registers of the final netlist have no partner: u_datapath.lanes[0].u_lane.u_shift_i.shifted_d6[10], ... and 190 more
   SIGNOFF FAIL rajah_fha (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R20
     - R21
   * - Slack at every corner and mode
     - 36 of 36; setup +8.2 ps at SS, hold +8.3 ps at FF
     - 36 of 36; setup +7.1 ps at SS, hold +6.6 ps at FF
   * - Electrical
     - 13 of 13
     - 13 of 13, worst slew 296.6 ps at SS
   * - Clocks (register clock-pin slew at TT, core_clk port skew at SS)
     - 16 of 16 (51.3 ps, 14.3 ps)
     - 16 of 16 (43.9 ps, 15.9 ps)
   * - Routing, DRC, LVS
     - 6 of 6, 3 of 3, 7 of 7
     - 6 of 6, 3 of 3, 7 of 7; 936,891 um, 1,602,032 vias
   * - Gate-level bench, equiv
     - 22 of 22, 6 of 6
     - 22 of 22, 6 of 6
   * - Coverage, mutants
     - 99.0% and 98.0%, 28 of 30 and 19 of 20
     - 99.0% and 98.0%, 28 of 30 and 19 of 20
   * - RTL comparison
     - 3 of 6: ``ingest_tready``, 232 macro inputs and 9,214 registers differ
     - 5 of 6: all outputs and macro inputs proved equal, 193 registers differ
   * - IR drop, VDD and VSS (copy 0, 1, 2, 3)
     - copy 2 only: 1.47%
     - 1.45% and 1.38%, 1.41% and 1.27%, 1.48% and 1.33%, 1.46% and 1.26%
   * - Power at TT, workload
     - 95.8 mW
     - 96.3 mW

The registers that the comparison does not prove fall into three groups in its list of points (``rtl/points.txt``):

- The previous-PRB registers of the symbol sums. The flow's netlist names them ``previous[0..1][0..167]`` and the check's reading ``previous[0..7][0..41]``, so ``previous[0]`` of the netlist has no partner and ``previous[1][0..41]`` is paired with the wrong stream and differs (42 registers). The one-hot select copies read every stream in every cycle, which the flow's synthesis turns into two wide words. Before the copies the array was read with one index and both sides named it alike.
- Registers without a partner in the netlist: the d0 tag and the sequencer's issue tag (22 bits each), the sequencer's symbol and slot keys, and 7 bits of each lane shifter's ``shifted_d6``. The d0 tag has kept copies since 43cb92e, so the two readings may have merged its bits with other registers differently. This was not followed into the netlists.
- Registers left undecided (44, most of them the record output's symbol FIFO) or unmatched in the RTL (151, the Booth digit copies ``digit_i_e0`` and ``digit_q_e0`` of the symbol sums and their exponent), which depend on the groups above.

Every output and macro input was proved equal, the gate-level bench passes on this netlist from random starts, and equiv proves it equal to the synthesized netlist. The comparison therefore fails on the pairing of registers between two readings of the same RTL. The step before the next whole run is to keep the RTL's flop names through the flow's synthesis, as the check's notes advise, and to name the previous-PRB registers as a packed array, so that both readings agree.

Not run
-------

``make handoff`` ran after the whole run and built R21's views. The abstract read-back and both timing-model comparisons passed:

.. code-block:: text

   PASS abstract: .../handoff/rajah_fha.lef has the outline and every pin of .../6_final.odb, and M1 to M7 are closed outside the pins
   PASS timing_model: 2376 arcs of .../handoff/rajah_fha_SS.lib match sign-off timing at slow within 1% once the listed reasons are removed
   PASS timing_model: 2376 arcs of .../handoff/rajah_fha_FF.lib match sign-off timing at fast within 1% once the listed reasons are removed

``signoff run --release`` was not run, since the whole run failed. The range check that would clear the last two flops over 24 was not written.
