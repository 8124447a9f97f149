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

From the d0 register to the accumulator write the latency is fixed at 16 cycles, the most allowed, counted as clock edges from the edge that loads d0 to the edge that writes the accumulator bank (scripts/check_latency.tcl, run R02). Pipeline registers carry their stage in the name, so the stage-balance script groups them. The macro reads that join the path set the window: a macro's clock-to-output is about 240 ps after the derate and its setup about 55 ps, so the accumulator read stage comes to about 300 ps and the add-and-write stage to about 430 ps, and every other stage is planned at 280 to 440 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work at 3 lanes
   * - d1
     - Samples into lane-local registers, tags, coefficient address to the banks
   * - d2
     - Coefficient bank read; square rows of \|y\|\ :sup:`2` (19 to 6 rows)
   * - d3
     - Bank select and Booth recode into each lane's coefficient copies; power rows 6 to 2
   * - d4
     - Booth product rows and one carry-save level; power add
   * - d5
     - Product rows 9 to 2; power scaling and lane carry-save sum
   * - d6
     - Product add (30 bits); power lane sum
   * - d7
     - Exponent shift by 4-bit steps; PRB power sum complete
   * - d8
     - Fine shift, clamp and round borrow flags
   * - d9
     - Slicer and error
   * - d10 to d12
     - \|e\|\ :sup:`2` rows and add
   * - d13, d14
     - Error scaling and lane sum
   * - d15
     - PRB error sum over the beats; accumulator read data registered with the bank select
   * - d16
     - Saturating add into the accumulator write

The power path runs beside the coefficient read and is held per PRB until the error sum is ready. Measured on the placed design of run R02 (before this schedule and before timing repair) the worst stage delays ranged from 405 to 1,120 ps, so the stage balance is open.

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

Scan flops replace the plain flops after the floorplan, and 16 chains are stitched by location after global placement and again once the placement stage has made the register copies. Chain 15 holds the ``ring_clk`` flops (992) and chains 0 to 14 the ``core_clk`` flops (1,749 or 1,750 each in R08, 1,870 or 1,871 with the copies of R14), so no chain mixes clock domains and no lockup latch is needed. The ring chain cannot be balanced with the others without mixing domains, which is an open item. ASAP7's scan flop has only an inverted output, so the chains invert at each flop. Clock gates open in shift mode through their test enable, which is ``scan_en``.

Register clones
---------------

The specification allows a datapath register at most 24 loads. A datapath register is a flop of ``rfha_front``, ``rfha_issue``, ``rfha_datapath``, ``rfha_record_out`` or ``rfha_pass_through``, or any register whose name carries its stage (``_dN``), except reset registers and flops that drive a clock pin. Its loads are the input pins and output ports that its output reaches through buffers and inverters, the scan input of the next flop in its chain included, because a buffer tree does not shorten a wide select.

The placement stage clones the wide registers after its first design repair, when the loads are placed and their slacks are known. For each datapath register with more than 23 loads, ``flow/clone.tcl`` does the following:

#. It removes the register's buffer tree and any copies that an earlier pass made.
#. It splits the loads by location into groups of at most 22, cutting the loads' box across its longer side again and again.
#. It keeps the group with the worst slack on the register itself and gives every other group a copy of the flop, with the same master, clock, D and scan enable.
#. It places each copy at the centre of its loads and of its D driver, where a load with less than 50 ps of slack counts up to eight times, so that the copy lands beside its critical loads. Loads that were reached through an odd number of inverters get one inverter at each copy.

Note that the limits sit one load below the specification's at each step. With its scan hop a copy drives 23 loads, and so does every register that is left alone, so a gate clone of later timing repair cannot take a register over 24.

A register whose D input comes from a tie cell holds a constant, and the stage leaves it alone and reports it, because the equivalence check cannot match a copy of it. R14 found one, ``multiple_s1[59]`` in the sample unpacker (bit 14 of seven times an 11-bit scale), with 31 loads. It fails the fan-out check until the constant bit leaves the RTL.

A copy is named after its register with ``_cloneN`` (``read_set[0]$_DFF_P__clone12``), and the register keeps its placed fan-out and number of copies as database properties. Every copy's D pin is a new load on the flop that drives it, so the stage repeats its search until no register is over the limit. The copies of a downstream register are then driven by the copies of the upstream one. The chains are stitched again by location with the copies in them, and a second design repair buffers the new nets before setup repair.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Placed database
     - R08
     - R14
   * - Registers cloned
     - none
     - 787
   * - Copies
     - none
     - 1,813
   * - Datapath flops over 24 loads
     - 770
     - 1
   * - Worst datapath fan-out through buffers
     - 2,086
     - 31 (the constant register)
   * - Setup WNS and TNS at placement
     - -7.4 ps, -0.01 ns
     - +1.0 ps, 0
   * - Standard-cell area at placement
     - 22,616 um\ :sup:`2`
     - 23,007 um\ :sup:`2`

The equivalence check of sign-off matches the copies with their registers, and passes on R14's placement. Its comparison of the final netlist with the RTL does not yet pass with the copies (R14 record), so the clones are an open item of sign-off.

``make clone-report`` (also part of ``make handoff``) writes the clone report from the final database. It lists each cloned register with its placed fan-out before cloning, its number of copies and the fan-out of the register and of each copy. ``scripts/check_clones.tcl`` fails when any datapath flop drives more than 24 loads through buffers and inverters, when a copy is clocked from another port or fed from another D source than its register, and when a register has fewer copies than the stage made.

Clock tree and hold
-------------------

Both trees are built from the placed registers, with wires estimated on M5 and buffers of 4 to 12 drive strengths, clusters of up to 20 sinks within 30 um, and a BUFx12 root. The memories' clock pins are taken off the nets before the tree is built and hung on the nearest leaf afterwards, so that they are clocked with the registers and not ahead of them. The constraints are then read again, so that port budgets count from the built tree.

The builder hangs each clock gate on the register tree like a register, so the registers behind a gate tend to be clocked early. Delay buffers in front of a gate's clock pin bring the mean arrival at its registers to within 15 ps of the ungated registers' mean.

Hold is repaired in this order, because the scan paths would otherwise take their delay at register outputs that also start setup paths:

#. Every SI pin that misses hold by less than a 10 ps margin gets a delay buffer on a net of its own, in rounds until none is left.
#. The stock repair then mends the remaining hold misses without spending setup slack.
#. On the global routes, the SI pins and the memory inputs get the same treatment again. A memory input is delayed only while its setup slack is at least 30 ps.

On the global routes, leaf buffers whose registers see edges slower than 70 ps at the slow corner take the next larger buffer, to hold the clock pins under 60 ps at the typical corner. ``scan_en`` is left out of the flow's hold repair, since sign-off holds it constant in both modes and a tester changes it only with the clocks stopped.
