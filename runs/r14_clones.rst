R14: register clones at placement
=================================

R14 takes R08's global placement (``3_1_global.odb``, RTL of 1d04107) through the placement stage of commit 455c9cc, which adds the clone stage of the plan's section "Register clones". It ran with 3 threads in a separate worktree and stopped at the placed database. The clock tree and routing are left to the whole run, so every figure here is a placement figure.

Cause
-----

The specification allows a datapath register 24 loads, counted through buffers and inverters. On R08's final database 770 datapath flops had more, the worst 2,086, while no flop's own net had more than 15 loads, because synthesis and the placement repair had built a buffer tree behind every wide register. The fan-out check of R08 judged the flop's own net and passed, and the clone check failed. The worst twenty on R08 are selects of wide multiplexers:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Loads
     - Register
     - Signal
   * - 2,086
     - ``u_datapath/u_reference.u_sums/read_set[0]``
     - Buffer bit of the set whose symbol sums are read into the record, a select over 16 sets of 128 bits
   * - 1,046
     - ``u_reference.u_sums/read_set[1]``
     - Stream bit 0 of the same select
   * - 798
     - ``u_record_out/symbol_read_pointer[0]``
     - Head select of the symbol record FIFO (192-bit entries)
   * - 762
     - ``u_reference.u_reciprocal/coef_index[0]``
     - Scoreboard entry of a finished coefficient, which selects that entry's fields
   * - 755
     - ``u_front.u_decompressor/u_unpack/carry_s2[2]``
     - Modulation-compression bit of the PRB format in unpack stage 2, which picks the path of all 24 samples
   * - 654
     - ``u_reference.u_sums/read_pointer[1]``
     - Read pointer of the FIFO of closed record fields
   * - 642
     - ``u_unpack/carry_s2[15]``
     - Slot bit 1 of the PRB in unpack stage 2, which selects its section tag
   * - 639
     - ``u_front.u_word_fifo/read_pointer[2]``
     - Head select of the 16-word ingest FIFO (69-bit words)
   * - 592
     - ``u_word_fifo/read_pointer[1]``
     - The same select
   * - 557
     - ``u_word_fifo/read_pointer[0]``
     - The same select
   * - 549
     - ``u_unpack/carry_s1[2]``
     - Modulation-compression bit in unpack stage 1, which picks the multiple or the shifted sample
   * - 526
     - ``u_reference.u_sums/read_set[2]``
     - Stream bit 1 of the sums select
   * - 518
     - ``u_record_out/slot_read_pointer[1]``
     - Head select of the slot record FIFO
   * - 436
     - ``u_reference.u_sums/read_pointer[0]``
     - Read pointer of the closed record fields
   * - 381
     - ``u_reference.u_reciprocal/coef_index[1]``
     - Scoreboard entry of a finished coefficient
   * - 379
     - ``u_front.u_parser/stream[1]``
     - Stream of the section being parsed, which selects its settings
   * - 346
     - ``u_reference.u_sums/stream_q[0]``
     - Stream whose coefficient is forming, which selects its previous coefficient
   * - 340
     - ``u_reference.u_reciprocal/index_n2[0]``
     - Scoreboard entry at reciprocal stage 2, which selects its sums
   * - 333
     - ``u_record_out/symbol_read_pointer[1]``
     - Head select of the symbol record FIFO
   * - 322
     - ``u_unpack/carry_s2[14]``
     - Slot bit 0 of the PRB in unpack stage 2

Fix
---

The placement stage now clones every datapath register above 23 loads after its first design repair, stitches the chains again and repairs the new nets before setup repair. The fan-out check now judges the count through buffers and inverters, and the clone check also compares each copy's clock port and D source with its register's. The stage printed:

.. code-block:: text

   clone: u_front.u_decompressor/u_unpack/multiple_s1[59]$_DFF_P_ holds a constant, left with 31 loads
   clone: pass 1, 784 registers over 23 loads
   clone: pass 1, 1808 copies of 784 registers
   clone: pass 2, 4 registers over 23 loads
   clone: pass 2, 29 copies of 4 registers
   clone: pass 3, 0 registers over 23 loads
   clone: chains stitched again, 80 buffers left without a load removed

