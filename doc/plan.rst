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

Each domain synchronizes its own reset pin with a two-stage synchronizer. No flip-flop has an asynchronous reset, because no ASAP7 scan flop has one. The synchronized reset is registered once at the top for each unit and once more inside the unit, so no reset net spans the block in one cycle. A domain is therefore in reset from 4 cycles after its pin falls up to the fourth rising edge of its clock after the pin rises. The interface specification says what each reset does to the other domain.

Units and data flow
-------------------

Data flows from the ingest pins on the south edge to the record pins on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``rfha_front``
     - Parses headers at any byte alignment, selects the stream, pushes section payload into the ingest FIFO, and assembles each whole PRB, still compressed, in one of two buffers
   * - ``rfha_issue``
     - Computes symbol and slot keys, applies the slot check, tracks open symbols with the arrival bitmap, drops late and duplicate PRBs, stores admitted PRBs compressed, holds PRBs whose coefficient is still forming, and decompresses each PRB as 12/``LANES`` beats into the d0 register
   * - ``rfha_datapath``
     - Reference correlator with the pattern RAM and the reciprocal, coefficient store, ``LANES`` measurement lanes and the PRB accumulator
   * - ``rfha_record_out``
     - Slot and symbol record FIFOs and the record port
   * - ``rfha_control``
     - Ring node, staging registers, commit crossing, core settings, counters and snapshot
   * - ``rfha_pass_through``
     - Two register stages of the 288-bit trace bus

The d0 register is the decompressor output register. Every decision that can make a PRB wait is taken on its tag while its samples are still compressed: the slot check, the duplicate test, the hold while a coefficient for the same stream and PRB is still forming, and the hold of the first PRB of a newer slot while the accumulator sweeps the old one. Once a PRB starts, the decompressor cuts one beat a cycle out of the stored PRB in its issue stage and writes the decompressed beat into d0 in the next cycle. Nothing after the issue stage waits, so everything from d0 on runs at a fixed latency and never stalls.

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

Size
----

The specification estimates the block at about 52,000 placed cells. At 3 lanes the design measures close to three times that, and the plan takes the size that run R08 measured (RTL of 1d04107). The figures below come from ``scripts/check_cells.tcl`` on R08's placed and routed databases and from the sign-off size check on R08's netlist.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Figure
     - Cells
     - Source
   * - Estimate of the specification
     - 52,000
     - placed cells
   * - Synthesized
     - 147,986
     - R08 netlist, sign-off size check
   * - Planned placed cells
     - 150,500
     - R08 placement (150,494), rounded
   * - Routed
     - 176,144
     - R08 after the clock tree, hold repair and routing

The cell check reads the planned figure from this table and fails when a run places more than 110% of it (165,550 cells). Change the figure here only. The sign-off size check keeps its own ceiling of 1.5 times the 104,000 cells in the locked limits, which allows at most 156,000 synthesized cells. Cells that the flow adds after placement (clock tree, hold and repair buffers) are reported apart and do not count against the plan.

The check sorts the cells by their master and by the names that the flow gives the cells it adds. Because every ASAP7 scan flop has only an inverted output, most flops drive an inverter. Such an inverter is counted at the flop's output even where a repair or hold buffer sits between them. The mapped netlist does not mark adders, so only the XOR, XNOR and majority cells count as sum and carry cells, and the carry-lookahead and Booth selection gates count as other logic.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Kind (R08)
     - Placed
     - Routed
   * - Flops (all scan flops)
     - 27,238
     - 27,238
   * - Inverters at flop outputs
     - 13,427
     - 13,427
   * - Clock gates
     - 188
     - 188
   * - Sum and carry cells (XOR, XNOR, MAJ)
     - 17,583
     - 17,583
   * - Other logic gates
     - 73,560
     - 73,560
   * - Buffers and other inverters from synthesis
     - 15,979
     - 15,964
   * - Tie cells
     - 10
     - 10
   * - Port buffers
     - 788
     - 788
   * - Repair buffers and gate copies
     - 1,721
     - 1,931
   * - Clock tree buffers and inverters
     - 0
     - 3,525
   * - Hold buffers at scan inputs
     - 0
     - 18,550
   * - Hold buffers of the stock repair
     - 0
     - 3,341
   * - Hold buffers at memory inputs
     - 0
     - 39
   * - Total
     - 150,494
     - 176,144

