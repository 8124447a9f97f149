R24: the parser and status mends, from RTL to GDS
=================================================

R24 is the flow of the RTL of 5d954cb from an empty build folder, on a new machine with 15 cores (AMD EPYC) and 47 GB, with 8 threads in every stage. The flow is that of d10673c. Its stages up to the threshold swaps equal those of 04ef391, under which the hold stage first ran with a 5 ps margin (see below). R23's build folder did not survive the change of machine, so the RTL mends went through a new run and not through a functional ECO of R23's routed database. No ECO script or metal patch was written for R23.

RTL changes
-----------

Two bench runs fail on the RTL of adb4eac at 3 and at 4 lanes, and call for the two changes of 5d954cb:

.. code-block:: text

   drops:   ERROR at 54140.361 ns: no beat, record word or ring frame for 50000 core cycles (ingest entry 1930, control entry 203, ingest_tready 0, record_tvalid 0)
   commits: ERROR at 24433.217 ns: control entry 403: status 0000 after an accepted commit, neither busy nor completed, after 7 busy reads

- ``drops``: after a section with no known length the parser's cursor moved to the payload end but kept ``in_sections``, ``header_end`` and ``header_inside``, so the replayed pass of the same beat decoded the bytes at the payload end's lane as a section header. Where those bytes were the same header, the beat was replayed for ever. Of the run's 404 bad packets, each run alone on the old RTL, 112 stalled at each lane setting, at payload ends 4, 5, 8, 10, 11, 12, 16 and 19 bytes after the header's first byte. The first stall of the whole run, at 5 bytes, did not occur when that packet ran alone, so earlier packets left parser state that mattered. That state was not analysed further, since every packet passes after the change. The parser now ends section parsing for the packet at such a section. A section header or its PRBs past the payload end already ended it, because the next header's end then lies outside the payload, and none of the run's 72 packets of that kind stalled before the change.
- ``commits``: ``commit_busy`` fell at the ring edge at which the completion pulse rose, and ``status`` bit 2 was set from that pulse one edge later, so one read could show neither bit. In 8 of the 32 watched commits at each lane setting a read returned 0000. Busy now also covers the completion pulse. A commit written in that one ring cycle now returns status 2.

With the change all 11 bench runs pass at both lane settings, and the unit benches and model tests pass. ``signoff run signoff/rajah_fha.toml --only lock,design,bench,coverage,mutants --out build/signoff/func19 -j 4`` on 5d954cb:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 573 s

The three survivors are R21's and R23's (``doc/verification.rst``).

Placement, tree and global routes
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R23
     - R24
   * - Placement: setup WNS, hold WNS
     - not recorded
     - -1.9 ps, -10.1 ps
   * - Tree stage after the balance: setup WNS, hold WNS
     - -209.0 ps, -79.3 ps
     - -149.4 ps, -80.3 ps
   * - Tree stage after the repairs: setup WNS, hold WNS
     - -23.1 ps, -0.4 ps
     - -46.5 ps, -6.6 ps
   * - Global routes: setup WNS, hold WNS
     - -10.5 ps, -6.8 ps
     - -16.0 ps, +1.3 ps
   * - Endpoint hold buffers on the global routes, overflow
     - 675, 0
     - 769, 0
   * - Instances after the global routes
     - 158,313
     - 157,569

The balance enlarged 103 gates in its first round and hoisted 62 in its fifth. Its latest gate ended 68.4 ps after the ungated mean (R23: 56.8 ps)::

   balance: round 1, 204 gates, worst gate 42.5 ps early and 78.9 ps late, 32 delayed, 103 enlarged, 0 hoisted, 0 held for enable setup, 0 late at their highest level
   balance: round 5, 204 gates, worst gate 14.8 ps early and 72.9 ps late, 0 delayed, 0 enlarged, 62 hoisted, 19 held for enable setup, 0 late at their highest level
   balance: round 8, 204 gates, worst gate 41.6 ps early and 68.4 ps late, 7 delayed, 45 enlarged, 0 hoisted, 19 held for enable setup, 34 late at their highest level

The worst setup path after the tree runs from the parser's ``previous_data`` through the header decode and the replay to the enable of the beat FIFO's read gate, whose clock is 128 ps ahead of the launching register's. Setup repair on the global routes took it to +0.2 ps, and the last repairs after the hold step left -16.0 ps.