The second pass took registers whose D pins had gained copies of their loads, and made them again with those loads. The second design repair inserted 213 buffers in 105 nets. Setup repair started from the same worst path as R08 (-224.9 ps, accumulator skid buffer) with 634 violating endpoints against R08's 519, and ended at +1.8 ps with 72 resized cells and no gate clone.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Placed database (3_place.odb)
     - R08
     - R14
   * - Datapath flops over 24 loads through buffers
     - 770
     - 1
   * - Worst datapath fan-out through buffers
     - 2,086
     - 31 (23 without the constant register)
   * - Registers cloned, copies, copy inverters
     - none
     - 787, 1,813, 2,098
   * - Buffers and inverters
     - 31,915
     - 28,750
   * - Setup WNS, TNS (slow corner)
     - -7.4 ps, -0.01 ns
     - +1.0 ps, 0
   * - Hold WNS, TNS (before the clock tree)
     - -9.3 ps, -0.18 ns
     - -9.3 ps, -0.20 ns
   * - Standard-cell area
     - 22,616 um\ :sup:`2`
     - 23,007 um\ :sup:`2`
   * - Instances (cells without taps and memories)
     - 155,908 (150,494)
     - 154,556 (149,142)
   * - Stage run time
     - 861 s (7 threads)
     - 1,326 s (3 threads)

The worst placed path of R14 is the west coefficient bank's read into ``coefficient_q_d3[10]`` of lane 0 (+1.0 ps), and R08's was the scan hop to ``scan_out[11]`` (-7.4 ps). The copies replace more buffers than they add cells, so the instance count fell, and the area grew by 1.7%.

Clone report
------------

``make clone-report`` wrote the report from R14's placed database, linked in place of the final database:

.. code-block:: text

   register                                              before  copies  worst  fanouts
   u_datapath/u_reference.u_sums/read_set[0]$_DFF_P_       2086      94     23  23 23 23 23 23 23 23 23 ...
   u_datapath/u_reference.u_sums/read_set[1]$_DFF_P_       1046      47     23  23 23 23 23 23 22 23 23 ...
   u_record_out/symbol_read_pointer[0]$_SDFFE_PP0P_         798      36     23  23 23 23 23 22 22 22 23 ...
   u_front.u_word_fifo/read_pointer[2]$_SDFFE_PP0P_         639      28     23  23 23 23 23 23 23 23 23 ...
   u_datapath/u_reference.u_store.queue_valid$_SDFF_PP0_    109       4     23  22 23 23 22 23

Checks
------

On R14's placed database the floorplan check at the placed stage passes every item, with 15 core chains of 1,870 or 1,871 flops and all 29,051 scan flops on a chain, and the scan flush (``scripts/scan_flush.sh``) shifts its pattern through all 16 chains in 293 s. The fan-out and clone checks fail on one register:

.. code-block:: text

   FAIL fanout: 1 datapath flops drive more than 24 loads through buffers and inverters, worst 31
       31  u_front.u_decompressor/u_unpack/multiple_s1[59]$_DFF_P_
   clones: 787 registers cloned into 1813 copies

``multiple_s1[59]`` is bit 14 of ``multiple_s1[3]``, seven times the 11-bit modulation scale, which never reaches 2\ :sup:`14`. Synthesis ties its D input low but keeps the flop, which has no reset. A trial of the stage (the flow before 455c9cc) cloned it, and ``signoff run --only equiv,structure`` on that placement passed structure and failed equiv:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 683 s
           fail registers: 13 of 29444 registers' next states differ from the synthesised netlist:
           u_front.u_decompressor.u_unpack.value_s2[110], ... value_s2[14] ... and 8 more
   undecided registers u_front.u_decompressor.u_unpack.multiple_s1[59]$_DFF_P__clone1

The 13 registers are bit 14 of 13 samples, each fed from the copy. The other 1,813 copies were matched. The stage now leaves a register with a tied D input alone and reports it, so this register stays at 31 loads until the constant bit leaves the RTL. On R14's placement, with its 1,813 copies, both checks pass:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 205 s
           note: compared only with scan_en = 0

