R04: placement with constant compressor inputs removed
=======================================================

Commit cc34c09 (compressor rows flattened into their lanes in synthesis, ``scan_en`` freed for the flow, and the commit-crossing fix of 1537cdf) was taken through ``make place`` with 8 threads. Synthesis took 372 s, global placement 206 s and placement with repair 968 s, against 3,370 s in R03.

.. image:: r04_placed.png
   :width: 320

Cause of R03's slews
--------------------

Each lane's compressor rows were kept as modules, and the lane tied their unused row bits to zero through one ``TIELOx1_ASAP7_75t_L``. The constants could not cross the module boundary, so the adders they fed stayed, and the tie net carried 1,740 inputs a lane:

.. code-block:: text

   Net u_datapath/lanes[2].u_lane/_06244_
    Total capacitance: 1800.72-2242.74
    Number of loads: 1740
   Driver pins
    u_datapath/lanes[2].u_lane/_12478_/L output (TIELOx1_ASAP7_75t_L)

Its estimated slew was about 30 ns. OpenSTA keeps the worst slew at a pin over all its arcs, so every XNOR with one input on this net showed a slew of several nanoseconds at its output, whichever input the path came through. Flattening the rows into the lane (``flatten_modules`` in the synthesis settings) lets the constants remove those adders. A lane fell from about 16,700 to 9,003 cells.

Placement also showed 27,370 ``SE`` pins on one unbuffered ``scan_en`` net, because the functional mode's case analysis stops repair on a constant net. The flow now reads ``constraints/flow_scan.sdc`` after the functional constraints. It frees ``scan_en`` and gives it the shift period, so the net gets a buffer tree. Sign-off's modes still hold it constant.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - Start of repair_timing (after repair_design)
     - -508.6
     - -165.9
     - 
   * - End of repair_timing, before legalization
     - +0.2
     - 0
     - 
   * - Detailed placement (3_place.odb)
     - -4.1
     - -0.06
     - -9.6

Repair resized 640 cells, added 57 buffers and cloned 4 gates. The worst remaining path is the hold query from the issue sequencer's head entry through the scoreboard back into the sequencer (``entry_stream[0]`` to ``entry_out_of_order[25]``), which repair closed only with an SDFHx4 flop, a CKINVDCx8 and BUFx12f drivers. At the start of repair the worst endpoint was the arrival check's occupancy count (``u_issue.u_check/occupancy[1]``, -508.6 ps). Both paths stay the first candidates for a register in the RTL, since the clock tree and wires will take margin from them.

Own checks on this database
---------------------------

.. code-block:: text

   PASS aspect               core 192.024 x 268.920 um, height over width 1.400, target 1.40 +- 0.01
   PASS slvt_share           29897 of 155803 cells SLVT, 19.2%, limit 28%
   PASS scan_balance         core_clk: 15 chains of 1746 to 1747 flops, within 10% expected
   PASS scan_balance         ring_clk: 1 chains of 994 to 994 flops, within 10% expected
   CHECK placed DONE 0
   FAIL cells: 150395 cells are 2.89 times the plan of 52000, outside 25%
   PASS fanout: worst 11 loads on 24131 datapath flops, limit 24
   FIGURE fanout_over_limit_through_buffers 770
   FIGURE stage_spread_ps 348.6
   FAIL stage_balance: spread 348.6 ps over the 162.8 ps limit

The floorplan sized the core at 51.95% utilization of the area less the memories. Every floorplan and scan item passed. The stage spread fell from 714 ps (R02) to 349 ps. The longest stages are d3 (783 ps, the coefficient bank read) and d1 (781 ps), the shortest the accumulator bank read (434 ps).

Not run on this database: ``signoff run --early``, and the global-placement floorplan check, whose database was later overwritten by a synthesis of other RTL in the same build folder.