Hold buffers are 21,930 of the routed cells (12.5%), and most of them delay scan inputs. Without the hold and repair buffers the routed design has 152,283 cells.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit (R08)
     - Flops
     - Placed cells
   * - ``rfha_front``
     - 5,772
     - 39,803
   * - ``rfha_issue``
     - 3,306
     - 12,217
   * - ``rfha_datapath``
     - 13,159
     - 74,042
   * - of which the lanes (3)
     - 4,497
     - 28,748
   * - of which the reference correlator
     - 7,480
     - 38,658
   * - of which the PRB accumulator
     - 441
     - 2,829
   * - of which the rest of the datapath
     - 741
     - 3,807
   * - ``rfha_record_out``
     - 1,381
     - 4,446
   * - ``rfha_control``
     - 3,034
     - 16,016
   * - ``rfha_pass_through``
     - 576
     - 576
   * - Top level (reset registers and synchronizers, port buffers, repair buffers outside the units)
     - 10
     - 3,394

These tables describe R08. Units that are restructured later change them, and the cell check prints the same tables for any run it reads.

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

A PRB's last beat reaches the accumulator write 13 cycles after it leaves d0, counted as clock edges from the edge that loads d0 to the edge that writes the accumulator bank (``scripts/check_latency.tcl``). A PRB's beat k of B therefore takes 13 + (B - 1 - k) cycles, so its first beat takes 16 cycles at 3 lanes and 15 at 4 lanes, within the specification's 16. Nothing after d0 waits, so these figures are fixed. Pipeline registers carry their stage in the name, and ``scripts/check_stage_balance.tcl`` groups them by it. A stage's delay is its longest path into a register or memory pin of that stage at the slow corner with ideal clocks, counted from the clock edge and including the clock-to-output and the setup time. A macro read is a stage of its own as well, from the macro's clock pin to the first register. The specification requires these delays to lie within 162.8 ps of each other on the routed database.

Synthesis maps every path only to fit the period, and timing repair leaves a path with positive slack alone, so a stage could end anywhere between the delay of its logic and 788.8 ps (the period less the setup uncertainty). The flow therefore holds every path from ``core_clk`` into a stage endpoint (the stage registers and the inputs of the coefficient and accumulator banks) to a stage window of 680 ps, counted as the stage-balance check counts it, with ``set_max_delay`` in every flow stage (``set_stage_window`` in ``flow/setup.tcl``). Each repair then shortens a longer stage as it mends a setup miss. The window binds the flow only, and sign-off reads the modes' SDC. Stages are planned full, at 600 to 680 ps at placement. The wires and the macros fix the lower end: the coefficient bank's address crosses about 200 um from d0, a macro's clock-to-output is 240 ps and its setup 50 ps, and the PRB sums need a carry-propagate add behind two carry-save levels. Placement and routing moved single stages by up to 58 ps in run R08, so the placed spread should stay near 105 ps. These figures of R08's placement set the plan:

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
   * - 16-bit carry-propagate add
     - about 250 ps
   * - Wire with the buffers that repair adds
     - about 100 ps for each 100 um