Both checks were seen to fail on bad inputs. On R08's final database the fan-out check fails with 770 flops (worst 2,086), and so does the clone check. On a copy of R14's placement in which copy 1 of ``read_set[0]`` was merged back into its register and copy 2 was fed from ``read_set[1]``'s D net, the clone check failed with all three faults:

.. code-block:: text

   clones: 1 datapath flops drive more than 24 loads through buffers and inverters
        46  u_datapath/u_reference.u_sums/read_set[0]$_DFF_P_
     u_datapath/u_reference.u_sums/read_set[0]$_DFF_P_ has 93 copies, the clone stage made 94
     u_datapath/u_reference.u_sums/read_set[0]$_DFF_P__clone2 has another D source (...)

RTL comparison
--------------

``signoff run --only rtl`` fails on R14's placement:

.. code-block:: text

   FAIL  rtl          3 of 6 items passed, 1282 s
           fail outputs: 1 of 372 outputs differ from the RTL: ingest_tready
           fail registers: 13601 of 29243 registers' next states differ from the RTL: ...
           fail macros: 128 of 477 macro inputs differ from the RTL: u_issue.u_check.u_bitmap.u_macro/wdata_in[0], ...
           note: 323 registers of the RTL have no partner: u_control.u_commit_crossing.core_state[1], ...
           note: 1641 registers of the final netlist have no partner: ...

The same check passes on R08's placement, which has no copies (7 of 7 items, 1,027 s, with 32 points resting on random cycles), so the copies cause the failure. Of the unmatched registers of the final netlist, 1,351 are copies, and 353 copies in the sample unpacker are undecided. The placements below were compared in the same way, to find which copies the comparison cannot match. Each was made from R08's placement by the clone stage alone, without the later repair, or from R14's by renaming the copies.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Copies in the placement
     - rtl
   * - All 1,813 of R14
     - fails, 13,601 registers
   * - All, named without the flop suffix (``carry_s1[2]_clone1``)
     - fails, 13,601 registers
   * - The 395 of the sample unpacker alone
     - passes, 7 of 7 items
   * - The 1,418 outside the sample unpacker
     - fails, 13,486 registers
   * - All 1,906, with every load in front of the register's own D pins kept on the register
     - fails, 14,186 registers
   * - All, named with the copy number before the bit index (``carry_s1_clone1[2]$_DFF_P_``)
     - not known: the run was cut off by the end of its session and gave no result

The equivalence check with the synthesized netlist passed in every case where it ran. The copies in the sample unpacker are plain pipeline flops behind the stage clock gates. Outside it the copies include enable flops, FIFO pointers and valid flags, and the comparison then loses registers that were not cloned too (``core_state``, ``slot_write_pointer``). The cause is not found, so the copies of R14 do not pass ``rtl``, and the stage is not fit for sign-off until they do. The feedback variant was not kept in the flow, because it did not change the result.

Not run
-------

The clock tree, routing and ``gatesim`` were not run on R14, so the routed fan-out, the routed timing and the copies in the gate-level bench are not measured. After placement only a gate clone of timing repair can add a load to a register, and each register has one load to spare for it.

Attempt 2
---------

Attempt 2 (commit 149728d) and attempt 3 (commit 521a916) ran on the RTL of a85d017, with its 13-stage path and the RC-1 front end, in a worktree of their own with 4 threads. Synthesis, floorplan and global placement were built once. The placement stage ran with ``clone_wide_registers`` set to 1, and each placed database was linked in place of ``6_final.odb`` for ``signoff run signoff/rajah_fha.toml --only rtl -j 4`` with an ``--out`` folder of its own. The stage of R14 ran first, unchanged (A1 in the table below), and the comparison failed as in R14:

.. code-block:: text

   clone: pass 1, 605 registers over 23 loads
   clone: pass 1, 1330 copies of 605 registers
   clone: pass 2, 1 registers over 23 loads
   clone: pass 2, 1 copies of 1 registers

   FAIL  rtl          3 of 6 items passed, 672 s
           fail outputs: 1 of 372 outputs differ from the RTL: ingest_tready
           fail registers: 12639 of 27371 registers' next states differ from the RTL: ...
           fail macros: 232 of 477 macro inputs differ from the RTL: u_issue.u_check.u_bitmap.u_macro/wdata_in[0], ...
           note: 352 registers of the RTL have no partner: u_control.u_commit_crossing.core_state[1], ...
           note: 1544 registers of the final netlist have no partner: ...

