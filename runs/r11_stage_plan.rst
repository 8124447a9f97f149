R11: stage plan of the fixed-latency path
==========================================

R08 met setup but missed the stage balance by 250.9 ps: its stages spread over 413.7 ps on the routed database against the specification's 162.8 ps. This record gives R08's stage table, the cause, and three placements of new schedules. The third (RTL of 6204d14) places within the window at 156.6 ps and is the schedule in the plan's section "Fixed-latency path". On its global routes the spread is 190.7 ps again, and it has not been routed in detail.

R08's stages
------------

Each row is the worst path into the stage's registers or memory pins, from ``scripts/check_stage_balance.tcl``. The placed column is R08's placement (``3_place.odb``, wires estimated from placement), the routed column R08's final database with the flow's extraction. Both are at the slow corner with ideal clocks. Register names are shortened by the ``u_datapath/`` prefix and the flop suffix.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 10 10

   * - Stage
     - Start
     - End
     - Placed (ps)
     - Routed (ps)
   * - d1
     - ``u_reference.u_reciprocal/coef_index[2]``
     - ``u_reference.u_store.coef_address_d1[7]``
     - 784.3
     - 764.6
   * - d2
     - ``power_shift_d1[1]``
     - ``lanes[0].u_lane/power_rows_d2[150]``
     - 609.4
     - 607.8
   * - d3
     - coefficient bank 0 ``rd_out[19]``
     - ``lanes[0].u_lane/coefficient_q_d3[10]``
     - 787.0
     - 742.1
   * - d4
     - ``exponent_q_d3[2]``
     - ``lanes[0].u_lane/product_i_rows_d4[246]``
     - 517.0
     - 491.8
   * - d5
     - ``lanes[2].u_lane/power_d4[31]``
     - ``power_lanes_pair_d5[19]``
     - 523.6
     - 528.7
   * - d6
     - ``power_lanes_pair_d5[37]``
     - ``power_lanes_d6[33]``
     - 542.0
     - 537.3
   * - d7
     - ``power_lanes_d6[1]``
     - ``power_prb_d7[32]``
     - 508.7
     - 485.2
   * - d8
     - ``lanes[1].u_lane/fine_select_i_d7[1]``
     - ``lanes[1].u_lane/u_shift_i/shifted_d8[10]``
     - 446.3
     - 480.0
   * - d9
     - ``lanes[0].u_lane/modulation_d8[2]``
     - ``lanes[0].u_lane/error_i_d9[10]``
     - 699.7
     - 690.1
   * - d10
     - ``lanes[0].u_lane/error_i_d9[6]``
     - ``lanes[0].u_lane/error_rows_d10[23]``
     - 661.8
     - 679.5
   * - d11
     - ``lanes[2].u_lane/error_rows_d10[41]``
     - ``lanes[2].u_lane/error_pair_d11[11]``
     - 475.3
     - 417.5
   * - d12
     - ``lanes[2].u_lane/error_pair_d11[35]``
     - ``lanes[2].u_lane/error_d12[31]``
     - 489.4
     - 490.1
   * - d13
     - ``lanes[2].u_lane/error_select_low_d12[10]``
     - ``error_lanes_pair_d13[0]``
     - 550.7
     - 549.7
   * - d14
     - ``error_lanes_pair_d13[42]``
     - ``error_lanes_d14[32]``
     - 518.1
     - 523.4
   * - d15
     - ``rst_accumulator``
     - ``u_accumulator/write_keep_d15[0]``
     - 611.9
     - 612.4
   * - d16 (bank write)
     - ``error_prb_d15[5]``
     - accumulator bank 0 ``wd_in[32]``
     - 715.4
     - 772.6
   * - Accumulator read
     - accumulator bank 0 ``rd_out[63]``
     - ``u_accumulator/read_d15[63]``
     - 363.8
     - 358.9
   * - Coefficient read
     - coefficient bank 0 ``rd_out[19]``
     - ``lanes[0].u_lane/coefficient_q_d3[10]``
     - 787.0
     - 742.1
   * - Spread
     -
     -
     - 423.2
     - 413.7

Cause
-----

The accumulator read stage carries only the bank select behind the macro's 239.8 ps clock-to-output, so it stays near 360 ps, while four paths need most of the period. The coefficient read drives the recode and 259 um of wire to the lanes in the cycle of the read. The coefficient write address passes the scoreboard's field select and the write arbitration before the address register. The accumulator add sits whole in front of the bank's write pins, and the slicer finds its grid region and subtracts in one stage. The reset of the accumulator reached the write keep flags across 294 um. Placement and routing agree within 58 ps on every stage, so the spread is set by the schedule and not by the routes.