The table gives each stage's work on the product and error path and on the power path at 3 lanes, the stage delay that the placement of run R11 measured (attempt 3), and the delay on R21's routed database. Since R11 the error square of d8 is Booth radix-4, recoded in d8 from six copies of the error that d7 registers, and the accumulator's write copy of ``error_high_d12`` carries the overflow of its top bits, so the write stage no longer ORs them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 11 11

   * - Stage
     - Product and error
     - Power
     - Placed (ps)
     - R21 routed (ps)
   * - d1
     - d0 drives the coefficient bank pins through the read select, and the bank reads at the d1 edge
     - Samples into the lane copies, square constant
     - 717.1
     - 629.8
   * - d2
     - Bank read, bank select, slot-tag check, Booth recode
     - Square rows, 19 to 6
     - 659.7
     - 607.6
   * - d3
     - Digits to each lane's copies, product constants
     - Rows 6 to 2, add of the low 16 bits
     - 681.2
     - 624.6
   * - d4
     - Booth rows and three carry-save levels, 13 to 4
     - Add of the high 16 bits, scaling, lane terms to three rows
     - 753.9
     - 653.9
   * - d5
     - Rows 4 to 2 and the product add
     - Three rows to two and the add
     - 666.2
     - 647.9
   * - d6
     - Exponent shift, clamp, round borrow, grid flags and the slicer's upper byte for each case
     - PRB sum, then held
     - 760.4
     - 600.7
   * - d7
     - Slicer choice and the error, registered in six copies with its sign and negate flags
     -
     - 745.0
     - 601.9
   * - d8
     - Booth recode of the error and the square rows, 18 to 8
     -
     - 617.4
     - 564.8
   * - d9
     - Rows 9 to 2, add of the low 16 bits
     - 
     - 646.4
     - 635.0
   * - d10
     - Add of the high 16 bits, scaling, lane terms to three rows. Accumulator read address.
     -
     - 649.8
     - 711.8
   * - d11
     - Low 18 bits of the PRB sum: two carry-save levels with the running sum, and the add
     -
     - 667.4
     - 621.1
   * - d12
     - High 17 bits of the PRB sum. Accumulator bank read, bank select, and the low 18 bits of both accumulator adds.
     - Both halves taken from the hold
     - 656.9
     - 676.2
   * - d13
     - High 14 bits of both accumulator adds, saturation and the bank write
     -
     - 737.5
     - 679.7

The macro reads placed at 603.8 ps (accumulator) and 605.9 ps (coefficient), so R11's placed spread is 156.6 ps. That is within the 162.8 ps, but above the 105 ps that would leave room for later stages. On R11's global routes the hold buffers on the accumulator write data lengthened d13 to 795.8 ps and the spread to 190.7 ps. On R21's routed database the spread is 147.1 ps (``scripts/check_stage_balance.tcl``), within the 162.8 ps, with d10 the longest and d8 the shortest stage.

The accumulator splits its read-modify-write around the bank. A PRB's last beat addresses its bank from d9, the bank reads at the d11 edge, the read stage adds the low halves, and the write stage adds the high halves and writes at the d13 edge. The write follows the read by two cycles and PRBs are at least 3 cycles apart, so the next PRB's read is at the d14 edge or later, after the write, and a PRB that hits the same word as the one before it reads the sum just written. The assertion in ``rfha_accumulator`` checks that two reads are at least 3 cycles apart. The read stage's two low adds are modules of their own (``rfha_carry_add``), which synthesis maps for their own delay. Mapped with the rest of the accumulator, they were relaxed up to the module's longest path, because ABC sees the bank's read data at time zero and not 240 ps after the edge.

Each PRB's power sum is complete in d6 for one cycle and passes through two hold registers, the first loaded when the PRB's last beat leaves d6 and the second when it leaves stage 6 + B. The second holds the sum from an edge between 12 - B and 11 until B cycles later, so it is stable at the d12 edge at which the read stage takes both halves, and the next PRB's sum cannot reach it before. The datapath unit bench sends back-to-back PRBs of different power at 3 and 4 lanes.

At 4 lanes the lane terms need one carry-save level more. It is taken in the stages that reduce the lane terms to three rows (d4 and d10), so the PRB sums keep the same two levels at either lane count. The specification's window is judged at 3 lanes, the lane count that is built, and the 4-lane build has not been placed.

Floorplan
---------