The global placement of the same build, which has no copies, passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 781 s
           note: not a full proof: 32 of 80393 compare points rest on 20000 random cycles (...)

The check's ``points.txt`` lists 1,212 of the 1,331 copies as only in the final netlist, so the comparison found no partner for them and took them as free inputs. Every register fed from such a copy then fails, and so do the registers behind those, which is how control registers that were never cloned (``core_state``, ``fifo_count``, ``skid_count``) lose their partners. Sorted by the clock of their register, the copies split cleanly:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cloned registers of A1
     - Registers
     - Copies with a partner
     - Roots
   * - Clocked through a clock gate
     - 285
     - 112 registers' copies
     - 0
   * - On the free-running ``core_clk``
     - 321
     - 4 registers' copies
     - 27

A root is a copy that failed although every register and memory that feeds it was proved. All 27 roots run on the free-running clock, for example the seven copies of ``control_r3[5]`` in the correlator, the five of ``read_drift`` in the symbol sums and those of ``modulation_d5``, ``fine_select_i_d5[3]`` and ``probe_valid``. They are plain pipeline flops whose D pin shares its net with the register's, so loops are not the cause. The only free-running copies with a partner belong to ``beat_number[5]`` to ``[8]`` of the parser, which have an enable. The unpacker copies that passed in R14 were also behind the stage clock gates. How the comparison pairs registers is not visible in its output, but its finding is plain: it matches a copy of a register that loads under a clock gate, and not a copy of one that loads every cycle.

A second hazard was found in the same placement. 44 cloned registers sat on register loops that ran through copies alone (the read pointer of the symbol sums, ``load_slot`` of the PRB assembly, ``command_stream`` of the tracker), because the loads of a register were split by location only. The comparison cuts a loop only where a cell or net has the same name in both designs, and a copy has no such name.

The fix of attempt 2 changes ``flow/clone.tcl`` in two ways:

- Only a datapath register whose clock comes from a clock gate is cloned. A free-running register over the limit is left alone and counted in the log.
- Before cloning, the stage finds which cloned families each load feeds through logic and clock-gate enables, and forms the strongly connected families. A load that feeds a family of its own loop stays on the register, so that every loop passes through a named register.

.. code-block:: text

   clone: pass 1, 320 registers over 23 loads on the free-running clock left alone
   clone: pass 1, 285 registers over 23 loads
   clone: pass 1, 5 loads close a register loop and stay on their register
   clone: pass 1, 546 copies of 285 registers
   clone: pass 2, 0 registers over 23 loads

   FAIL  rtl          6 of 7 items passed, 491 s
           fail random: 51 differences from the RTL in 64 random runs of 20000 cycles: u_datapath.exponent_d3[2] in cycle 0,
             u_datapath.lanes[0].u_lane.product_i_rows_d4[61] in cycle 0, u_datapath.lanes[1].u_lane.product_i_rows_d4[61] in cycle 0,
             u_datapath.lanes[2].u_lane.product_i_rows_d4[61] in cycle 0, u_datapath.product_constant_i_d3[17] in cycle 0 and 46 more

Every copy now has a partner. All 372 outputs, 477 macro inputs and 27,555 of 27,587 registers are proved equal to the RTL, and the other 32 are the undecided points of the placement without copies. Only the random runs differ. Since every gated copy was matched, attempt 2 does not show whether the loop rule was needed on its own.

Attempt 3
---------

The five points that the random runs name are all fed from ``exponent_d2[2]_clone1``. ``product_i_rows_d4[61]`` of each lane reads ``product_constant_q_d3[1]``, and that register and ``product_constant_i_d3[17]`` read both copies of ``exponent_d2``. ``exponent_d2`` takes the exponent from the coefficient banks' read word under the coefficient clock gate, which opens once per PRB. Of the 285 cloned registers, ``exponent_d2[2]`` and ``exponent_d2[5]`` are the only ones whose D pin is fed from a memory through logic. The proof passes for their copies, and the difference shows from cycle 0 of the random runs, so these copies start apart from their register in the runs and the gate leaves them there until the first coefficient. Why the runs give these copies another start state than the 283 other gated families is not visible in the check's output.