Attempts at placement
---------------------

Each attempt was synthesized, floorplanned and placed in its own worktree with ``make place NUM_CORES=4`` on the frozen outline, and ``scripts/check_stage_balance.tcl`` was run on its ``3_place.odb`` (placement parasitics, ideal clocks, slow corner). Stage names changed between attempts, so a row compares stages by number only. Attempts 2 and 3 end at d13.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - R08
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - d1
     - 784.3
     - 785.5
     - 702.1
     - 717.1
   * - d2
     - 609.4
     - 778.5
     - 552.8
     - 659.7
   * - d3
     - 787.0
     - 469.0
     - 534.6
     - 681.2
   * - d4
     - 517.0
     - 586.0
     - 647.9
     - 753.9
   * - d5
     - 523.6
     - 558.4
     - 657.7
     - 666.2
   * - d6
     - 542.0
     - 707.3
     - 579.8
     - 760.4
   * - d7
     - 508.7
     - 706.5
     - 822.5
     - 745.0
   * - d8
     - 446.3
     - 359.5
     - 661.4
     - 617.4
   * - d9
     - 699.7
     - 699.0
     - 636.4
     - 646.4
   * - d10
     - 661.8
     - 656.5
     - 720.7
     - 649.8
   * - d11
     - 475.3
     - 488.6
     - 590.3
     - 667.4
   * - d12
     - 489.4
     - 512.2
     - 626.6
     - 656.9
   * - d13
     - 550.7
     - 571.2
     - 766.8
     - 737.5
   * - d14
     - 518.1
     - 725.8
     - 
     - 
   * - d15
     - 611.9
     - 711.3
     - 
     - 
   * - d16
     - 715.4
     - 666.0
     - 
     - 
   * - Accumulator read
     - 363.8
     - 678.2
     - 626.6
     - 603.8
   * - Coefficient read
     - 787.0
     - 660.3
     - 552.8
     - 605.9
   * - Longest
     - 787.0
     - 785.5
     - 822.5
     - 760.4
   * - Shortest
     - 363.8
     - 359.5
     - 534.6
     - 603.8
   * - Spread
     - 423.2
     - 426.1
     - 287.9
     - 156.6

Attempt 1 (009ee74, 16 stages) followed the first plan: the coefficient bank driven from d0, the slot-tag check and recode behind the read, the slicer flags in the shift stage and the accumulator add split around the bank. The spread grew to 426.1 ps. The macro stages were fixed, but the lane stages were now light: the fine shift placed at 359.5 ps and the stages of product rows, error rows and adds at 470 to 510 ps, while the coefficient bank's pins (``beat[1] -> g_bank[1] ce_in``, 785.5 ps) and its bank select (``coef_bank_d1 -> usable_d2``, 778.5 ps, through two buffers of 107 and 192 ps) were long. The lesson was that synthesis and repair fill a stage only up to the period, so a schedule with 16 stages has about 500 ps of work a stage and cannot meet a window set by 700 ps stages around the macros and wires.

Attempt 2 (2c1d2be) packed the lane work into fewer stages, 13 after the PRB's last beat, which also brings the first beat of a PRB to the write 16 cycles after d0 at 3 lanes. The spread fell to 287.9 ps. The slicer stage then failed the period itself (822.5 ps, placement WNS -33.7 ps), because its register sat 260 ps of wire away behind four buffers:

