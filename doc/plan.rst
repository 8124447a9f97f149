Rajah-FHA design plan
=====================

Rajah-FHA is the fronthaul IQ analyzer of a split-7.2 radio-access test ASIC. It takes O-RAN U-plane packets over eCPRI from one 50 Gb/s port MAC, keeps up to eight selected eAxC streams of one 273-PRB carrier, decompresses their samples and measures every resource element against the configured constellation. It is hardened once as a flat ASAP7 block, ``rajah_fha``, and the chip places four copies in a row from west to east.

This plan covers the structure, clocking, pipeline, memories, budgets and floorplan. What is seen at the ports and registers is in the interface specification, and the unit boundaries are in the unit plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Period
     - Pin
     - Clocks
   * - ``core_clk``
     - 813.8 ps (1228.8 MHz)
     - south edge
     - everything except the ring node and the staging registers
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - north edge
     - ring node, staging registers, commit request side

``core_clk`` is ten times the 122.88 MHz sample-rate base of NR. ``ring_clk`` is asynchronous to it. Only three kinds of signal cross between them: the commit request and acknowledge (two-stage synchronizers), the group held for a commit (stable while the request is up, so qualified by it), and the counter snapshot (stable while the ring reads it). The core-in-reset flag crosses to the ring through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 16 30

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - Timed as
   * - ``func``
     - 813.8 ps
     - 10 ns
     - 0
     - the operating block
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 16 scan chains shifting at 100 MHz

Resets
------

Each domain synchronizes its own reset pin with a two-stage synchronizer. No flip-flop has an asynchronous reset, because no ASAP7 scan flop has one. The synchronized reset is registered once at the top for each unit and once more inside the unit, so no reset net spans the block in one cycle. A domain is therefore in reset from 4 cycles after its pin falls until 4 cycles after it rises. The interface specification says what each reset does to the other domain.

Units and data flow
-------------------

Data flows from the ingest pins on the south edge to the record pins on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``rfha_front``
     - Parses headers at any byte alignment, selects the stream, pushes section payload into the ingest FIFO, assembles each whole PRB in one of two buffers and decompresses it
   * - ``rfha_issue``
     - Computes symbol and slot keys, applies the slot check, tracks open symbols with the arrival bitmap, drops late and duplicate PRBs, holds PRBs whose coefficient is still forming, and issues each admitted PRB as 12/``LANES`` beats into the d0 register
   * - ``rfha_datapath``
     - Reference correlator with the pattern RAM and the reciprocal, coefficient store, ``LANES`` measurement lanes and the PRB accumulator
   * - ``rfha_record_out``
     - Slot and symbol record FIFOs and the record port
   * - ``rfha_control``
     - Ring node, staging registers, commit crossing, core settings, counters and snapshot
   * - ``rfha_pass_through``
     - Two register stages of the 288-bit trace bus

The front end is the only place that may wait. Everything after the d0 register runs at a fixed latency and never stalls. The issue unit holds a PRB while a coefficient for the same stream and PRB is still forming, and holds the first PRB of a newer slot while the accumulator sweeps the old one.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Use
     - Organization
   * - fakeram7_2048x39
     - 2
     - Equalizer coefficients
     - Bank = stream[2], address = {stream[1:0], PRB}, word = valid, slot tag, exponent, Q, I
   * - fakeram_256x64
     - 1
     - Reference patterns
     - Two sets of 103 words, 24 bits a PRB
   * - fakeram_256x64
     - 2
     - PRB accumulators
     - Bank = PRB[0], address = PRB[8:1], word = error sum, power sum
   * - fakeregfile_128x64
     - 1
     - Arrival bitmap
     - Address = {stream, open-symbol slot, word}, 64 PRBs a word, write mask sets bits

Every macro's read data is registered before any wide fan-out. Their Liberty is typical only, so timing derates them by 10%, and every figure that rests on them is an estimate.

Throughput
----------

At 3 lanes the block takes one PRB every 4 cycles, or 3.69 GRE/s at 1228.8 MHz. A full port at 9-bit block floating point carries 2.7 GRE/s (50 Gb/s over 224 bits a PRB of 12 REs). The ingest port brings 8 bytes a cycle, or 78.6 Gb/s, and a 9-bit PRB is 28 bytes, so the front end must turn 3.5 beats into a PRB within 4 cycles, including the headers. The sustained workload measures 4.00 cycles a PRB (bench run ``workload``).

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Derivation
   * - Period
     - 813.8 ps
     - 1228.8 MHz
   * - Setup and hold uncertainty
     - 25 ps and 8 ps
     - specification
   * - On-chip variation
     - 5% early and late
     - cells and wires; 10% on the macros
   * - Register-to-register logic
     - about 600 ps
     - period less uncertainty, scan flop clock-to-output (80 to 95 ps at SS) and setup
   * - Ingest input after the pin
     - 424 ps
     - 813.8 - 365 - 25
   * - Record output before the pin
     - 464 ps
     - 813.8 - 325 - 25
   * - Pass-through at each edge
     - 379 ps
     - 813.8 - 410 - 25
   * - Stage-balance window
     - 162.8 ps
     - 20% of the period

