R22: previous-PRB registers as a packed array, to the clock tree
================================================================

R22 is the flow of e7fe99d from an empty build folder with 8 threads (placement with 8 as well, where R21 placed with 4), on a new machine. Its RTL is R21's with one change: the symbol sums' previous-PRB registers are declared as a packed array (``previous_t [7:0] previous``) instead of an unpacked one. The flow, constraints and scripts are R21's.

Why
---

R21's whole run failed only the sign-off command's RTL comparison (5 of 6 items: 193 of 29,593 registers' next states differ, 195 netlist registers without a partner). Its record traced the first group to the flow's synthesis: the unpacked array was inferred as a memory, whose merged words named the flops ``previous[0..1][0..167]``, where the comparison's own reading has ``previous[0..7][0..41]``, so one stream's registers were paired with another's. A packed array is not inferred as a memory.

Function checks on e7fe99d
--------------------------

``signoff run signoff/rajah_fha.toml --only lock,design,bench,coverage,mutants`` (own ``--out``): 5 passed; bench 15 of 15 items, coverage 3 of 3, mutants 28 of 30 and 19 of 20 with R21's three survivors (``rfha_ring_registers.sv:301``, ``snapshot[367]`` stuck at 0, ``rfha_commit_crossing.sv:149``). ``make verify`` (model tests, unit benches, bench at LANES 3 and 4, four-state reset simulation) passed.

RTL comparison on the floorplan database
----------------------------------------

The comparison needs ``files.odb``, so it was run on R22's floorplan database (scan flops swapped in, not yet stitched) through a scratch configuration in the build folder, equal to ``signoff/rajah_fha.toml`` but for ``odb = "build/rajah_fha/2_floorplan.odb"``, with ``signoff run ... --only rtl`` (653 s)::

   PASS  rtl          7 of 7 items passed, 653 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 43 of 88057 compare points rest on 20000 random cycles (u_datapath.u_reference.u_reciprocal.square_digit_n4[103], ...[124], ...[145] and 40 more)

Every item passed, so the other groups of R21's list (the d0 and issue tags, the sequencer's keys, the lane shifters' ``shifted_d6``, the undecided record FIFO) followed from the wrong pairing of the previous-PRB registers. This is the synthesized netlist before placement: the comparison of a routed netlist of e7fe99d has not been run, so ``rajah_fha:rtl`` stays in ``signoff/pending``.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R21
     - R22
   * - Synthesized cells
     - 137,668
     - 137,451
   * - Placement setup WNS, TNS
     - -5.0 ps, -0.005 ns
     - -45.9 ps, -0.051 ns
   * - Placed instances, standard-cell area
     - 145,292, 22,296 um2
     - 145,056, 22,262 um2
   * - Tree stage: SI and memory-input hold buffers, stock hold buffers
     - 2,861, 184, 5,836
     - 4,525, 259, 1,779
   * - Tree stage setup WNS, hold WNS (after its repairs)
     - -22.7 ps, -3.3 ps
     - -122.0 ps, -196.9 ps
   * - Tree stage instances
     - not recorded
     - 173,522

The tree stage ended far from R21's: the SI hold rounds stopped at -134.1 ps with 195 pins below their margin, the endpoint rounds at -279.5 ps, and the stock hold repair left misses within its margin (``RSZ-0064``). Its log names setup skews of up to 366.9 ps after repair, for example::

     771.5 source latency u_front.u_word_fifo/g_entry[12].value[63]$_DFF_P_/CLK ^
    -429.5 target latency u_front.u_assembly/head_word[63]$_DFFE_PP_/CLK ^
     366.9 setup skew

The RTL change touches only the symbol sums, while these registers are in the front end, so the tree is the first suspect: R22 placed with 8 threads where R21 placed with 4, on another machine, and the tree and its leaf split follow the placement. The cause was not found in this session: the global routes were still running when it ended, and no run with placement at 4 threads was made to separate the two changes.

Not run
-------

Global and detailed routes, the ECO and finish stages, the own checks, and a whole sign-off run of e7fe99d.
