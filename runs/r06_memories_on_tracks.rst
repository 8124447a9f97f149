R06: memories on tracks, from floorplan to GDS
==============================================

The same netlist as R04 and R05 (RTL of 1537cdf) was taken through ``make gds`` with 8 threads from a separate worktree, at commit 97f0266 for floorplan to clock tree and at 40a9a07 from global routing on. The memories now stand on a 2.16 um grid, so all their M4 pins lie on tracks. The synthesized netlist is R05's, whose synthesis stamp matched.

.. image:: r06_routed.png
   :width: 320

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Database
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
     - Run time (s)
   * - Placement (3_place.odb)
     - -17.2
     - -0.10
     - -8.8
     - -0.22
     - 1,313
   * - Tree built, before repair
     - -172.8
     - -9.83
     - -416.0
     - -374.7
     - 
   * - Clock tree after repair (4_cts.odb)
     - -36.9
     - -1.44
     - -79.2
     - -31.0
     - 999
   * - Global routes after setup repair (5_1_grt.odb)
     - -209.0
     - -17.1
     - -84.5
     - -31.6
     - 456
   * - Routed and filled, own extraction (6_final.odb)
     - -152.6
     - -7.64
     - -66.6
     - -31.0
     - 4,695 (routing)

The memories moved by up to 1.1 um (coefficient banks at y = 54.00 um, pattern RAM at 116.64 um, accumulator banks at 228.96 um). Every floorplan and scan item of ``make check-floorplan`` passed on the placed database, with 15 core chains of 1,746 to 1,747 flops and a ring chain of 994. The own checks on it read 150,546 placed cells (2.90 times the plan), 19.9% SLVT and a stage spread of 399.8 ps (longest the coefficient bank read, 782 ps, and d3, 786 ps; shortest the accumulator bank read, 386 ps).

Hold repair at the clock tree inserted 14,378 buffers and ended with ``RSZ-0064``, as in R05, on scan paths between gated branches of the tree.

Global routing had no overflow (1,378,896 um). Setup repair on the global routes reached -5.3 ps before legalization (117 resizes, 27 buffers), but after legalization and the incremental routing of the moved nets the stage reads -209.0 ps, on paths in the accumulator's skid buffer whose nets now carry 25 to 37 fF:

.. code-block:: text

   u_datapath/u_accumulator/_3306_/Y (BUFx2_ASAP7_75t_SL)   6  36.7 fF  slew 151.1  delay  37.6
   u_datapath/u_accumulator/_3451_/Y (NAND2x2_ASAP7_75t_R)  7  25.5 fF  slew 279.9  delay 363.8
   -209.0   slack (VIOLATED)

The cause was not found in this session. Hold repair on the global routes was tried too and stopped by hand after 12 minutes without a first step (4,714 endpoints from -87.6 ps); commit 40a9a07 leaves hold to the clock tree stage. Sign-off checks run on this global-routed database (``--only`` with the database named in a scratch configuration): equivalence, structure, crossings (8 of 8), placement and macros passed, and the gate-level bench passed 22 of 22 items in 880 s. The grid check found 56 supply pins of cells added by the global-route repair on no net, which the finishing stage's ``global_connect`` ties.

Detailed routing
----------------

Detailed routing finished without the stop of R05 and converged to no violation in seven passes (56,440, 9,165, 6,895, 252, 13, 4 and 0 violations), in 4,695 s and at most 24.9 GB. It laid 1,116,201 um of wire and 1,837,517 vias, and the router found no antenna violation. Fill, the DEF, the netlist and the extraction took 4 minutes, and the KLayout stream 40 s (memories as empty cells, since they have abstracts only).

With the project's own extraction (OpenRCX, the kit's rules) the routed level reads -152.6 ps of setup and -66.6 ps of hold at the worst corner. The worst setup paths are still the accumulator's skid buffer. Its pop and slot decode drives the select of 260 skid flops through a ``BUFx2_ASAP7_75t_SL`` on 33.9 fF and a ``NAND2x2_ASAP7_75t_R`` on 26.4 fF, which alone takes 313 ps:

