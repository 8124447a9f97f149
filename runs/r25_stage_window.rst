R25: the stage window, from RTL to the global routes
====================================================

R25 is the flow of f20cea2 from an empty build folder, on the machine of R24 (15 cores, 47 GB), with 8 threads in every stage. Its synthesis is that of the same RTL in a scratch folder (601 s), copied in with its content stamp. R24's build folder did not survive into this session, so no ECO on R24's routed database was possible, and R24's netlist was placed again to find the cause.

Cause
-----

R24's routed database failed the stage balance at 188.4 ps, with the accumulator bank read (d12) at 744.3 ps and d8 at 555.9 ps. R24's netlist, placed again with 8 threads (flow of 7527f91), gives the same picture, 175.5 ps::

   d12                              117      736.5  u_datapath/u_accumulator/banks[1].u_bank.u_macro/rd_out[33] -> u_datapath/u_accumulator/error_low_carry_d12$_DFF_P_/D
   fakeram7_2048x39 read              -      561.0  u_datapath/u_reference.u_store.g_bank[0].u_sram.u_macro/rd_out[33] -> u_datapath/usable_d2$_DFF_P_/D
   FAIL stage_balance: spread 175.5 ps over the 162.8 ps limit

Two things make that path long:

- The read select and the low add stand between the two banks, whose pins face outward. On the path above, bank 1's read data goes through an INVx1 at x = 123.7 um to an OA21 at x = 84.9 um, beside bank 0's pins, and back east to the register at x = 121.0 um.
- Synthesis maps the accumulator as one module. ABC sees the bank's read data at time zero and not 240 ps after the edge, and it recovers area on the 18-bit adds up to the module's longest path. On the synthesized netlist (ideal clocks, no wires) the read stage takes 582 ps, of which 334 ps are eleven levels of the add.

Placement also moves the longest stage from run to run. The netlist with the adds as modules of their own, placed with 4 threads, put d1 (``d0_tag_copy`` to the east coefficient bank's ``ce_in``, across the die) at 755.7 ps, and the same netlist with the accumulator banks turned to face each other at 781.9 ps. Timing repair leaves a path with positive slack alone, so nothing in the flow shortened those stages.

Changes
-------

- RTL: the read stage's two low adds are ``rfha_carry_add`` modules, which synthesis keeps and maps for their own delay, as the symbol sums' adds since R17. The read stage on the synthesized netlist falls from 582 to 543 ps. ``signoff run signoff/rajah_fha.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/func23`` on the new RTL: lock 2 of 2, design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (the same three survivors).
- Flow: every path from ``core_clk`` into a stage endpoint (the 5,377 stage registers and the 252 inputs of the coefficient and accumulator banks) is held to a stage window of 680 ps with ``set_max_delay``, read with the constraints in every stage. The window counts as the stage-balance check does, with the setup uncertainty added back. Each repair then treats a longer stage as a setup miss. Sign-off reads the modes' SDC alone.
- The banks facing each other were placed once and did not shorten the read stage (631.4 ps against 609.8 ps for the same netlist with the stock arrangement), so the floorplan stays as it was.

Figures
-------

The flow's WNS from R25 on counts the stage window as well as the clock's setup checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R24
     - R25
   * - Placement: setup WNS, hold WNS
     - -1.9 ps, -10.1 ps
     - -4.1 ps, -10.0 ps
   * - Tree stage after the balance: setup WNS, hold WNS
     - -149.4 ps, -80.3 ps
     - -166.0 ps, -89.1 ps
   * - Tree stage after the repairs: setup WNS, hold WNS
     - -46.5 ps, -6.6 ps
     - -35.4 ps, +1.9 ps
   * - Instances after the tree stage
     - not recorded
     - 156,527
   * - Global routes: setup WNS, hold WNS, overflow
     - -16.0 ps, +1.3 ps, 0
     - -17.0 ps, +12.4 ps, 0
   * - Instances after the global routes
     - 157,569
     - 157,748
   * - Tree stage and global-route stage run times
     - 1,094 s, 1,258 s
     - 7,881 s, 4,429 s

Setup repair after the tree started from 381 endpoints over their limits (-165.0 ps) and left one, the enable of the beat FIFO's read gate (-39.6 ps), which is not a stage endpoint. Setup repair on the global routes started from 106 endpoints and left none (+0.1 ps); the later hold buffers (943 in four rounds) and slew repair left -17.0 ps.

``scripts/check_stage_balance.tcl`` (ideal clocks, placement parasitics, since the check reads either those or an extraction) on R25's databases. The detailed route started at 03:06 and had not ended when this record was written, so no routed figure exists:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Placed
     - After the tree
     - Global routes
   * - d1
     - 681.1
     - 621.6
     - 624.0
   * - d2
     - 592.9
     - 605.7
     - 607.6
   * - d3
     - 651.2
     - 648.6
     - 646.7
   * - d4
     - 660.0
     - 656.4
     - 645.0
   * - d5
     - 675.6
     - 665.7
     - 655.0
   * - d6
     - 589.2
     - 613.0
     - 612.8
   * - d7
     - 603.0
     - 600.7
     - 604.1
   * - d8
     - 585.9
     - 580.5
     - 583.1
   * - d9
     - 670.7
     - 661.8
     - 658.2
   * - d10
     - 677.9
     - 654.5
     - 648.5
   * - d11
     - 658.1
     - 657.7
     - 659.0
   * - d12
     - 640.2
     - 637.8
     - 618.1
   * - d13, memory write
     - 591.5
     - 604.0
     - 605.3
   * - Accumulator bank read
     - 609.8
     - 609.7
     - 610.5
   * - Coefficient bank read
     - 592.9
     - 605.7
     - 607.6
   * - Spread
     - 95.2
     - 85.2
     - 75.8

Run time
--------

The tree stage took 7,881 s against R24's 1,094 s. The clock-gate balance reads each clock arrival's tag as text, and with the window every tag of a ``core_clk`` path names the window's 5,629 endpoints, sorted by name each time. Its eight rounds took about 80 minutes. The own clock-tree check reads tags the same way, so it now leaves the window out. The window changes no clock arrival, and the hoists are judged on the gates' enable slack, which it does not constrain.

The constraints are read again after the tree is built and again on the global routes, so that the port budgets follow the tree. The budgets come from the registers' mean clock arrival, which the sign-off command's SDC helper also reads from path tags, and on the second read the window is already set. That read took about 20 minutes in the tree stage and over 35 minutes on the global routes. Removing the window before the constraints are read again would avoid both, but changes ``flow/setup.tcl`` and with it the stamps of every stage, so it was left for a later run.

Checks on R25's global placement: ``make check-global`` (floorplan and scan targets) gives ``CHECK PASS``, and ``make early`` (``signoff run --early``) passes constrained (19 of 19) and sdc (21 of 21).