The outline was fixed at RTL freeze: a core of 192.024 x 268.920 um inside a die of 196.344 x 273.240 um (53,649 um2), with a 2.16 um margin. It gives the frozen netlist 52% utilization at a height of 1.4 times the width. The 2048x39 coefficient macros are 166.6 um tall, which sets the aspect. The floorplan script builds exactly this outline and never sizes it again, so cells added later (clones, hold and repair buffers) raise the utilization inside it.

Utilization in this project is the standard-cell area at global placement (the scan netlist with taps and ties) over the core area less the macro footprints. It is not the figure of OpenROAD's ``initialize_floorplan -utilization`` or of sign-off's ``utilisation_pct``, which both count the macros. The floorplan script reports it against the 52% fixed at freeze (51.99% for the frozen netlist, run R12). The RTL changes since freeze made the netlist smaller, so R17 fills the frozen core to 49.05%. The floorplan check at global placement fails above 53%, which the 4-lane build (53.50%) exceeds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - Placement
   * - Coefficient banks
     - One flush with the west core edge, mirrored (MY) so its pins face east, one flush with the east edge (R0), both centred vertically
   * - Arrival bitmap
     - Flush with the south edge below the west bank, east of the pass-through column and west of the ingest pins, mirrored (MY) so its pins face east
   * - Pattern RAM
     - In the north-west corner above the west bank, flush with the west core edge and level with the accumulator banks, mirrored (MY) so its pins face east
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

No macro other than the coefficient banks stands in the band of the pass-through pins, which spans the height of the banks, so the rows just inside the west bank are free for the first-stage registers and the bank's pins face open rows. The floorplan script finds the pattern RAM by the word "pattern" in its instance name and stops with an error when no 256x64 RAM carries it, rather than place an accumulator bank there.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps (M5 also over the macros, whose supply pins are on M4), and M7, M8 and M9 straps, with the block's supply pins on M9. The IR-drop analysis takes the chip's assumed bump pads (16 um, each rail on a 50 um pitch) as sources, at each of the four copies' offsets.

Scan
----

Scan flops replace the plain flops after the floorplan. The 16 chains are stitched by location after global placement, so that placement and its checks see whole chains, stitched again once the placement stage has made any register copies, and stitched again once the clock tree is built. The second stitch takes each domain's leaf buffers in serpentine strips and chains the flops of each leaf in turn, starting from the flop nearest to the previous one. Only the hop from one leaf to the next then sees the skew between two leaf buffers, and the hops inside a leaf need no hold buffer.

Chain 15 holds the ``ring_clk`` flops (994) and chains 0 to 14 the ``core_clk`` flops (27,707 in R21, with the register copies), so no chain mixes clock domains and no lockup latch is needed. The core chains differ by one flop at most (1,847 or 1,848 in R21). The chains must follow two rules:

- Every chain keeps to one clock domain.
- The longest chain holds at most 5% more flops than an even split of all scan flops over the 16 chains. With R21's 28,701 scan flops the split is 1,793.8 and the limit 1,883, against 1,848.

ASAP7's scan flop has only an inverted output, so the chains invert at each flop. Clock gates open in shift mode through their test enable, which is ``scan_en``. A chain never ends on the first stage of a synchronizer.

Register clones
---------------

The specification allows a datapath register at most 24 loads. A datapath register is a flop of ``rfha_front``, ``rfha_issue``, ``rfha_datapath``, ``rfha_record_out`` or ``rfha_pass_through``, or any register whose name carries its stage (``_dN``), except reset registers and flops that drive a clock pin. Its loads are the input pins and output ports that its output reaches through buffers and inverters, the scan input of the next flop in its chain included, because a buffer tree does not shorten a wide select.

The placement stage can clone the wide registers after its first design repair, when the loads are placed and their slacks are known. It does so when ``clone_wide_registers`` is 1 in ``flow/settings.tcl``, which it is not in the sign-off flow (see below). The stage takes a datapath register with more than 23 loads only if its clock comes from a clock gate, its D input is not tied and its D input is not fed from a memory's read data. For each such register, ``flow/clone.tcl`` does the following:

#. It removes the register's buffer tree and any copies that an earlier pass made.
#. It finds the loads that feed, through logic or a clock-gate enable, the D pin of a cloned register in the same register loop. These loads stay on the register.
#. It splits the other loads by location into groups of at most 22, cutting the loads' box across its longer side again and again.
#. It keeps the loop loads, or else the group with the worst slack, on the register itself and gives every other group a copy of the flop, with the same master, clock, D and scan enable.
#. It places each copy at the centre of its loads and of its D driver, where a load with less than 50 ps of slack counts up to eight times, so that the copy lands beside its critical loads. Loads that were reached through an odd number of inverters get one inverter at each copy.

Note that the limits sit one load below the specification's at each step. With its scan hop a copy drives 23 loads, and so does every register that is left alone, so a gate clone of later timing repair cannot take a register over 24.

The three exclusions follow from sign-off's comparisons (R14). The equivalence check cannot match a copy of a register with a tied D input. The RTL comparison finds no partner for a copy of a register that loads every cycle, and every register fed from such a copy then fails. It matches the copies of gated registers, but in its random runs the copies of ``exponent_d2``, which is loaded from the coefficient banks' read word, started apart from their register. A loop is cut only where a name is the same in both designs, so no register loop may run through copies alone.

A copy is named after its register with ``_cloneN`` (``read_set[0]$_DFF_P__clone12``), and the register keeps its placed fan-out and number of copies as database properties. Every copy's D pin is a new load on the flop that drives it, so the stage repeats its search until no register that it may clone is over the limit. The chains are stitched again by location with the copies in them, and a second design repair buffers the new nets before setup repair.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Placed database (R14, attempts on the RTL of a85d017)
     - Stage of R14
     - Attempt 3
   * - Registers cloned
     - 606
     - 283
   * - Copies
     - 1,331
     - 544
   * - Datapath flops over 24 loads through buffers
     - 0
     - 307
   * - Worst datapath fan-out through buffers
     - 23
     - 2,086
   * - Sign-off RTL comparison
     - fails, 12,639 registers without a match
     - fails, 26 of 64 random runs
   * - Setup WNS and TNS at placement
     - -152.1 ps, -11.13 ns
     - -148.4 ps, -11.15 ns

The registers that the stage may not clone were the open part of the fan-out target. Most were free-running selects of wide multiplexers (``read_set`` of the symbol sums with 2,086 loads, ``coef_index`` of the reciprocal, the read pointers of the symbol sums, ``stream`` of the parser), and the copies of gated registers did not pass the comparison either: in its random runs the copies of ``prb_tag`` in the PRB assembly started apart from their register. ``clone_wide_registers`` therefore stays 0, and the copies are written in the RTL instead.

Copies in the RTL
~~~~~~~~~~~~~~~~~

Every datapath register that R17's fan-out list showed over the limit has copies in the RTL, one for each group of its loads. A copy is a register of its own with the ``keep`` attribute, loaded from the same value under the same clock and enable as its original, so synthesis neither merges it back nor changes the behaviour. A wide select is registered as a one-hot code, one copy for each slice of the data that it steers, so that each select bit drives one gate per result bit instead of a multiplexer tree. Where a Booth digit steers a whole row, it is registered already recoded, one copy per product and half row. Each copy is named after its register with a word that says which loads it takes (``read_set_select``, ``fill_copy``, ``shift_right_copy_e2``).

The copies are scanned like every other register, and the sign-off comparisons see them in both designs, since they come from the RTL. They are not in the clone report, which lists only the copies that the placement stage makes, so the fan-out check's list is the record of what is left. The d0 tag goes to the reference side as two copies of its decoded fields (``d0_tag_copy``), one for the coefficient store's bank pins and one for the scoreboard and the pattern RAM side of the correlator, which also shortens the path to the bank address. On R21's placement two flops remain over 24, the sign copies of the symbol sums' shifter at 27 loads each (R17: 592, worst 2,086), see the R21 record.

