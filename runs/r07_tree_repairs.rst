R07: skid buffer rework and the first tree repairs, to global routing
=====================================================================

The RTL of 1d04107 (accumulator skid buffer kept per byte part, packed) was synthesized and placed at that commit, and the clock tree and global routes were built at 25dd3e2, all with 8 threads in a separate worktree. The run was stopped early in detailed routing, to leave the memory to R08, which starts from the same placement with a stronger grid and the repairs that this run called for.

Synthesis gave 147,974 cells. The skid buffer's registers now keep their names (``skid_parts[p].word[i]``, ``skid_parts[p].fill[e]``). A first try at c23cf39 kept each part's words as an unpacked array, and synthesis mapped them as a small memory with registers named ``word[0][0..15]`` and ``word[1][0..15]``, the fault that had made the sign-off register comparison fail on R06. That synthesis was stopped, and the words were packed (1d04107).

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
     - -7.4
     - -0.01
     - -9.3
     - -0.18
     - 806
   * - Tree built and gates balanced, before repair
     - -181.9
     - -6.41
     - -71.4
     - -85.9
     - 
   * - Clock tree after repair (4_cts.odb)
     - -67.1
     - -1.38
     - -19.5
     - -0.52
     - 1,230
   * - Global routes after repair (5_1_grt.odb)
     - -7.1
     - -0.03
     - -15.1
     - -0.20
     - 889

Placement met its target with 155,908 instances. The worst placed path is no longer in the skid buffer.

Clock tree
----------

With hold no longer checked at ``scan_en`` (flow constraints, c23cf39), the tree's hold misses before repair fell from -416.0 ps (R06, at the SE pins) to -71.4 ps. The gate balance step delayed 21 of the 188 clock gates in four rounds, until no gate's registers were more than 13.9 ps earlier than the ungated registers' mean.

Setup repair reached +0.2 ps. The stock hold repair then ran with ``-allow_setup_violations`` and put in 14,761 buffers (``RSZ-0064`` again, at -41.7 ps), some of them at register outputs that feed both an SI miss and a setup path. The scan-input step that followed needed five rounds and 5,659 buffers. The stage ended at -67.1 ps, on a reciprocal path that starts behind three hold buffers:

.. code-block:: text

   428.4  clock network delay (propagated)
    60.3  488.7 v u_reciprocal/index_n4[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    33.3  521.9 v hold6736/Y (BUFx2_ASAP7_75t_R)
    29.0  550.9 v hold4791/Y (BUFx2_ASAP7_75t_R)
    32.8  583.6 v hold6737/Y (BUFx2_ASAP7_75t_R)
   ...
  1217.4  data arrival time   u_reciprocal/gain_rows_g1[103]$_DFF_P_/D
   -67.1  slack (VIOLATED)

The fix (31915a0) runs the scan-input step first and the stock repair without ``-allow_setup_violations``.

Global routes
-------------

Global routing had no overflow (1,366,124 um). repair_design fixed 15 slew and 2 capacitance misses with 34 buffers, setup repair reached +0.5 ps, and the scan-input step needed 556 more buffers in two rounds. After legalization and incremental routing the stage read -7.1 ps of setup. The only hold misses left were at memory inputs, for example the accumulator bank address (-15.1 ps at FF), which led to the memory-input step of c3a1aed.

The project's clock tree check on this database (placement parasitics) found the core_clk port registers within 17.7 ps of the mean at SS (R06: 50.3 ps), but 23 register clock pins over 60 ps of slew at the typical corner (80.4 ps at worst, a BUFx8 leaf with 22 sinks). That led to the leaf buffer step of 96e9f58. The ring_clk port registers behind the commit crossing's gate are 55.3 ps later than the ring mean at SS, against the check's own 30 ps.

Not run
-------

Detailed routing was stopped in its third pass, and nothing after it ran on this layout.
