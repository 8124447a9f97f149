R19: register copies in the RTL, to the global routes
=====================================================

R19 is the flow of c82bcbd from an empty build folder with 8 threads. Its RTL adds the register copies that R17's fan-out list called for (front, issue, record output, lanes, datapath, accumulator and the reference unit) and the Booth error square of the stage plan, and its flow is that of R18b. It stopped in the global-route stage, and its RTL failed the sign-off command's mutant check, so it decided two fixes and no figure of it is a result of the block.

What ran
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 137,260 cells (R17: 137,955), 287 s
   * - Placement
     - setup WNS -5.4 ps, TNS -20.5 ps, 144,856 instances, 22,196 um2
   * - Clock tree
     - 2,638 SI delay buffers, 211 memory-input buffers on short paths (105 ahead of the endpoint), 5,510 stock hold buffers; setup WNS -6.6 ps, hold -4.9 ps; 157,142 instances, 1,185 s
   * - Global routes
     - no overflow, 1,176,265 um; stopped at the hold step (below)

The global-route stage split one slow clock leaf and then stopped at the first endpoint hold buffer:

.. code-block:: text

   clock slew: worst leaf sink slew 84.8 ps at slow, 0 leaf buffers enlarged, 1 split with 1 copies
   endpoint hold: round 1, worst hold slack -15.6 ps, 652 delayed (9 ahead of the endpoint), 0 kept for setup
   [ERROR EST-0104] inconsistent parasitics state

The hold step had estimated the global routes just before. A replay of the stage on R19's clock tree, with the insertion caught, showed that the same buffer goes in once the parasitics are estimated from placement and then from the global routes again, and that the later rounds then run without the error (the replay was stopped after round 3):

.. code-block:: text

   probe: insert 1 failed: EST-0104; estimating placement then global routing
   probe: retry passed
   endpoint hold: round 2, worst hold slack -3.6 ps, 36 delayed (0 ahead of the endpoint), 0 kept for setup
   endpoint hold: round 3, worst hold slack 7.8 ps, 6 delayed (0 ahead of the endpoint), 0 kept for setup

On R18's global routes the split step had found nothing to split, so the estimator's marks on the split clock nets had not met an insertion before. The stage now estimates from placement once after the split window (ff906af).

The RTL as Yosys reads it
-------------------------

The function checks of the sign-off command on c82bcbd passed lock, design, bench and coverage, and failed the mutant check before any mutant was switched on:

.. code-block:: text

   error run: with no mutant on, run test=workload of rajah_fha_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: bench: expecting 1 slot records and 16 symbol records

The symbol records had wrong slope sums. The design was then built from Yosys's reading one branch and one unit at a time, with the other units as RTL, and simulated by the top bench. Only the front-unit branch failed, and in it only the byte packer. Against its RTL under random inputs, Yosys's reading of the packer dropped held bytes after a second-piece load in 1,418 of 20,000 cycles. The second piece's byte index was wrapped with a size cast of the loop sum (``beat[3'(i + l)]``), which Yosys read differently from the simulator. With a modulo in its place both agree, the whole design as Yosys reads it passes the workload run, and the mutant check passes (267853b). Because synthesis reads the RTL the same way, R19's netlist carries the same fault, and none of its timing figures stand for the block.

Not run
-------

Detailed routing, extraction, the own checks and sign-off were not run on R19. The stage-balance and fan-out figures of the copies are taken on R20, which has the corrected RTL and the remaining copies.