Synthesis can fold a register term into every bit of a multiplexer, so that each bit's AND-OR gate takes the same product of the register and one other signal, and the register then drives one load for each bit. The placement stage takes such products out again before its first repair (``flow/shared_products.tcl``), for each datapath register over the 24 loads of the fan-out target, counted through buffers and inverters as the own check counts them. Where at least three AND-OR gates of such a register take its product, at one polarity, with the same other signal (followed up through buffers), one AND2x4 forms the product once, placed among those gates, and each of them becomes the gate with one product fewer (AO221 to AO211, AO22 to AO21, AOI221 to AOI211, AOI22 to AOI21), which takes the AND2 at its single input. No gate's function changes. Buffers of the register's tree that are left without loads are removed, and the stage's legalization places the new and rewritten gates. A register over the limit without such a group is left to the own fan-out check. ``flow/eco_fanout.tcl`` does the same on a routed database, with every other cell locked and only the changed nets routed again (``make fanout-eco``, from ``5_4_hold.odb`` to ``5_5_fanout.odb``); the build does not run it.

``make clone-report`` (also part of ``make handoff``) writes the clone report from the final database. It lists each cloned register with its placed fan-out before cloning, its number of copies and the fan-out of the register and of each copy. ``scripts/check_clones.tcl`` fails when any datapath flop drives more than 24 loads through buffers and inverters, when a copy is clocked from another port or fed from another D source than its register, and when a register has fewer copies than the stage made.

Clock tree and hold
-------------------

Both trees are built from the placed registers, with wires estimated on M5 and buffers of 4 to 12 drive strengths, clusters of up to 20 sinks within 30 um, and a BUFx12 root. The memories' clock pins are taken off the nets before the tree is built. Afterwards each memory clock pin gets a buffer of its own, a copy of the nearest leaf buffer that clocks registers, driven from the input of the buffer one level above that leaf. The memory is then clocked about one buffer delay ahead of that leaf's registers (18 ps at the slow corner in R18a), which meets part of the 50 ps hold time of the bank inputs with the clock instead of with delay buffers on paths that are also long. No full leaf carries a memory's clock pin as well.

The builder hangs each clock gate on the register tree like a register, so the registers behind a gate tend to be clocked early. Delay buffers in front of a gate's clock pin bring the mean arrival at its registers to within 15 ps of the ungated registers' mean. A gate whose registers are more than 15 ps late moves one level up its tree, onto the input net of the buffer that drives it, unless its enable has less than 50 ps of setup slack, because the enable path pays for every picosecond by which the gate is clocked earlier. The constraints are then read again with the wires estimated, so that port budgets count from a register at the built tree's mean arrival, and once more on the global routes. The stage window (see Fixed-latency path) is taken off while the gates are balanced and while the constraints are read again, and set again after: both read clock arrivals from path tags, and with the window set each ``core_clk`` tag names its 5,629 endpoints, which made the tree stage take 7,881 s in run R25 against 1,094 s without the window. The window constrains no clock arrival and no gate's enable.

Once the gates are balanced, the scan chains are stitched again by leaf (see Scan), and every leaf buffer whose registers see edges slower than 70 ps at the slow corner takes the next larger buffer, to hold the clock pins under 60 ps at the typical corner. Leaves are sized before any hold repair, in the clock tree stage and again on the global routes, because a larger leaf clocks its registers earlier and takes hold margin from the paths that they launch.

Hold is repaired to a margin of 15 ps in this order, because the scan paths would otherwise take their delay at register outputs that also start setup paths:

#. Every SI pin under the margin gets a delay buffer on a net of its own, in rounds until none is left.
#. Every memory input under the margin gets a delay buffer on its short path, at the pin of that path with the most setup slack that leaves 30 ps after the buffer's cost of 40 ps, in rounds until none is left. That pin is usually a gate input of a low data bit, ahead of the point where the long saturation path joins.
#. The stock repair then mends the remaining hold misses without spending setup slack.
#. On the global routes, after the leaf sizing, every register or memory input under the margin gets a delay buffer on a net of its own. A memory input takes it on the short path as in the second step. A register input takes it at the first pin of its short path, counted back from the endpoint, that has 70 ps of setup slack, and keeps its miss when no pin has.