Detailed routes and the routed ECO
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R23
     - R24
   * - Detailed routing: time, peak memory, violations
     - 5,292 s, 25.4 GB, 0
     - 2,950 s, 25.3 GB, 0
   * - Wire, vias
     - 923,278 um, 1,594,316
     - 932,608 um, 1,585,742
   * - Flow's extraction before the ECO: setup at SS, hold at FF
     - -22.2 ps, -9.1 ps
     - +4.1 ps, +1.5 ps
   * - Routed ECO: setup swaps, hold cells slowed
     - 37, 3
     - 7, 1
   * - Flow's extraction after the swaps: setup at SS, hold at FF
     - +2.1 ps, -2.3 ps
     - +5.5 ps, +3.4 ps

The machines differ (R23 ran on Xeon cores at 2.0 GHz), so the routing times are not compared.

The new hold ECO stage (``5_4_hold``, b78fb45 and 04ef391) first ran with a margin of 5 ps. It placed five BUFx2 cells, at ``symbol_key`` and ``slot_key`` registers of the issue sequencer and two scoreboard entries, and its detailed route stopped after 5.5 minutes::

   [ERROR DRT-1231] Pin u_front.u_beat_fifo.g_entry\[1\].value\[7\]$_DFF_P_/SE does not have access point

That flop was not touched by the ECO. The stage now buffers only endpoints that miss hold, and on R24 it found none (worst +3.4 ps at FF) and saved the database unchanged. A stage that mends the access point, for example by rerouting the named pin's net, was not written or tried.

Own checks on the final database
--------------------------------

``make own-checks`` ran on R24's ``6_final.odb`` and ``6_final.spef`` beside the first whole run:

.. code-block:: text

   PASS cells: 139889 placed cells, 0.929 times the plan of 150500 (at most 1.10); routed 152500 with 7421 hold and 2069 repair buffers; SLVT 17.09% within 28%
   PASS fanout: worst 24 loads through buffers and inverters on 25646 datapath flops, limit 24
   PASS clones: 0 copies of 0 registers, no datapath flop over 24 loads through buffers and inverters, worst 24
   FAIL stage_balance: spread 188.4 ps over the 162.8 ps limit
   PASS clock_tree: port registers within their limit of the mean at every corner, clock-pin slew at most 60.0 ps at typical
   PASS latency: fixed at 13 cycles from a PRB's last beat and 16 from its first beat, from the decompressor output register (d0) to the accumulator write, limit 16
   PASS scan_flush: 16 chains shift their pattern through with the traced length and polarity, and pass_out carries the chain data during shift and pass_in two cycles late after it, in 324 s

The floorplan check and the four-state simulation passed as well, with 55.68% of the core less the memories used before fill. The fan-out and clock-tree checks that R23 failed pass on R24. Neither unit's RTL changed, so, as before, the loads and the tree moved with synthesis and placement. The stage spread grew to 188.4 ps, with d12 (the accumulator bank read, 744.3 ps) the longest and d8 (555.9 ps) the shortest.

Whole sign-off runs
-------------------

``signoff run signoff/rajah_fha.toml -j 10 --record`` ran from 17:40 to 18:47 on R24's final database, beside IR drop at copies 0, 1 and 3 and the own checks. Every item of every check passed except one::

   FAIL  slack        36 of 37 items passed, 1758 s
           fail pending/*: nothing fails under the pending row rajah_fha:slack: remove the row
   SIGNOFF FAIL rajah_fha (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

The row was R23's hold miss. The command reads the pending rows when the run starts, so removing the row during the run did not change its result. With the row removed (258da7a), ``signoff run signoff/rajah_fha.toml -j 8 --record --out build/signoff/whole2`` ran on the same database from 18:35 to 19:39, beside the hand-off views:

.. code-block:: text

   SIGNOFF PASS rajah_fha: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - R23
     - R24
   * - Setup at SS, func
     - passed
     - +5.5 ps
   * - Hold at FF, both modes
     - -2.4 ps
     - +5.7 ps
   * - Clock-pin slew at TT, core_clk port skew at SS
     - not reported at landing
     - 54.8 ps, 18.7 ps
   * - Wire, vias
     - not reported at landing
     - 932,609 um, 1,585,742
   * - IR drop, worst copy: VDD, VSS
     - not run
     - 1.48%, 1.36%
   * - Power at TT
     - not reported at landing
     - 95.9 mW

``make handoff`` built R24's views beside the second whole run. The abstract read-back passed, and both timing models matched sign-off timing within 1% on 2,376 arcs once the listed reasons were removed (worst model-less-sign-off setup -58.6 ps at SS, at ``record_tready``).
