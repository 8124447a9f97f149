R05: clock tree, global routing and a failed detailed route
===========================================================

R04's placement went on through ``make global_route`` (commit cc34c09) and then ``flow/detail_route.tcl`` (commit 0d60392), with 8 threads. The clock tree stage took 860 s and global routing 192 s.

Clock tree
----------

The seven memory clock pins were taken off the clock net before the tree was built and then hung on the nearest leaf of the register tree, 6.8 to 18.0 um from its buffer. With the clocks propagated and the constraints read again, the stage reads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20 20

   * - Database
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - Tree built, before repair
     - -98.0
     - -13.5
     - -426.8
     - -493.8
   * - After setup and hold repair (4_cts.odb)
     - -44.6
     - -1.67
     - -71.5
     - -25.7
   * - Global routes (5_1_grt.odb)
     - -64.2
     - -5.57
     - -74.8
     - -26.3

Hold repair inserted 14,414 buffers (+3.2% of the area), 11,574 of them on scan paths into ``SI`` pins, and ended with ``RSZ-0064`` (unable to repair all hold checks within margin). The paths it left are scan paths between gated branches of the tree, for example:

.. code-block:: text

   335.2  clock network delay (propagated)   u_sums/g_set[5].slope_q[16]/CLK
   420.4  data arrival time                  u_sums/g_set[7].slope_q[17]/SI
   495.0  clock network delay (propagated)   u_sums/g_set[7].slope_q[17]/CLK
   -71.5  slack (VIOLATED)

The gated branches are balanced coarsely against each other. ``scripts/check_clock_tree.tcl`` on this tree (slow corner) gives core_clk insertion 359.7 to 462.2 ps (mean 416.2, skew 102.5 ps), ring_clk 223.3 to 283.8 ps, port registers up to 35.2 ps (core_clk) and 42.8 ps (ring_clk) from the mean against a limit of 30 ps, and 28 clock pins above 60 ps of slew at the typical corner, the worst 115.7 ps at ``ring_out_valid``'s register.

Global routing had no overflow (1,366,209 um of wire). The router found no antenna violation, and the kit's technology file has no antenna rules.

Detailed routing
----------------

Detailed routing stopped after 1,693 s, at 70% of its first pass:

.. code-block:: text

   Failed to find a path between pin u_datapath/u_reference.u_store.g_bank\[1\].u_sram.u_macro/addr_in[5] and source aps:
   ( 155 484 3 ) (Idx) / ( 171570 202716 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_datapath/u_reference.u_store.coef_address_d1\[16\] in worker of routeBox ( 171570 199500 ) ( 175560 203490 ).

The log holds 95 such lines. The memory pins are 24 nm squares on M4, on the M4 track pitch of 48 nm counted from the memory's corner. The floorplan put the memories on multiples of the row height (0.27 um), which left the east coefficient bank at y = 53.19 um, 6 nm off the M4 track grid, and the other memories except the bitmap likewise. Every one of their pins was off-track.

Fix
---

The same database was routed a second time with ``pin_access`` ahead of global routing, as the stock flow does (845 s for the pin access). The detailed router stopped again with DRT-0255, now at the accumulator banks' ``write_data`` pins (26 lines by 70% of the first pass), and was stopped by hand. Its own pin access took only about 3 minutes less than in the first try.

Commit 97f0266 puts the memories on a 2.16 um grid from the core's corner, a multiple of both the row height and the M4 pitch, so that every memory pin lies on a track. Commit f77965b adds setup and hold repair on the global routes, and 3c2b033 drops the separate pin access again. These go into R06.