.. code-block:: text

    512.0 v lanes[0].u_lane/_15268_/Y (OA21x2_ASAP7_75t_R)
    578.0 ^ lanes[0].u_lane/_15269_/Y (AOI21x1_ASAP7_75t_R)
    632.9 ^ wire802/Y (BUFx4f_ASAP7_75t_L)
    685.7 ^ wire801/Y (BUFx4f_ASAP7_75t_L)
    726.0 ^ wire800/Y (BUFx4f_ASAP7_75t_L)
    770.3 ^ wire799/Y (BUFx4f_ASAP7_75t_L)
    784.8 ^ lanes[0].u_lane/error_i_d7[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The accumulator write (766.8 ps) still carried a 16-bit add and the saturation, and the lane sums (d10, 720.7 ps) a 16-bit add, the scaling and the carry-save level over the lanes. The coefficient stages were light (d2 552.8 ps, d3 534.6 ps).

Attempt 3 (6204d14) moved the recode back in front of the d2 register and filled d3 with the power pair and the low half of the power add, moved the slicer's upper-byte sums into the shift stage, reduced the lane terms to three rows before the PRB sums (which also keeps the same levels at 4 lanes, review finding V-2), and split the accumulator adds at bit 18. The stage balance passes at placement:

.. code-block:: text

    d4        786      753.9  lanes[2].u_lane/power_high_rows_d3[16] -> power_lanes_rows_d4[74]
    d6        318      760.4  lanes[2].u_lane/product_i_d5[26] -> lanes[2].u_lane/u_shift_i/shifted_d6[6]
    fakeram_256x64 read -  603.8  u_accumulator/banks[0].u_bank.u_macro/rd_out[8] -> u_accumulator/power_low_d12[15]
    PASS stage_balance: spread 156.6 ps (603.8 to 760.4) within 162.8 ps, 20% of 813.8 ps

``scripts/check_latency.tcl`` on the synthesized netlist of 6204d14 reports ``PASS latency: fixed at 13 cycles from d0 to the accumulator write, limit 16``. It failed once on the first form of attempt 3, where the carries of the running low PRB sum had a register of their own and read as stages 11 and 12 (``the write data arrives after 13 and 14 stages``). The carries now share the running sum's register, which the check reads as one stage with its own feedback. The power hold registers carry no stage name, so the check lists ``power_high_d12`` and ``power_over_d12`` as not reached from d0, as it did for the hold before.

Clock tree and global routes of attempt 3
-----------------------------------------

To see how later stages move the figures, the clock tree (``flow/cts.tcl``) and the global routes with their repairs (``flow/global_route.tcl``) were built on attempt 3's placement with 4 threads, and the check was run on ``5_1_grt.odb``. The check estimates wires from the placement there too, so these figures carry the repairs and the inserted buffers but not the routed wires. Global routing ended without overflow, at a setup WNS of -73.0 ps (TNS -0.44 ns) and a hold WNS of -10.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Placed (ps)
     - Global routes (ps)
   * - d1
     - 717.1
     - 685.9
   * - d4
     - 753.9
     - 738.7
   * - d6
     - 760.4
     - 742.1
   * - d7
     - 745.0
     - 710.0
   * - d13 (bank write)
     - 737.5
     - 795.8
   * - Accumulator read
     - 603.8
     - 605.0
   * - Coefficient read
     - 605.9
     - 656.5
   * - Spread
     - 156.6
     - 190.7

The check fails at 190.7 ps. Every stage but the bank write kept its figure within 50 ps or fell, and the bank write grew by 58.3 ps because the hold repair put two buffers on its write data:

.. code-block:: text

    583.4 ^ u_accumulator/_3104_/Y (AOI21x1_ASAP7_75t_SL)
    661.0 ^ u_accumulator/hold24222/Y (BUFx2_ASAP7_75t_R)
    744.3 ^ u_accumulator/macro_hold_1_u_datapath_u_accumulator_banks__0___u_bank_u_macro_wd_in_44_27470/Y (BUFx2_ASAP7_75t_R)
    745.8 ^ u_accumulator/banks[0].u_bank.u_macro/wd_in[44] (fakeram_256x64)

The macro's hold at its write data thus takes about 160 ps out of the write stage after placement. The schedule should leave that room: splitting the accumulator adds higher (at bit 20 or 22) moves add from the write stage into the read stage, which is the shortest stage at 605 ps. That is a fourth attempt, which was not made.

Size and timing
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - R08
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Synthesized cells
     - 147,992
     - 146,745
     - 146,917
     - 146,833
   * - Placed instances
     - 155,908
     - 154,686
     - 154,870
     - 154,864
   * - Placed WNS (ps)
     - -7.4
     - -6.7
     - -33.7
     - -58.3

R08's figures are those of the placement in ``flowrun5`` that step 1 read (its synthesis reports 147,992 cells). Attempt 3's synthesized count is that of the committed RTL, whose only change against the placed netlist is the register that holds the running sum's carries. The placed WNS of attempt 3 lies in the decompressor (``u_front.u_decompressor/u_unpack/carry_s1[2] -> value_s2[229]``), outside the fixed-latency path. Its RTL did not change, so it comes from the placement.

Open
----

- The placed spread of 156.6 ps leaves 6.2 ps for later stages, and on the global routes of attempt 3 the spread is 190.7 ps, set by hold buffers on the accumulator write data. Detailed routing was not run, so the routed stage balance, which is the specification's figure, is not known, and the stage balance stays open.
- The 4-lane build was not synthesized or placed. Its stage balance is unchecked.
- The stage-balance check times ideal clocks, so clock skew between stages is not in these figures.
