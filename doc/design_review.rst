Design review
=============

The plan was reviewed before any design work by reading concrete cases through it. Each fault below was shown with a failing case, and the specification and the design carry its fix. DR-1 to DR-12 come from the first review of the plan. R2-1 to R2-6 come from a second review of the plan and the requirements. RC-1 to RC-5 come from a third reading of the requirements against the plan, the units and the integration notes after the first routed layout, and V-1 to V-4 from a reading of the new stage plan by a reader who had no part in it and was given only the requirements and the plan.

The column "Covered by" names the bench run (``+test=NAME``, see the verification plan) or the script that shows the case. A run that is listed but has not yet passed is reported as open in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 7 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - At 4 lanes a PRB enters every 3 cycles. An accumulator read-modify-write that writes three cycles after its read puts the next PRB's read in the cycle of the write on one single-port bank.
     - The write follows the read by two cycles, less than one PRB at either lane setting, so a read never meets a write and a back-to-back hit reads the sum just written.
     - ``slots`` at 3 lanes (signoff) and 4 lanes (``make bench-lanes4``), and an assertion in the accumulator
   * - DR-2
     - high
     - Streams skewed across a slot change let one accumulator word hold sums of two slots, depending on sweep timing.
     - The first PRB of a newer slot waits while the pipeline drains and the old slot is swept. Sections of an older slot after that are counted late and not summed, in the model too.
     - ``slots``
   * - DR-3
     - high
     - A late section reopened an old symbol and closed a newer one early. Lost and final symbols were never closed.
     - Symbols are ordered by key with wrap. A section older than both open symbols is late. A jump of 2 to 28 symbols closes both and counts the skipped ones. The close command closes every open symbol.
     - ``tracking``
   * - DR-4
     - high
     - A core reset in mid-packet kept ``ingest_tready`` high, lost beats, parsed payload as a header and left old sums in the memories.
     - ``ingest_tready`` is low in reset and during the clear sweep that follows it. The parser then drops beats up to the first ``ingest_tlast`` and counts them.
     - ``resets``, and gate simulation from random starts
   * - DR-5
     - medium
     - A selector entry written in two ring words could match foreign streams between them, and a width change could land inside a section.
     - Staging registers and one commit per group. Settings change only between packets and travel with each section.
     - ``commits``
   * - DR-6
     - high
     - At about -24 dBFS a slot of 8 streams overflowed the 32-bit power sums, and a raw product of two channel estimates overflowed 31 bits.
     - Each RE power is scaled by 2 to the power of a ring setting before the sum. The slope and drift terms are equalizer products of about the gain's magnitude.
     - ``measure``
   * - DR-7
     - medium
     - A data PRB right behind its reference PRB read the old coefficient while the new one was still forming.
     - A scoreboard of coefficients still forming holds any PRB with the same stream and PRB number.
     - ``coefficients``
   * - DR-8
     - medium
     - Wide formats need more bits per PRB than the beats of one PRB bring from the FIFO, and nothing after d0 can wait.
     - The front end assembles each whole PRB in one of two buffers before its first beat enters d0.
     - ``formats`` at both lane settings
   * - DR-9
     - high
     - Macro read stages are short and arithmetic stages long, so the stage delays spread over more than 20% of the period.
     - Macro read data is registered with only the bank select, and every stage of the fixed-latency path is planned at 280 to 440 ps.
     - Stage-balance script on the placed and the routed database
   * - DR-10
     - high
     - The planned 52% counted cells against the core less macros, while the flow's option counts the macros, and the cell area estimate was low.
     - The project defines utilization without the macros, sizes the core itself and measures it in CI.
     - Floorplan check script in CI
   * - DR-11
     - medium
     - One IR-drop run with one source point per bump covers one copy of four, at less than full load.
     - Grid to M9 with the supply pins there, bump pads as sources, each copy's offset checked, the saturated workload as the power run.
     - IR-drop runs at four offsets (not run yet)
   * - DR-12
     - medium
     - One coefficient register drives 34 partial-product cells and one exponent bit 40 to 58 loads.
     - Two coefficient copies per lane and one exponent register per component.
     - Fan-out script on the placed and routed netlist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 7 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A half-range comparison of symbol keys made every section after a long pause, or after one wrong frame number, late for up to a second.
     - Only keys 1 to 28 symbols (1 to 2 slots) behind are late. Any other key restarts tracking and starts a new slot.
     - ``tracking``
   * - R2-2
     - high
     - A slot sweep under record back-pressure dropped PRB sums that it had already cleared, and the PRB of a record was not identified.
     - The sweep reads and clears a word only when the record FIFO can take it, and a slot record carries every PRB in order behind a header with the slot key.
     - ``backpressure``
   * - R2-3
     - medium
     - Nothing said whether duplicate or late sections were summed.
     - Only placed PRBs with a clear arrival bit are measured. Late sections and duplicate PRBs are counted and dropped before d0.
     - ``tracking``
   * - R2-4
     - medium
     - A symbol could close while its last PRBs were still in the correlator, so their terms joined the next symbol.
     - A close passes down the pipeline as a marker behind the symbol's PRBs, and the record is made when the marker reaches the sums.
     - ``tracking``, ``coefficients``
   * - R2-5
     - medium
     - A ring reset during a commit that waits behind a long packet could load reset values into the core.
     - The core applies a commit only while the request is present, and copies data from a holding register that no reset changes.
     - ``resets``
   * - R2-6
     - medium
     - The last slot of a finite run was never swept and sent.
     - The close command also sweeps the current slot and sends its record.
     - ``slots``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 7 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC-1
     - high
     - The fixed latency was counted from d0, but the specification counts it from the decompressor output register. A PRB that the issue queue held behind a forming coefficient or a slot sweep reached d0 two or more edges after that register, so its write came 18 edges after it or later.
     - Every decision that can make a PRB wait is taken on its tag while its samples are still compressed in the assembly buffer, and each admitted beat is decompressed into d0, which is the decompressor output register (``u_issue/u_decompressor``). Nothing after d0 waits.
     - ``scripts/check_latency.tcl`` on the synthesized netlist, which measures from d0 in the decompressor and fails on the netlist of the old front end (R17: 13 cycles from the last beat, 16 from the first), and the fixed-latency check of ``make bench`` and ``make bench-lanes4`` through holds and sweeps
   * - RC-2
     - high
     - The stage window of 162.8 ps could not close with the old schedule: the macro stages planned at about 300 and 430 ps, and the longest placed stage was 772.6 ps, with no room for more stages within 16 cycles on the wider core.
     - The path was planned again from the placed wire lengths of the frozen outline as 13 stages after the last beat, with logic after each macro read (bank select and recode) and the light stages filled (plan, Fixed-latency path).
     - The stage-balance table of R11 (three placements) and the stage-balance check on the routed database. Open: R17's routed spread is 237.1 ps, against R08's 413.7 ps
   * - RC-3
     - medium
     - The integration notes said that the pass-through delays the bus by two cycles in every state, but its 576 flops are scan flops and load chain data while ``scan_en`` is high.
     - Full scan is kept. The integration notes say that the bus carries chain data during shift and is two cycles late again from the second ``core_clk`` edge after ``scan_en`` falls, and that the trace memory must not take writes while any copy shifts.
     - The scan shift simulation (``scripts/scan_flush.sh``), which observes ``pass_out`` during and after shift
   * - RC-4
     - medium
     - The pattern RAM stood in the band of the 288 first-stage pass-through registers beside the west bank and pushed about 80 of them out of their pins' rows. The floorplan script took an accumulator bank when it found no RAM named as the pattern RAM.
     - The pattern RAM stands in the strip above the west bank, toward the ring pins that load it, and the floorplan stops with an error when no RAM is named as the pattern RAM.
     - R12: congestion by region and pass-through slack on the global routes, and the floorplan stopping on a netlist whose pattern RAM was renamed
   * - RC-5
     - medium
     - Leaf buffers were enlarged on the global routes after the last hold steps, so a hold path launched at a larger leaf lost the delay that the leaf saved, and no later step repaired it.
     - Slow leaves are sized in the clock-tree stage before any hold repair, and on the global routes before the hold steps there.
     - Hold at FF on the routed database, in sign-off timing of the whole run (R17: +4.7 ps at FF in both modes)
   * - V-1
     - high
     - At 3 lanes the first beat of a PRB reached the accumulator write 19 cycles after it left d0, more than the 16 that the specification allows.
     - 13 stages after the last beat, so the first beat of a PRB is written 16 cycles after d0 at 3 lanes and 15 at 4 lanes.
     - The first-beat figure of ``scripts/check_latency.tcl``, which fails above 16 and was seen to fail on the 19-cycle netlist, and the fixed-latency check of the bench
   * - V-2
     - medium
     - The stage plan was made at 3 lanes. At 4 lanes the lane stages carry a wider sum, and their spread was not known.
     - None yet. The lane stages use the same number of carry-save levels at both settings, read from the RTL.
     - The 4-lane build of R17's commit placed with a spread of 240.7 ps (longest d4 and d10 at 790 ps, shortest d7 at 549.7 ps, placed WNS -1.6 ps), about as wide as the 3-lane build's routed 237.1 ps. Open with the stage balance
   * - V-3
     - low
     - A placed spread near the 162.8 ps window leaves nothing for the tree, the hold buffers and the routed wires, which R08 showed add about 60 ps.
     - None yet. The placed spread of R11's attempt 3 is 156.6 ps and rose to 190.7 ps on its global routes.
     - Open: the routed spread of R17 is 237.1 ps, 80.5 ps over the placed spread of R11's attempt 3
   * - V-4
     - low
     - Each PRB's power sum passes through two hold registers while the next PRB's power forms. Too shallow a hold would give one PRB's power to the next, and only back-to-back PRBs of different power show it.
     - The hold depth was worked through for both lane settings (plan, Fixed-latency path). The bench counts back-to-back summed PRBs of different power, and the slot records check both sums.
     - The fixed-latency check's pair count in ``make bench`` and ``make bench-lanes4`` (for example 2,183 pairs in ``workload`` at 3 lanes)

Changes since the review
------------------------

RC-4 covers the move of the pattern RAM, and the size is the corrected plan (plan, Size). The side keep-outs of the macros (6.48 um for pin access), the pass-through columns beside the coefficient banks and the pacing of the close command's symbol records have not had a case-by-case review and stand as open review items.