.. code-block:: text

   441.9  clock network delay (propagated)            u_accumulator/skid_count[2]/CLK
     6  33.9  145.3   35.6   639.5 v u_accumulator/_3306_/Y (BUFx2_ASAP7_75t_SL)
     7  26.4  268.2  312.7   952.2 ^ u_accumulator/_3451_/Y (NAND2x2_ASAP7_75t_R)
  1340.2  data arrival time                           u_accumulator/skid[0][91]/D
   372.7  clock network delay (propagated)            (capture)
  -152.6  slack (VIOLATED)

The capture flop's clock arrives 69 ps before the launch flop's, which adds to it. The skid registers are also the ones that the sign-off command's register comparison of the netlist with the RTL does not match (130 of 28,299 next states differ, 154 registers without a partner, on the global-routed netlist), so the skid buffer's RTL and its synthesis are the next things to look at. The worst hold paths remain scan paths between gated branches of the tree (for example ``slot_fifo_last[3]`` to ``slot_write_pointer[1]/SI``, launch clock 340.1 ps, capture 471.7 ps).

``scripts/check_clock_tree.tcl`` on this run's tree (4_cts.odb, placement parasitics) gives core_clk skew 122.8 ps at the slow corner, port registers up to 49.4 ps from the mean against 30 ps, memories 53 ps before the register mean, ring_clk skew 24.5 ps with its port registers within 14.3 ps, and clock-pin slew up to 88.8 ps at the typical corner against 60 ps.

Sign-off
--------

``signoff run signoff/rajah_fha.toml -j 12 --record`` was started on this layout (commit 40a9a07 with the bump files written again from 6_final.odb) and had not ended when the session ended. What it reported by then, in order:

.. code-block:: text

   PASS  lock, rebuilt, size, design, bench (15 of 15), coverage, mutants
   N/A   frozen       the configuration freezes nothing
   pass  antenna      the kit has no antenna rules
   pass  structure, grid, placement, equiv, lvs, crossings, gatesim (22 items), drc, macros, power, parasitics, corners
   OPEN  electrical   1 of 13 items passed
         slew/func/SS: 256 pins over; worst u_control/u_counters/_4971_/B 0.5993 ns (at most 0.32)
         capacitance/func/SS: 5 pins over; worst u_datapath/u_accumulator/_3050_/Y 28.66 fF (at most 23.04)
   OPEN  slack        29 of 36 items passed
         setup/func/SS: -0.15255 ns, skid_count[2] to skid[0][91]; 178 of 54895 endpoints miss, by 7.644 ns in all
         hold/func/SS: -0.066553 ns, slot_fifo_last[3] to slot_write_pointer[1]/SI; 1106 of 54817 endpoints miss
         hold/func/FF: -0.057706 ns, symbol_fifo[404] to u_sums/read_q[64]/SI; 2311 of 54817 endpoints miss

The checks marked "pass" reported FAIL only because a pending row still named them (``nothing fails under the pending row: remove the row``); those rows are removed. DRC ran on 112 of the die's 560 windows and found no marker outside the 17 rules that stock blocks break too. LVS traced the GDS's metal and vias to every pin, with the memories as black boxes. Setup in mode shift has +38.0 ps. The ``rtl`` check then failed on the final netlist as it had on the global-routed one:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2133 s
         fail registers: 130 of 28299 registers' next states differ from the RTL: u_datapath.u_accumulator.skid[1][0], ...
         note: 154 registers of the final netlist have no partner: u_datapath.u_accumulator.skid[0][100], ...

Not reported by the end of the session: routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and record. The constraint audits of both modes had run for over 17 minutes. On the global-placed database of the same commit, ``signoff run --early`` passed sdc (21 items), constrained (19) and exceptions (3).

The project's own checks on the final database (``make own-checks``): the scan flush passes on all 16 chains (301 s), latency and the four-state reset check pass, the floorplan check passes (with the routed-database fix of 6f5b2de), and cells (168,588, 3.24 times the plan), clones (770 flops), clock tree (port registers 50.3 ps from the mean, slew 108.7 ps) and stage balance (no parasitics for 1,192 drivers in the own SPEF) fail.


