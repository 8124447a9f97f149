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