The margin covers the extraction's shortfall against the global-route estimate. On R08's routes the flow's extraction read less hold slack than the global-route estimate by 1.8 ps at the median, 12.9 ps at the 99th percentile and 24.5 ps at worst, over the 38,316 endpoints within 40 ps, and 53 of the 58 endpoints that failed after extraction had less than 15 ps on the global routes. What the margin leaves is for the ECO stage on the routed database. ``scan_en`` is left out of the flow's hold repair, since sign-off holds it constant in both modes and a tester changes it only with the clocks stopped.

Routed ECO
~~~~~~~~~~

The routed database can still miss hold and slew by a few picoseconds where the extracted wires differ from the estimates that the repairs before routing used. The ``5_3_eco`` stage mends these misses by swapping cells for other threshold flavours of the same footprint, so that no wire changes and the routes stay as they are. It applies the swaps of ``5_2_eco`` and reads the SPEF that ``5_2_eco`` extracted in its own session, because extracting and then saving in one session reorders the routed wires, which breaks DRC and LVS.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Miss
     - Swap
   * - Hold
     - For each endpoint with less than 3 ps of hold slack at either corner, the cell nearest the endpoint on its worst hold path that is not yet RVT takes the RVT flavour, the launching register included, unless that cell's outputs have less than 40 ps of setup slack. The endpoint's own cell is never changed. Up to four rounds are run, and a round that leaves worse hold is taken back.
   * - Slew
     - The driver of each pin over the slew limit takes the SLVT flavour, unless its outputs have less than 10 ps of hold slack. The SLVT share stays under the specification's 28%.

Clock-tree cells, clock gates and latches keep their flavour. A net driven by a tie cell has no driver arc, so no swap reaches it.

A hold miss that no swap can mend needs a buffer. The ``5_4_hold`` stage gives every endpoint that still misses hold at either corner after the swaps one BUFx2 of the regular flavour, which adds about 13 ps at FF and 30 ps at SS. It goes at the first pin of the short path, counted back from the endpoint, that has 40 ps of setup slack, or for a memory input at the pin of that path with the most setup slack. Every other cell is locked while the buffers are legalized, and only the split nets are routed again. The stage saves the database before it extracts the new wires, for the reason above. When no endpoint misses it saves the database unchanged. Its detailed route can stop with DRT-1231 at a pin that has lost its access point, on a cell that the ECO did not touch, which the stage does not yet mend.

The finish stage fills the rows and extracts the result in a session of its own.

Routing markers
~~~~~~~~~~~~~~~

The detailed router counts the markers of its own iterations, while the sign-off's routing check runs the router's checker afresh over the finished layout, so it can mark a broken rule that the router's last iteration did not count. The flow's results also differ between machines of the same kind from the global routes on, so such a marker can appear in one build and not in another. ``make signoff`` therefore runs the sign-off's routing check alone on the finished layout first (``make route-check``). Where it lists violations, the routed ECO stage (``flow/route_eco.tcl``) takes each listed place, runs the router's checker in a box that reaches 2 um beyond it, and routes the signal nets of its markers there, and the nets that the list names, again: their wires are destroyed, their guides kept, and the detailed router routes them beside the untouched nets. The stage stops if a place gives no signal net or if the router ends with a violation; otherwise it saves the final database, writes the DEF, netlist and extraction again, and the GDS and bump files are made again before the whole run. The detailed route on the routed block can stop with DRT-1231 at a pin that the ECO did not touch, because the routed wires around it leave the pin no access point; ``make route-eco`` then starts the stage again with that pin's net routed again as well, for up to four attempts. The router's checker run bare over the whole block is not used to find such markers, because there it also marks places that the sign-off's routing check does not count. A routing failure that the sign-off does not list in its violations (an open, which its report names) is not mended by this stage and stops ``make route-check``.