Fixed-latency path
------------------

From the d0 register to the accumulator write the latency is fixed at 16 cycles, the most allowed, counted as clock edges from the edge that loads d0 to the edge that writes the accumulator bank (``scripts/check_latency.tcl``). Pipeline registers carry their stage in the name, and ``scripts/check_stage_balance.tcl`` groups them by it. A stage's delay is its longest path into a register or memory pin of that stage at the slow corner with ideal clocks, counted from the clock edge and including the clock-to-output and the setup time. A macro read is a stage of its own as well, from the macro's clock pin to the first register. The specification requires these delays to lie within 162.8 ps of each other on the routed database.

The schedule is planned from the placement of run R08 on the frozen outline, at 3 lanes. These figures of that placement set it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Delay
   * - Macro clock-to-output, derated
     - 240 ps
   * - Macro setup
     - 50 ps
   * - Scan flop clock-to-output and setup
     - 110 to 160 ps together
   * - One carry-save level of a lane, with its fan-out
     - about 90 ps
   * - 32-bit carry-propagate add
     - about 350 ps
   * - Wire with the buffers that repair adds
     - about 100 ps for each 100 um

The macros fix the lower end. A read stage that carried only the bank select would stay near 360 ps, as R08's accumulator read did (358.9 ps routed), so every macro stage carries logic after the read or before the write. The window is planned at 470 to 600 ps at placement. That leaves about 30 ps of the 162.8 ps for the change between placement and routing, which moved single stages by up to 58 ps in R08.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Stage
     - Work at 3 lanes
     - Planned (ps)
   * - d1
     - The d0 tag drives the coefficient bank pins through the read and write select, so the bank reads at the d1 edge. Samples into the lane copies, the power square constant, tags.
     - 520
   * - d2
     - Coefficient bank read, bank select, the two product constants and the slot-tag check. Power square rows, 19 to 6.
     - 550
   * - d3
     - Coefficient word to the lanes and Booth recode into each lane's copies. Power rows 6 to 2.
     - 560
   * - d4
     - Booth product rows and one carry-save level, 13 to 9. Power add.
     - 470
   * - d5
     - Product rows 9 to 2. Power scaling and the carry-save sum over the lanes.
     - 525
   * - d6
     - Product add, 30 bits. Power add over the lanes.
     - 540
   * - d7
     - Exponent shift by steps of 4 and the range flags. Power sum of the PRB.
     - 510
   * - d8
     - Fine shift, clamp, the round borrow flags and the slicer's decision flags (above, inside and below the grid).
     - 560
   * - d9
     - Slicer subtraction and the error
     - 500
   * - d10
     - Error square rows, 19 to 9
     - 570
   * - d11
     - Error square rows, 9 to 2
     - 565
   * - d12
     - Error square add, 32 bits
     - 490
   * - d13
     - Error scaling and the carry-save sum over the lanes. Accumulator read address.
     - 550
   * - d14
     - Low 18 bits of the PRB error sum, with their carry
     - 480
   * - d15
     - High 17 bits of the PRB error sum. Accumulator bank read, bank select, and the low 16 bits of both accumulator adds with their carries.
     - 560
   * - d16
     - High 16 bits of both accumulator adds, saturation and the bank write
     - 560

