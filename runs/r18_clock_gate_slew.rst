R18: clock gate leaves split, to global routing
===============================================

R18 takes R17's placement (``3_place.odb``, made at the flow inputs of 655cafc) through the clock tree and the global routes at commit 53e1bd3, with 4 threads in a worktree of its own. Detailed routing and sign-off were not run.

Cause
-----

The project's clock tree check on R17's global routes (placement parasitics, as the check estimates them) failed on clock-pin slew at the typical corner:

.. code-block:: text

   clock_tree: worst clock-pin slew at typical 77.8 ps at u_datapath/u_reference.u_reciprocal/u_gate_n6.u_cell/CLK, over 26329 pins
   FAIL clock_tree: 1 limits broken, first: 26 clock pins over 60 ps of slew at typical, worst 77.8 ps

Every pin over the limit is the CLK pin of a clock gate. The gate balance of the clock tree stage moves a gate whose registers are late one level up its tree in each round, and over eight rounds many gates ended on the same upper nets. On R17's tree ``delaybuf_38_core_clk`` drove 24 gates spread over 54 by 20 um, ``delaybuf_54_core_clk`` drove 13 gates and 3 buffers over 35 by 112 um, and ``clkbuf_2_1_0_core_clk`` had 24 loads. All three are BUFx12f, the largest buffer of the tree's list, so the leaf step that follows the balance could not enlarge them:

.. code-block:: text

   balance: round 8, 202 gates, worst gate 71.8 ps early and 66.3 ps late, 19 delayed, 10 hoisted, 22 held for enable setup
   clock slew: worst leaf sink slew 97.0 ps at slow, 0 leaf buffers enlarged

On the global routes the same step read 106.9 ps at the slow corner and again enlarged nothing.

Fix
---

A leaf that is over the limit with the largest buffer now has its loads shared out among copies of that buffer on the same input net. The loads are cut along the longer side of their box into one group for each multiple of the limit (70 ps at the slow corner), and each buffer is placed at the centroid of its group. A copy is clocked at about the time of the buffer that it copies, so the hoisted gates keep the arrival that the balance gave them. The balance itself is unchanged and gave the same eight rounds as on R17. The clock tree stage printed:

.. code-block:: text

   clock slew: worst leaf sink slew 96.0 ps at slow, 0 leaf buffers enlarged, 3 split with 3 copies

The three leaves were split in two: ``clkbuf_2_1_0_core_clk`` into 12 and 12 loads, ``delaybuf_38_core_clk`` into 12 and 12 gates, and ``delaybuf_54_core_clk`` into 8 and 8 loads. ``delaybuf_38_core_clk`` hangs below ``clkbuf_2_1_0_core_clk``, so its copy joined that net's second group. On the global routes the step found nothing more to do:

.. code-block:: text

   clock slew: worst leaf sink slew 68.6 ps at slow, 0 leaf buffers enlarged, 0 split with 0 copies

The check now passes:

.. code-block:: text

   clock_tree: worst clock-pin slew at typical 54.7 ps at u_control/u_core_settings.stream_settings[214]$_DFF_P_/CLK, over 26329 pins
   PASS clock_tree: port registers within their limit of the mean at every corner, clock-pin slew at most 60.0 ps at typical

Results
-------

The clock figures come from the clock tree check on each run's ``5_1_grt.odb``. Skew and offsets are at the slow corner unless stated.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Global routes (5_1_grt.odb)
     - R17
     - R18
   * - Worst clock-pin slew, typical corner
     - 77.8 ps
     - 54.7 ps
   * - Clock pins over 60 ps, typical corner
     - 26
     - 0
   * - core_clk skew, slow and typical
     - 119.5 ps, 88.4 ps
     - 113.0 ps, 85.5 ps
   * - core_clk port skew, slow
     - 25.6 ps
     - 25.6 ps
   * - core_clk worst port offset, slow, fast and typical
     - -16.2 ps, +10.6 ps, -12.1 ps
     - -14.1 ps, +11.9 ps, +11.6 ps
   * - ring_clk port skew, worst port offset
     - 15.7 ps, +8.5 ps
     - 15.7 ps, +8.5 ps
   * - Worst macro clock offset, slow
     - +25.4 ps
     - +27.5 ps
   * - Setup WNS, TNS
     - -37.3 ps, -0.338 ns
     - -67.4 ps, -0.368 ns
   * - Hold WNS
     - +1.8 ps
     - +6.8 ps
   * - Overflow, wire length
     - 0, 1,178,214 um
     - 0, 1,178,107 um
   * - Hold buffers: SI pins and stock repair in the tree stage, endpoints on the global routes
     - 2,651, 4,271, 529
     - 2,624, 4,217, 639
   * - Standard-cell area, instances
     - 22,699 um2, 158,448
     - 22,695 um2, 158,380

The worst setup path is the same on both runs, from ``u_datapath/error_high_d12[1]`` into the write data of accumulator bank 0. Its launch and capture clocks are the same to 0.1 ps (443.0 and 409.9 ps), and the loss lies in the two hold buffers in front of the memory pin, which the hold steps placed differently after the tree changed:

.. code-block:: text

   R17  2   15.9  126.1   88.1 1134.0 ^ u_datapath/u_accumulator/hold6422/Y (BUFx2_ASAP7_75t_R)
   R17  1    6.3   55.3   82.4 1216.4 ^ .../endpoint_hold_1_..._wd_in_48_11621/Y (BUFx2_ASAP7_75t_R)
   R18  2   21.2  171.2   96.0 1142.6 ^ u_datapath/u_accumulator/hold6316/Y (BUFx2_ASAP7_75t_R)
   R18  1    6.4   57.1  103.8 1246.4 ^ .../endpoint_hold_1_..._wd_in_46_11423/Y (BUFx2_ASAP7_75t_R)

These memory write-data pins need hold buffers and also have little setup slack, and they fail setup on both runs. The split does not cause that.

From an empty build folder
--------------------------

The same flow was run again from an empty build folder at commit 4ce45d8 (8 threads), as the first step of the next closure round. Synthesis to global routing repeated the trial above: placement WNS -2.9 ps, the tree stage's stock repair inserted 4,217 hold buffers, and the global routes missed setup by -67.4 ps (TNS -0.368 ns) on the same bank write-data path. Detailed routing was stopped after 45 minutes, once R18b (below) had shown the cause at the memory pins, so no routed figure exists for this flow. The fix is in `R18b <r18b_memory_clock_hold.rst>`_.

Not run
-------

Detailed routing, extraction and sign-off were not run on R18, so every figure here is a global-route figure. The clock tree check estimated the wires from placement, because no SPEF was given. The setup miss at the accumulator write data is still open.
