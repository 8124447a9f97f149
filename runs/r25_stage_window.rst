R25: the stage window, from RTL to GDS
======================================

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

``scripts/check_stage_balance.tcl`` (ideal clocks, placement parasitics, since the check reads either those or an extraction) on R25's databases up to the global routes; the routed figures follow under Routed database:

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

Routed database
---------------

The detailed route ran from the global-route database that the earlier session had saved, in the next session, with ``make gds NUM_CORES=8``: the content stamps of every earlier stage were unchanged, so no earlier stage ran again. It took 5,343 s (4,394 s in the router, peak 25.3 GB) and seven iterations, from 44,752 violations after the first to 0 after the seventh. The flow's extraction gives +2.7 ps of setup at SS (the stage window counted) and +0.5 ps of hold at FF. The threshold-swap stage swapped one cell, and the hold stage found no endpoint under 0 ps (worst +2.3 ps) and inserted nothing. Wire 926,014 um, 1,592,978 vias.

``make own-checks`` on that database (before the fan-out stage below): stage balance PASS at 78.0 ps (d9 658.8 ps, d8 580.8 ps, d1 607.6 ps), clock tree, latency, cells, floorplan, scan flush and xcheck PASS, and fan-out FAIL (with the clone check that repeats it)::

   36  u_datapath/u_reference.u_store.clearing$_SDFF_PP1_
   24  u_datapath/u_reference.u_store.clearing_copy[0]$_SDFFE_PP1P_
   24  u_datapath/u_reference.u_store.clearing_copy[1]$_SDFFE_PP1P_
   FAIL fanout: 1 datapath flops drive more than 24 loads through buffers and inverters, worst 36

The same count on R25's global placement, placement, tree and global-route databases gives 36 as well, so the miss comes from synthesis. ``make check-global`` does not run the fan-out check, so it was not seen before routing. The coefficient store's clear flag enters each bank's read select (``bank_read``), and ABC folded that product into every address bit: each of the 22 AO221 gates of the two banks' address multiplexers takes ``!clearing`` and the read select as one of its products, through two BUFx2. R24's synthesis of the same store RTL had kept the flag under the limit.

Fan-out stage
-------------

The fan-out stage (``5_5_fanout``, ``flow/eco_fanout.tcl``, commit 0ece7f3) forms such a shared product once and turns each AO221 into an AO211 that takes it at its single input (doc/plan.rst, Routed ECO). On R25 it found two products, ``!clearing`` with each bank's read select, 11 gates each, and removed the two buffers left without loads::

   fanout eco: fanout_eco_1 = u_datapath/_0205_ & u_datapath/_2385_, 11 gates
   fanout eco: fanout_eco_2 = u_datapath/_0205_ & u_datapath/_2323_, 11 gates
   fanout eco: buffer u_datapath/_4310_ drives nothing, removed
   fanout eco: buffer u_datapath/_4293_ drives nothing, removed
   fanout eco: u_datapath/u_reference.u_store.clearing$_SDFF_PP1_ 36 -> 16 loads

Legalisation moved the new and rewritten gates by at most 1.1 um. The stage took 3,543 s with 8 threads, of which 31 minutes were the detailed route: its first two iterations visit the whole die even though only the changed nets lost their wires (64 violations after the first, 0 after the fourth, peak 26.9 GB). Its extraction gives +2.7 ps of setup at SS (window counted) and +2.2 ps of hold at FF, and the finish stage's the same.

A whole sign-off run on the database before this stage (``--out build/signoff/whole25``) was stopped after 24 checks had passed, to free memory for the stage's route, and IR drop at copies 0, 1 and 3 passed on it. Those runs are not the ones that the README reports.

Own checks and whole run after the fan-out stage
------------------------------------------------

``make own-checks`` on the finished database: every check passes. Stage balance 78.0 ps (d9 658.8 ps, d8 580.8 ps), fan-out worst 24 with none over, clones, clock tree (``core_clk`` port skew 35.2 ps at SS, clock-gate pin slew 55.5 ps at TT), latency 13 and 16 cycles, cells (139,986 placed, 152,679 after routing, 7,311 hold and 2,150 repair buffers, SLVT 18.24%), floorplan, scan flush and xcheck.

``signoff run signoff/rajah_fha.toml -j 8 --record --out build/signoff/whole25e`` on the same database, with IR drop at copies 0, 1 and 3 run beside it (``--only power,ir -D copy=N``)::

   SIGNOFF FAIL rajah_fha: 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The RTL comparison passed 3 of its 6 items in 4,629 s: ``ingest_tready`` differs among the outputs, 9,473 of 28,924 registers' next states and 232 of 477 memory inputs differ, and 378 RTL and 376 netlist registers have no partner, many of them ``_copy`` registers that both sides hold. ``equiv`` proved the final netlist equal to ``files.synth`` at every point (6 of 6), so the fan-out stage is not the cause; the comparison fails between the RTL and the synthesized netlist. The same figures (3 of 6 items after about 4,650 s, with unpaired registers) were seen in R10, the whole run on R09's database, where the check fell back from the RTL as written to Yosys's optimised reading while the machine was loaded, and the check alone on the same files then passed 7 of 7. This run shared the machine with the three IR-drop runs. The comparison was not repeated on R25, whose build folder did not survive into the next session; R26 runs it again on a quiet machine.

Every other check passed: setup +5.1 ps at SS (``header_hot[18]`` to the beat FIFO's read-gate enable), hold +5.0 ps at FF in both modes, output setup +90.7 ps, electrical 13 of 13, clocks 16 of 16 (clock-pin slew 45.0 ps at TT, ``core_clk`` port skew 19.1 ps at SS), routing with 0 violations, opens and shorts, DRC 3 of 3, LVS 7 of 7, gatesim 22 of 22, structure 6 of 6, crossings 8 of 8, coverage 99.0% of lines and 98.0% of branches, mutants 28 of 30 and 19 of 20, bench 15 of 15, goals 2 of 2 (die 53,649 um2, 4 cycles per PRB), power 96.05 mW at TT, IR drop at copy 2 1.47% on VDD and 1.32% on VSS, and at copies 0, 1 and 3 at most 1.45% and 1.35%. The run record it wrote is not kept, since the run failed.

The layout picture of the finished database is ``r25_final.png``.

Run time
--------

The tree stage took 7,881 s against R24's 1,094 s. The clock-gate balance reads each clock arrival's tag as text, and with the window every tag of a ``core_clk`` path names the window's 5,629 endpoints, sorted by name each time. Its eight rounds took about 80 minutes. The own clock-tree check reads tags the same way, so it now leaves the window out. The window changes no clock arrival, and the hoists are judged on the gates' enable slack, which it does not constrain.

The constraints are read again after the tree is built and again on the global routes, so that the port budgets follow the tree. The budgets come from the registers' mean clock arrival, which the sign-off command's SDC helper also reads from path tags, and on the second read the window is already set. That read took about 20 minutes in the tree stage and over 35 minutes on the global routes. Removing the window before the constraints are read again would avoid both, but changes ``flow/setup.tcl`` and with it the stamps of every stage, so it was left for a later run.

Checks on R25's global placement: ``make check-global`` (floorplan and scan targets) gives ``CHECK PASS``, and ``make early`` (``signoff run --early``) passes constrained (19 of 19) and sdc (21 of 21).

