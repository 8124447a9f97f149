R26: the stage window off for tag reads, and shared products at placement
========================================================================

R26 is the RTL of f20cea2 (unchanged since) with the flow of 315ffdb, from an empty build folder on a new machine of the same kind (15 cores, 47 GB), with 8 threads in every stage (``make gds NUM_CORES=8``). R25's build folder did not survive into this session, so R25's routed database could not be used again.

Changes
-------

- The stage window (``set_stage_window`` in ``flow/setup.tcl``) is taken off with ``unset_path_exceptions`` while the clock-gate balance runs and while the constraints are read again after the tree and on the global routes, and set again after. Both steps read clock arrivals from path tags, and with the window set each ``core_clk`` tag names the window's 5,629 endpoints (R25 record, Run time). On R26's floorplan database the window came off and on again with the endpoint's required time going from 651.46 ps to 760.26 ps and back.
- The shared register products that R25's routed fan-out stage took out are taken out in the place stage on the global placement, before any repair (``flow/shared_products.tcl``). ``flow/eco_fanout.tcl`` calls the same code on a routed database and has left the build (``make fanout-eco``). On R26 the place stage logged::

     shared products: 1 datapath registers over 24 loads
     shared products: buffer u_datapath/_4310_ drives nothing, removed
     shared products: buffer u_datapath/_4293_ drives nothing, removed
     shared products: u_datapath/u_reference.u_store.clearing$_SDFF_PP1_ 36 -> 16 loads
     shared products: 2 shared products taken out

  the same two products of 11 gates each, and the same two buffers, as R25's routed stage.

RTL comparison on the floorplan database
----------------------------------------

R25's whole run failed the RTL comparison while ``equiv`` proved its final netlist equal to its synthesized one. R26's synthesis of the same RTL (325 s) was compared with the RTL on the floorplan database, through a scratch configuration in the build folder equal to ``signoff/rajah_fha.toml`` but for ``odb = "build/scratch/2_floorplan.odb"``, with ``signoff run ... --only rtl -j 2 --out build/signoff/rtl26fp`` beside the place stage::

   PASS  rtl          7 of 7 items passed, 753 s
           note: compared only with scan_en = 0
           note: not a full proof: 43 of 88057 compare points rest on 20000 random cycles

So a synthesis of f20cea2 by the flow's script matches its RTL. R25's netlist (synthesized in a scratch folder and copied in) is gone with its build folder, so it was not compared with R26's; both hold the same buffer names at the fan-out register. The cause of R25's failure is therefore not established; the fallback under load seen in R10 fits its figures.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R25
     - R26
   * - Placement: setup WNS, hold WNS (window counted)
     - -4.1 ps, -10.0 ps
     - -4.1 ps, -10.0 ps
   * - Tree stage: setup WNS, hold WNS, instances
     - -35.4 ps, +1.9 ps, 156,527
     - -35.4 ps, +1.9 ps, 156,527
   * - Clock-gate balance, last round: latest gate, gates hoisted in round 5
     - 69.3 ps, 34
     - 69.3 ps, 34
   * - Global routes: setup WNS, hold WNS, overflow, instances
     - -17.0 ps, +12.4 ps, 0, 157,748
     - -17.5 ps, +11.6 ps, 0, 157,737
   * - Stage balance on the global routes (own check, placement parasitics)
     - 75.8 ps (583.1 to 659.0)
     - 75.8 ps (583.1 to 659.0)
   * - Run time: place, tree, global routes
     - not recorded, 7,881 s, 4,429 s
     - 457 s, 1,373 s, 1,368 s

Routed database
---------------

The detailed route took 3,060 s (R25: 5,343 s) in six iterations, from 44,077 violations after the first to 0 after the sixth (peak 25.7 GB), with 925,848 um of wire and 1,591,134 vias. The threshold-swap stage swapped 3 cells, and the hold stage found no endpoint under 0 ps (worst +1.9 ps) and inserted nothing. The flow's extraction on the finished database gives -0.5 ps of setup at SS, at ``error_lanes_rows_d10[37]`` against the stage window's 705 ps (the window binds the flow only), and +1.9 ps of hold at FF. Finish 213 s, GDS 21 s. Synthesis to GDS took 7,501 s of stage time (``reports/runtime.txt``); the floorplan and global placement ran a second time (147 s), because ``flow/setup.tcl`` changed after their first run.

The layout picture of the finished database is ``r26_final.png``.

Own checks
----------

``make own-checks NUM_CORES=2`` on the finished database and its extraction, beside the whole run below: every check passes.

- floorplan: signals to M7, supplies on M9, legal placement, 16 chains of 994 to 1,848 flops (28,701 scan flops), SDC queries and constrained endpoints.
- cells: 139,986 placed (0.930 of the plan of 150,500), 152,668 routed with 7,311 hold and 2,154 repair buffers, SLVT 18.24%.
- fanout and clones: worst 24 loads through buffers and inverters on 25,646 datapath flops, none over.
- stage balance: spread 78.3 ps (d8 578.7 ps to d9 656.9 ps) within 162.8 ps.
- clock tree: every port register within its limit at every corner (``core_clk`` port skew 36.4 ps at SS), clock-pin slew at most 54.6 ps at TT.
- latency: 13 cycles from a PRB's last beat, 16 from its first.
- scan flush: 16 chains shift through with the traced lengths, pass-through in shift mode, 264 s.
- xcheck: passes.

Whole sign-off run
------------------

``signoff run signoff/rajah_fha.toml -j 8 --record --out build/signoff/whole26`` on the finished database, from 14:25 to 15:25 (a first start stopped at once on ``rebuilt``, because ``make bumps`` had not written the bump files yet), with only the own checks (2 threads) beside it until the RTL comparison had ended::

   PASS  rtl          7 of 7 items passed, 1791 s
   PASS  routing      6 of 6 items passed, 3565 s
   SIGNOFF PASS rajah_fha: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +7.6 ps at SS in mode func (``current_data[15]`` of the parser to the beat FIFO's read-gate enable), hold +4.9 ps at FF in both modes (``pass_in_data[155]`` to the pass-through's ``stage1_data[155]``), output setup +80.4 ps, electrical 13 of 13, clocks 16 of 16 (clock-pin slew 42.3 ps at TT, ``core_clk`` port skew 18.6 ps at SS), routing with 0 violations, opens and shorts (925,849 um, 1,591,134 vias), DRC 3 of 3, LVS 7 of 7, gatesim 22 of 22, equiv 6 of 6, RTL comparison 7 of 7 (43 of 88,324 points on random runs), structure 6 of 6, crossings 8 of 8, coverage 99.0% of lines and 98.0% of branches, mutants 28 of 30 and 19 of 20 (the same three survivors), bench 15 of 15, goals 2 of 2 (die 53,649 um2, 4 cycles per PRB), power 96.04 mW at TT, IR drop at copy 2 1.47% on VDD and 1.32% on VSS. ``runs/signoff.csv`` is this run's record.

IR drop at the other copies, ``signoff run signoff/rajah_fha.toml --only power,ir -D copy=N -j 2 --out build/signoff/ir_copyN``, started once the RTL comparison had ended, all three beside each other: copy 0 1.45% on VDD and 1.35% on VSS, copy 1 1.41% and 1.25%, copy 3 1.45% and 1.25%, each ``PASS ir 2 of 2``.

Not run on R26: ``make handoff`` (hand-off views, the abstract read-back and the timing-model comparison) and ``signoff run --release``.
