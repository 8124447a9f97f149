R10: whole sign-off run on R09
==============================

R10 is ``signoff run signoff/rajah_fha.toml -j 8 --record``, run whole on the layout of R09 (R08's routes finished by the corrected finish stage) from commit 03ea808, whose RTL and flow files equal those of R09. It started at the beginning of the session and ran beside seven other jobs (RTL, bench, placement and ECO work), with the machine's load at 20 to 28 on 15 cores for most of its first hour. It took 7,447 s and is the first whole run in which every check reported. Its figures are in ``signoff.csv`` (written by the sign-off command, not edited).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 7447 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 53664 (at most 53650)
   OPEN  clocks       14 of 16 items passed, 5851 s
           fail slew/func/TT: 68.864 ps (at most 60), u_record_out/record_tdata[16]$_SDFFE_PP0P_/CLK; 17 of 27238 pins over
   FAIL  rtl          3 of 6 items passed, 4648 s
           fail registers: 8480 of 27964 registers' next states differ from the RTL
   SIGNOFF FAIL rajah_fha (not signed off): 22 passed; failed: rtl, drc, lvs, goals; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figure or cause
   * - drc, lvs
     - pass
     - Both pass on their items (0 judged DRC markers, 0 wires missing from the GDS). They fail only because their rows for R08 still stood in the pending list, which the sign-off command reports as "remove the row".
   * - routing
     - pass
     - 0 opens, shorts and rule violations; 1,105,338 um of wire, 1,874,856 vias
   * - clocks
     - open
     - Port skew passes at every corner (core_clk 22.9 ps at SS against 40.7 ps, ring_clk 42.1 ps against 500 ps). Clock-pin slew is 68.9 ps at TT on 17 of 27,238 pins against 60 ps.
   * - slack
     - open
     - Setup met (+6.5 ps at SS). Hold -3.8 ps at FF on 29 endpoints, as on R08.
   * - electrical
     - open
     - Slew over 320 ps on 89 pins at SS, as on R08
   * - ir
     - pass
     - Copy 2: 1.49% on VDD and 1.33% on VSS
   * - goals
     - fail
     - Die 196.398 x 273.240 um (53,664 um2) against the outline goal of 53,650 um2. The floorplan of R08 derived the core width from the cell area and rounded it up to the site grid, 0.054 um wider than the outline fixed at freeze.
   * - rtl
     - fail
     - The comparison with the RTL as written ran from 10:08 to about 10:57 and the check then compared against Yosys's optimised reading of the RTL, whose recoded state machines and merged registers have no partners in the netlist. A run of the check alone on the same files (``--only rtl``, with the machine's load at about 12) passed 7 of 7 items in 981 s with the written reading, as on R08. The cause of the fallback was not established from the check's logs.
   * - every other check
     - pass or N/A
     - size, structure, bench 15 of 15, design, coverage, equiv, placement, grid, mutants, gatesim 22 of 22, power (94.6 mW), crossings, parasitics, corners, sdc, constrained, exceptions, macros; levels, faults and record not applicable

Where the time went: the routing check's first strip was written at 10:13 but started at 11:44, and its nine strips then took about 2 minutes each. gatesim took 2,921 s against 1,062 s on R08, and the rtl check 4,648 s against 981 s alone. The checks that run Verilator, Yosys and the tiled DRC waited for free job slots while the helpers' own runs held the cores. A whole run needs a quiet machine, or fewer jobs beside it, to finish in about an hour.

Follow-up: the drc and lvs rows are removed from the pending list, the clocks row now gives only the slew, and the die goes back to the frozen outline in the floorplan.
