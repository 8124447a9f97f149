Run table
=========

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV, 25 ps setup uncertainty, scan flops and clock gates. Up to placement the clocks are ideal and the wires estimated from placement; from the clock tree on the clocks are propagated, and the wires come from global routing or extraction as the stage says. Hold is the worst over both corners. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1
   :widths: 7 11 16 10 12 9 8 8 10 9

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - R01
     - 4b4e1b7
     - synthesis, LANES 3 and 4
     - 
     - 
     - 
     - 
     - 
     - 24,366
     - 187,308
   * - R02
     - 892bd50
     - global placement
     - -794.3
     - -160.6
     - -10.1
     - 
     - 
     - 23,445
     - 162,990
   * - R02
     - 892bd50
     - detailed placement after repair_design
     - -388.4
     - -65.4
     - -9.8
     - 
     - 
     - 23,753
     - 159,336
   * - R02
     - 892bd50
     - detailed placement, trial repair_timing
     - -65.8
     - -0.46
     - 
     - 
     - 
     - 
     - 
   * - R03
     - 39b8173
     - detailed placement after repair_timing
     - -440.5
     - -63.1
     - -10.2
     - 
     - 
     - 23,841
     - 
   * - R04
     - cc34c09
     - detailed placement after repair_timing
     - -4.1
     - -0.06
     - -9.6
     - 
     - 
     - 22,579
     - 150,395