The fix of attempt 3 leaves a register alone when its D pin is fed from a memory's read data through logic, and counts it in the log.

.. code-block:: text

   clone: pass 1, 320 registers over 23 loads on the free-running clock left alone
   clone: pass 1, 2 registers over 23 loads fed from memory read data left alone
   clone: pass 1, 283 registers over 23 loads
   clone: pass 1, 5 loads close a register loop and stay on their register
   clone: pass 1, 544 copies of 283 registers
   clone: pass 2, 0 registers over 23 loads

   FAIL  rtl          6 of 7 items passed, 514 s
           fail random: 26 differences from the RTL in 64 random runs of 20000 cycles: u_issue.u_keys.frame_slots[11] in cycle 0,
             u_issue.u_keys.frame_slots[12] in cycle 0, u_issue.u_keys.frame_slots[4] in cycle 0, u_issue.u_keys.frame_slots[5] in cycle 0,
             u_issue.u_keys.frame_slots[6] in cycle 0 and 21 more

The differences at ``exponent_d3`` and the product constants are gone, and the failing runs fell from 51 to 26 of 64. The section keys' ``frame_slots`` now differ from cycle 0, and they are fed from the copies of ``prb_tag[71]`` and ``prb_tag[74]`` in the PRB assembly, which are gated registers loaded from logic, not from a memory. The memory read data was therefore not the trait. The better reading of attempts 2 and 3 is that in the random runs a copy of a gated register can start from another state than its register, and that this shows wherever the gate stays closed at the start and the copy's loads are compared before the first load. The check's output does not say which copies start apart, so the 21 points that it does not name were not traced.

Results
-------

Figures of the placed database (``3_place.odb``) at the slow corner. The fan-out figures come from ``scripts/check_fanout.tcl`` and ``scripts/check_clones.tcl``, and the RTL comparison from ``signoff run --only rtl`` on the same database.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Placed database
     - Without copies
     - A1, stage of R14
     - A2
     - A3
   * - Registers cloned
     - none
     - 606
     - 285
     - 283
   * - Copies
     - none
     - 1,331
     - 546
     - 544
   * - Datapath flops over 24 loads through buffers
     - 605 over 23 (stage count before cloning)
     - 0
     - 305
     - 307
   * - Worst datapath fan-out through buffers
     - 2,086
     - 23
     - 2,086
     - 2,086
   * - ``--only rtl``
     - passes, 7 of 7 items, 781 s (global placement)
     - fails, 12,639 registers, 672 s
     - fails, 51 random runs, 491 s
     - fails, 26 random runs, 514 s
   * - Setup WNS, TNS
     - not run
     - -152.1 ps, -11.13 ns
     - -148.4 ps, -11.15 ns
     - -148.4 ps, -11.15 ns
   * - Standard-cell area
     - 
     - 21,591 um\ :sup:`2`
     - 21,400 um\ :sup:`2`
     - 21,399 um\ :sup:`2`

No attempt passes the RTL comparison, so ``clone_wide_registers`` stays 0 in ``flow/settings.tcl`` and the fan-out target stays open. The stage keeps the rules of attempts 2 and 3, since each removed a failure that the comparison showed, and the loop rule costs 5 loads. With the stage limited to gated registers, 305 datapath flops (307 in A3) stay over 24 loads, most of them selects on the free-running clock (``read_set[0]`` of the symbol sums with 2,086 loads, ``coef_index[0]`` of the reciprocal with 762, ``read_pointer[1]`` of the symbol sums with 654, ``stream[1]`` of the parser with 379). Such registers need copies in the RTL, which the comparison pairs by name, as the ingest FIFO does for its read pointer. With R14's stage, attempts 2 and 3 are the third miss of this target.

Setup repair after cloning starts from -206.7 ps with 921 violating endpoints (worst at ``product_q_e2`` of the symbol sums) and ends near -151 ps, and the legalized database has -148.4 ps. No placement without copies was run at 4 threads in this build, so whether the copies worsen the placed WNS on this RTL is not measured. The clock tree, routing, ``gatesim`` and the equivalence check were not run on these placements.