Compared with the schedule of R08, the coefficient bank reads one cycle earlier, because its address comes straight from d0 instead of from a register of its own. R08's d1 (764.6 ps routed) came from the coefficient write address, which passed the scoreboard's field select. The write side now starts from registers, and the cycle that the address register took goes to the read, whose path to the lanes (742.1 ps in R08) is cut in two. The PRB error sum is split into a low and a high half one cycle apart, so that the accumulator add can be split around the bank: the low halves are added in the read stage and the high halves in the write stage. The old lane add and PRB sum (R08's d14 and d15) become these two halves. R08's product constant (d4) is formed in d2, and the slicer's decision flags move from d9 to d8.

The accumulator timing is unchanged. A PRB's last beat addresses its bank from d12, the bank reads at the d14 edge, and the sum is written at the d16 edge. Because PRBs are at least 3 cycles apart, the next PRB's read is at the d17 edge or later, after the write, so a PRB that hits the same word as the one before it reads the sum just written. The assertion in ``rfha_accumulator`` checks that two reads are at least 3 cycles apart. Each PRB's power sum is complete in d7 and held until the write stage.

At 4 lanes the sum over the lanes needs two carry-save levels in d5 and d13, so those two stages are about 90 ps longer. The specification's window is judged at 3 lanes, which is the lane count that is built.

Floorplan
---------

Utilization in this project is the standard-cell area at global placement (the scan netlist with taps and ties) over the core area less the macro footprints. It is not the figure of OpenROAD's ``initialize_floorplan -utilization`` or of sign-off's ``utilisation_pct``, which both count the macros. The floorplan script therefore sizes the core itself from the synthesized cell area (with the measured growth from the scan swap) for 52% and a height of 1.4 times the width. The 2048x39 coefficient macros are 166.6 um tall, which sets the aspect. With the cell area of run R02 (23,445 um2 at global placement) the core is 196.8 um wide and 275.7 um tall. The outline is fixed at RTL freeze, not before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - Coefficient banks
     - One flush with the west core edge, mirrored (MY) so its pins face east, one flush with the east edge (R0), both centred vertically
   * - Arrival bitmap
     - Flush with the south edge beside the ingest pins, pins east
   * - Pattern RAM
     - Mid-height beside the west bank, pins east
   * - Accumulator banks
     - Back to back at the north edge, pins facing outward
   * - Keep-outs
     - 2.16 um above and below each macro, 6.48 um at its sides for pin access; core margin 2.16 um
   * - Pass-through
     - Pins on M4 at a 0.576 um pitch over the height of the banks, ``pass_in_data[0]`` lowest and the control bits on top. Each first-stage register sits in its pin's row just inside the west bank, each second-stage register just inside the east bank, so the 288 nets cross the middle on M6.
   * - North pins
     - M5 at a 0.48 um pitch, from the west: scan, record, ring
   * - South pins
     - M5: ``ingest_tdata``, ``ingest_tkeep``, ``ingest_tlast``, ``ingest_tuser``, ``ingest_tvalid``, ``ingest_tready``, ``core_rst_n``, ``core_clk``

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps (M5 also over the macros, whose supply pins are on M4), and M7, M8 and M9 straps, with the block's supply pins on M9. The IR-drop analysis takes the chip's assumed bump pads (16 um, each rail on a 50 um pitch) as sources, at each of the four copies' offsets.

Scan
----

Scan flops replace the plain flops after the floorplan, and 16 chains are stitched by location after global placement. Chain 15 holds the ``ring_clk`` flops (992) and chains 0 to 14 the ``core_clk`` flops (1,749 or 1,750 each), so no chain mixes clock domains and no lockup latch is needed. The ring chain cannot be balanced with the others without mixing domains, which is an open item. ASAP7's scan flop has only an inverted output, so the chains invert at each flop. Clock gates open in shift mode through their test enable, which is ``scan_en``.

Clock tree and hold
-------------------

Both trees are built from the placed registers, with wires estimated on M5 and buffers of 4 to 12 drive strengths, clusters of up to 20 sinks within 30 um, and a BUFx12 root. The memories' clock pins are taken off the nets before the tree is built and hung on the nearest leaf afterwards, so that they are clocked with the registers and not ahead of them. The constraints are then read again, so that port budgets count from the built tree.

The builder hangs each clock gate on the register tree like a register, so the registers behind a gate tend to be clocked early. Delay buffers in front of a gate's clock pin bring the mean arrival at its registers to within 15 ps of the ungated registers' mean.

Hold is repaired in this order, because the scan paths would otherwise take their delay at register outputs that also start setup paths:

#. Every SI pin that misses hold by less than a 10 ps margin gets a delay buffer on a net of its own, in rounds until none is left.
#. The stock repair then mends the remaining hold misses without spending setup slack.
#. On the global routes, the SI pins and the memory inputs get the same treatment again. A memory input is delayed only while its setup slack is at least 30 ps.

On the global routes, leaf buffers whose registers see edges slower than 70 ps at the slow corner take the next larger buffer, to hold the clock pins under 60 ps at the typical corner. ``scan_en`` is left out of the flow's hold repair, since sign-off holds it constant in both modes and a tester changes it only with the clocks stopped.
