Rajah-FHA verification
======================

The block is verified against a Python reference model that was written from the interface specification alone. The model reads the same packet bytes and ring frames as the block and predicts every record word, every ring response and every counter, bit for bit. A case generator turns a sequence of ring accesses, packets, commits and resets into vector files, and the self-checking testbench plays them into ``rajah_fha`` and compares what comes out.

The model is transaction level. It handles one packet, one ring frame or one reset at a time, in the order that the case gives, and takes every PRB to the end before the next one starts, as the specification states for the block. Nothing in it depends on ``LANES``.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``model/rfha_model.py``
     - The model: arithmetic, decompression, parser and drop rules, slot check, symbol tracking, correlation, measurement, records, counters, register map, commits and both resets
   * - ``model/packets.py``
     - Builders for Ethernet, VLAN, eCPRI, the application header and sections, PRB packing in every format, reference patterns, and IQ scenarios (channel gain and phase slope, noise from a seeded generator, QPSK to 256QAM points)
   * - ``model/caselib.py``
     - Case building blocks: synchronization of the two streams, ring helpers that take their expected responses from the model, and the vector writer
   * - ``model/make_cases.py``
     - The runs, written into ``tests/cases/NAME/``
   * - ``tests/test_model.py``
     - Unit tests of the model's arithmetic and rules
   * - ``tests/cases/``
     - Generated vector files, committed with the generator

Regenerate the vectors after any change to the model or the cases, and run the unit tests:

.. code-block:: sh

   python3 model/make_cases.py
   python3 tests/test_model.py

The generator takes no input and uses a fixed seed, so two runs give identical files. It prints the length of each run, estimated with 4 ring cycles (49 core cycles) for every ring frame and 10 ring cycles for every status poll. The bench runs a case with ``+test=NAME``.

Vector files
------------

Every file is ``$readmemh`` text. The first line is a comment saying that the file is generated, the next data line holds the number of data lines that follow, in the same width, and comment lines (``//``) may appear anywhere. The ingest and control files have 96-bit lines with the operation code in bits 95:92. The two streams run side by side in the bench and meet only at marks.

.. list-table:: ``ingest.hex``
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Operation
     - Meaning
   * - 1
     - BEAT
     - Offer one beat until it is taken. Bits 63:0 are ``ingest_tdata``, 71:64 ``ingest_tkeep``, 74 ``ingest_tlast`` and 75 ``ingest_tuser``. Bits 91:88 give the number of PRBs whose last byte is in this beat.
   * - 2
     - IDLE
     - Hold ``ingest_tvalid`` low for bits 31:0 cycles
   * - 3
     - WAIT
     - Wait until the control stream has passed its mark bits 15:0
   * - 4
     - MARK
     - Every beat before this line has been taken. Marks 0xF001 and 0xF002 open and close the throughput window.
   * - 5
     - GAPS
     - From here on, drop ``ingest_tvalid`` for one cycle after every bits 15:0 beats taken (0 for none)
   * - 15
     - END
     - End of the stream

.. list-table:: ``control.hex``
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Operation
     - Meaning
   * - 1
     - WRITE
     - Ring write with hop count bits 71:64, address 47:32 and data 15:0. The response status must equal bits 57:56.
   * - 2
     - READ
     - Ring read of address 47:32. The status must equal bits 57:56, and the data ANDed with the mask in bits 31:16 must equal bits 15:0.
   * - 3
     - WAIT_COMMIT
     - Read ``status`` until bit 0 is low, failing after 1,000 reads. With bit 16 set, the first read starts bits 3:0 ring cycles after the commit frame, and the reads follow each other on every free ring cycle (a frame every four cycles) without waiting for their responses. Every read, including those still in flight when one shows bit 0 low, must show bit 0 or bit 2 set.
   * - 4
     - WAIT
     - Wait until the ingest stream has passed its mark bits 15:0
   * - 5
     - MARK
     - Pass mark bits 15:0
   * - 6
     - CORE_RESET
     - Hold ``core_rst_n`` low for bits 15:0 core cycles. With bit 16 set, drive it low and go on with the next operation. With bit 17 set, release it. With bit 18 set, the reset meets traffic: a record that it cuts is not an error, and when the reset ends the bench takes the first bits 47:32 slot records and bits 63:48 symbol records as done, whether they arrived whole, cut or not at all.
   * - 7
     - RING_RESET
     - Hold ``ring_rst_n`` low for bits 15:0 ring cycles
   * - 8
     - TREADY
     - Drive ``record_tready`` from the 32-bit pattern in bits 31:0, bit *i* mod 32 in cycle *i*
   * - 9
     - DRAIN
     - Wait until the ingest stream is at a WAIT or at its end and no record word has been seen for bits 15:0 core cycles
   * - 10
     - RAW
     - Drive ``ring_in_valid`` from bit 16 and ``ring_in_data`` from bits 15:0 for one ring cycle
   * - 11
     - EXPECT_FRAME
     - The next frame on the ring output has header 47:32, address 31:16 and data 15:0
   * - 12
     - EXPECT_QUIET
     - No frame leaves the ring output in the next bits 15:0 ring cycles
   * - 13
     - CHECK_RECORDS
     - Exactly bits 15:0 slot records and bits 31:16 symbol records have arrived so far
   * - 14
     - SYMBOL_DROPS_ALLOWED
     - From here on a symbol record may be missing, and those that arrive must be an in-order subsequence of the expected ones
   * - 15
     - END
     - End of the run. The bench drains and checks that every expected record arrived.

``slot_records.hex`` and ``symbol_records.hex`` hold the expected record words in order, 64 bits a line, 274 words for each slot record and three for each symbol record. The bench splits the record port by the type field of each first word and compares each type in order, together with ``record_tlast`` on the last word of every record.

How a case keeps the bench and the model in step
------------------------------------------------

A case is written as one sequence of steps. Where the sequence passes from packets to ring work, the ingest stream sets a mark and waits, and the control stream waits for that mark, does its work and sets the mark that releases the ingest stream. A commit of settings therefore lands between two known packets, and the model applies it at the same point.

Some steps need the block to be idle as well: a close, a counter snapshot, a pattern load, and a core reset, which would otherwise cut a record in half. Before these the control stream drains the record port. The quiet time is 200 cycles plus 4 cycles for every PRB in the last 512 ingest beats, and at least 400 cycles. This covers a full ingest FIFO of up to 4 KiB. After each drain the control stream checks the record counts. The ``commits`` run also loads pattern words beside traffic, without a drain, but only words that no reference PRB in the block reads, so the order of the load and the traffic does not change the outcome.

Every counter snapshot is followed by reads of both halves of all 18 counters, so a stuck or inverted bit in either half shows.

Four effects depend on exact timing, and the cases handle them as follows:

- The symbol record FIFO holds four records, and a record that finds it full is dropped. The generator places every close on the earliest possible timeline (3 cycles a PRB, 1 cycle a close, a slot record holding the port for 274 cycles) and, wherever a fifth record could be waiting, it drains the port before the packet that would cause it.
- The close command waits for the symbol record FIFO to empty before each close, so it loses no record, and no case allows drops for it. Drops are allowed only in the ``backpressure`` run, where traffic closes meet a slow record port. The counters ``symbol_records`` and ``symbol_records_dropped`` are read there with a mask of zero.
- A commit written while the core is just leaving a reset could be answered with status 1. After every core reset the control stream first reads ``id`` and a staging register, and only then commits. Every control stream also starts with eight quiet ring cycles, because frames that start within three ring cycles after the ring reset are discarded.
- The core-in-reset status reaches the ring a few ring cycles after ``core_rst_n`` falls. After a CORE_RESET that holds the reset, the control stream therefore waits eight quiet ring cycles before its next frame.

Every run begins with a two-beat packet tail, because the bench starts with a core reset and the parser drops beats up to the first ``ingest_tlast``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 57 16 14

   * - Run
     - What it covers
     - Review findings
     - Length (cycles)
   * - ``workload``
     - All eight streams at 9-bit block floating point without udCompHdr, ``ingest_tvalid`` always high and packets back to back. One reference symbol (103 pattern words, one value) and one data symbol of 273 PRBs per stream, 16QAM and 64QAM with noise. The window between marks 0xF001 and 0xF002 holds 12 of the 16 packets. The bench prints ``FIGURE cycles_per_prb`` from it and fails above 4.04, the rate of 3 lanes with 1% for the window edges, which 4 lanes also meet.
     - throughput, power activity
     - 51,300
   * - ``formats``
     - Block floating point at 9, 12 and 14 bits, no compression, modulation compression at 1 to 4 bits with ``mod_scale``, both from udCompHdr (a new format in every section) and from the stream settings (recommitted for every slot). Sections start at every byte lane, packets with and without VLAN tag follow back to back, and PRBs with large exponents saturate on decompression.
     - DR-8
     - 21,800
   * - ``measure``
     - Every modulation with its unit-power gain, signal-to-noise ratios from 12 to 36 dB, eight streams and 12 data symbols a slot summed into each PRB word at full scale and at -24 dBFS without saturation, then ``err_shift`` 3 and ``pwr_shift`` 0 at -30 dBFS. A second reference symbol per slot gives drift terms. Uncompressed uniform samples at 256QAM follow, with coefficient gains from about 0.3 to 4 and quotients up to 2,047. Eight slots without shifts each carry one stream, with one full-scale RE in every data PRB at a position that moves across the 12 REs, so that the sums use their top bits and still do not saturate. Two slots of full-scale samples on every stream then run with ``err_shift`` 9 and ``pwr_shift`` 8.
     - DR-6
     - 42,200
   * - ``tracking``
     - Every row of the tracker table, duplicates within and across packets, out-of-order sections, missing counts against ``expected_prbs`` 20, the frame number wrapping from 255 to 0, jumps of 28 and 29 symbols ahead, 28 and 29 symbols behind, a pause and resume 150 frames on, one wrong frame number, and a reference symbol closed by a jump right behind its own packet. Single-PRB sections in falling order then give 4 to 9 out-of-order sections in a symbol, 272 in a symbol of all 273 PRBs, and 511 (saturated) in a symbol that takes three such passes, where the duplicate count saturates too.
     - DR-3, R2-1, R2-3, R2-4
     - 24,800
   * - ``slots``
     - Three streams skewed across a slot change, sections of the upper PRBs first, sections one and two slots late, a section three slots behind taken as newer, PRB 272 of one stream followed by PRB 0 of the next, six back-to-back hits on the word of PRB 7 and on one bank behind a FIFO filler, and a close that sweeps the last slot.
     - DR-1, DR-2, R2-6
     - 16,800
   * - ``coefficients``
     - Single-PRB reference and data packets in turn behind a FIFO filler, estimates of magnitude 1, 24, 2,048 (quotient saturates) and near 2\ :sup:`20`, exponents from 3 to 37, a slope chain across sections with a missing PRB, an invalid coefficient and an out-of-order section, drift within a slot and against the slot before, a saturating slope term and sum, coefficients one and two slots old, and every coefficient invalid after a core reset. An exact estimate then gives exponent 18 and data REs whose equalized parts are exactly -32768.5, -32767.5 and 32767.5 before rounding, in both parts and at every RE position.
     - DR-7, R2-4
     - 18,900
   * - ``backpressure``
     - Four streams over five slots with ``record_tready`` patterns of 1 in 2, 1 in 4, 1 in 8 and 2 in 32 during the sweeps, then bursts of symbol closes while the port is slow. Every slot record must arrive whole, and symbol records may drop.
     - R2-2
     - 26,000
   * - ``ring``
     - Reset value of every register, a write and read-back of every read-write register with distinct values, all ones into narrow fields, writes to read-only registers, reads of ``commit``, and reads and writes outside the map.
     - register map
     - 16,600
   * - ``commits``
     - Frames with hop counts 1, 3 and 255 and with the response bit set, a frame built from raw words, malformed runs of 1, 2, 4 and 7 words, every kind of unknown commit code, commit busy while a paused packet holds the parser, and commits of eAxC ID, mask, static format and modulation for one stream while the other streams keep flowing. A packet with the old eAxC ID is then unselected. With every symbol a reference symbol, the pattern words of symbols 7 to 13 are loaded (twice, the first time with other values) while symbols 1 to 6 of four streams flow, then those of symbols 0 to 6 while symbols 7 to 13 flow, and the next slot uses the new words. Last, ``status`` is read on every free ring cycle across the completion of 16 closes, with one to four streams open, and of 16 selector commits of entry 0. Every second selector commit is written while a packet of stream 0 is paused after five beats, and the packet goes on 2 or 3 ring cycles later. The first read starts 0 to 3 ring cycles after the commit, so the reads meet each kind of completion at every phase, and no read may show the commit neither busy nor completed. Each selector commit changes the eAxC ID, and the next packet under the new ID is measured.
     - DR-5
     - 55,400
   * - ``resets``
     - A core reset with the ingest paused in mid-packet and a commit waiting (the commit completes after the reset, the rest of the packet is dropped by the resync and counted), a ring frame and an ingest beat in the first cycle after the reset, settings recommitted from the kept staging registers, then a ring reset of 16 ring cycles while a commit waits behind a paused 273-PRB packet, a frame in the first ring cycle after it (discarded) and traffic that shows the core kept its settings. A core reset is then held in mid-packet with a commit waiting: ``status`` reads 3, a snapshot commit is refused as busy, and the rest of the packet is offered and held off until the reset ends. A second core reset is held with the ring idle: ``status`` bit 1 is set, staging writes go on, setting and close commits return status 1 and an unknown code returns status 3. Then a close is written while stream 0 pauses inside a section, the ring is reset for 16 cycles (``status`` bit 0 stays high), a new selector is staged, the packet goes on while the ring polls bit 0, and the selector commit that follows is applied: the next slot's packets under the new eAxC ID are measured and one under the old ID is unselected. After a snapshot, a core reset meets traffic: a 273-PRB packet of a new slot starts the sweep, and the reset comes while the slot record leaves at one word in eight cycles and the ingest waits inside the packet. ``record_tready`` is high from just before the reset, the rest of the packet is offered through the reset and the clear, and the traffic after it is measured from cleared banks. Last, the ring is reset while a frame passes through the node, a frame in the last ring cycle of a second reset is discarded, and a write in the first ring cycle after a third reset ends is served. The final snapshot does not check ``resync_beats``, because it depends on the cycle in which the reset met the packet.
     - DR-4, R2-5
     - 36,200
   * - ``drops``
     - Every header drop reason (EtherType with and without VLAN, two VLAN tags, eCPRI revision, concatenation and message type, payload size, eAxC ID unmatched or disabled, payloadVersion, subframeId, slotId, symbolId, a packet that ends inside its header), six malformed sections among good ones, unsupported formats in the last section, a section header and a section running past the payload end, a packet ending inside its payload, padding, the MAC error flag and a packet without sections. Then sections with no known length: numPrbu 0 from startPrbu 273, 300 and 1023 with block floating point, no compression and modulation compression, each from the stream settings and from udCompHdr, udCompMeth 2, 3 and 7, and a stream whose ``comp_method`` is 3. For each of these the payload end moves from inside the section header to 16 bytes after it. At 8 and 16 bytes after the header's first byte, where the end falls on the header's own byte lane, the header is also placed with and without a VLAN tag and behind one or two PRBs, and the packet ends at the payload end or 3 bytes later. Sections whose header or PRBs run past the payload end follow in four formats. The bytes after each dropped section repeat a valid section header. Every such packet is followed by one that must be taken and measured, and a snapshot after each form checks ``packets_accepted``, ``drop_malformed`` and ``measured_prbs``.
     - parser rules
     - 40,000

The lengths are the generator's estimates in core cycles and include the 2,100-cycle clear after every core reset. All runs together come to about 350,000 cycles. The bench's own count, in its summary line, is within 15% of these, except for ``backpressure``, where the slow record port adds about 10,000 cycles.

Resets
------

At every core reset the bench checks that ``ingest_tready`` and ``record_tvalid`` are low from 8 cycles after ``core_rst_n`` falls until 4 cycles after it rises, and that ``ingest_tready`` then stays low for more than 2,000 cycles, since the specification gives the clear as about 2,100 cycles. At every ring reset it checks that ``ring_out_valid`` is low from 8 ring cycles after ``ring_rst_n`` falls until 3 cycles after it rises. A record that a core reset cuts fails the run, except where the control stream allows it. Every run starts with both resets. The ``resets`` run covers each reset and each port that it affects as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Reset
     - Alone
     - In traffic
     - First cycle after it ends
   * - Core, at ``ingest_*``
     - A 100-cycle pulse and two held resets, while the ring serves frames and keeps its staging registers
     - A pulse while a 273-PRB packet is part-way through the port and the sweep holds the front end, and two held resets inside paused packets
     - The rest of the packet is offered in every cycle through the reset and the clear, so a beat waits at the port in the first cycle after the reset (``ingest_tready`` must be low then)
   * - Core, at ``record_*``
     - As above
     - A pulse while a slot record leaves at one word in eight cycles. The words before the cut must match, and the next records must follow the cleared state.
     - ``record_tready`` is high from just before the pulse, and no word may appear before new traffic makes one
   * - Ring, at ``ring_*``
     - Four 16-cycle resets while the core keeps running on its settings
     - A reset while a commit waits behind a paused packet, one while a close runs, and one whose pin falls as a frame passes through the node
     - A frame that starts in the first ring cycle after the reset ends (its first word sampled on the fifth rising edge after ``ring_rst_n`` rises) is served. Frames that start on the first and on the fourth edge are discarded.

Fixed-latency check
-------------------

``make bench`` and ``make bench-lanes4`` also compile ``tb/rfha_latency_check.sv``. It is bound into ``rfha_datapath``, where it watches the d0 register (``d0_tag``), and into every ``rfha_sram_256x64`` wrapper under ``u_accumulator``, where it watches the bank writes. It checks two rules in every run:

- The beats of a PRB leave d0 on consecutive cycles, beat 0 first, with ``last_beat`` on beat 12/``LANES`` - 1.
- Every data PRB that the accumulator sums writes its word exactly 13 clock edges after the edge that loaded its last beat into d0, and beat *k* of its *B* = 12/``LANES`` beats exactly 13 + *B* - 1 - *k* edges after it left d0. The 13 is the figure of the design plan (Fixed-latency path), held in the localparam ``LATENCY`` of the check.

A write one edge early or late is matched to its PRB and fails with the latency it measured. A data PRB without a usable coefficient writes nothing and is counted as not written. The check also counts the pairs of summed PRBs that left d0 back to back (*B* cycles apart) with different received power, because a power hold that is too shallow would give one PRB's power to the other, and the slot records check both sums. It prints its counts at the end of each run. The sign-off bench cannot hold this check, because it must not reach inside the design and it also runs on the netlists.

Counted from the first beat, the path takes 16 cycles at 3 lanes and 15 at 4 lanes, within the specification's 16.

To see the check fail, run a bench run with ``+latency_edges=12`` or ``+latency_edges=14``. The ``slots`` run then stops at the write of its first PRB, for example with ``beat 0 of PRB 0 of stream 0 written 16 edges after it left d0, not 15`` (commit a85d017).

.. list-table:: Fixed-latency check, ``make bench`` and ``make bench-lanes4`` at commit a85d017
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 3 lanes
     - 4 lanes
   * - Runs passed
     - 11 of 11
     - 11 of 11
   * - Writes checked, at 13 edges after the last beat
     - 9,163
     - 9,163
   * - Latency after the first beat
     - 16 edges
     - 15 edges
   * - Data PRBs not written
     - 2,071
     - 2,071
   * - Back-to-back pairs of different power (``workload``)
     - 2,183
     - 1,120

Back-to-back pairs occur in ten of the eleven runs at both settings, all but ``ring``. In the seven runs without a core reset before their last snapshot, the writes and the PRBs not written equal the ``measured_prbs`` and ``stale_coefficient_prbs`` that the bench reads at the end (``slots``: 706 and 150). The counts of writes and of PRBs not written are the same as on the 16-stage RTL of 1d04107, whose check passed at 16 edges (commit 8d4d352).

Scan shift simulation
---------------------

``scripts/scan_flush.sh DATABASE`` writes the netlist of a placed or routed database, traces every chain back from its ``scan_out`` port, and simulates the netlist in Verilator with cell models built from the Liberty files. Each chain shifts a marker and a 0011 pattern on its own clock, and its ``scan_out`` must show the pattern after exactly the traced number of flops, with the traced polarity.

The script also traces each of the 288 pass-through outputs back to its second-stage flop and finds that flop's place in its chain. While ``scan_en`` is high, ``pass_in_data`` and ``pass_in_ctrl`` change randomly in every cycle, and every ``pass_out`` bit must carry the chain data at its flop's place. Then ``scan_en`` falls, and ``pass_out`` must equal ``pass_in`` of two cycles earlier in each of 62 cycles. The pass-through therefore carries scan data during shift, as the integration notes state.

On the routed database of R09 (script of commit b084627) all 16 chains pass, the 288 outputs lie on chains 13 (100) and 14 (188), and none of the 268,616 shift samples and none of the 62 functional cycles differ. With one output's position moved by one flop in the traced table, 732 shift samples differ and the run fails. Compared with ``pass_in`` three cycles back, all 62 functional cycles differ.

Unit tests
----------

``tests/test_model.py`` checks the rounding helper on ties of both signs, saturation, every compression format against the packet builder, the choice of block floating-point exponent, the coefficient against 1/H for several gains, the coefficient fields (invalid on a zero estimate, saturated quotient, small exponents), the slicer, the measurement sums with and without shifts, the tracker rows and window edges with wrap, the slot check, that duplicates are not summed, coefficient staleness, header drops, truncation, a section with no known length at every payload end up to 16 bytes after its header, the ring node (hop counts, response bit, unknown and read-only addresses), commits across a paused packet with each reset, a held core reset (status bits, status 1 and 2 on commits, the waiting commit applied at the release), a close that waits for a paused section, and a close that outlives a ring reset. It runs under pytest or as a plain script, and prints one line for each test.

Readings of the specification
-----------------------------

The model takes these readings where the specification leaves room:

- A section with an unsupported width of a known method is skipped by its size from the table's formula (1 + 3 x width bytes a PRB for block floating point, 3 x width otherwise). A section with an unknown udCompMeth has no size, so it and the rest of the packet are dropped, counted once.
- Header checks are made in byte order, and the first one that fails gives the counter. A packet that ends before its application header is complete counts in ``drop_malformed``, and a subframeId above 9 counts there too.
- A packet that ends inside its payload counts in ``packets_accepted`` and once in ``drop_malformed``.
- ``mac_errors`` counts a flagged packet whatever its other outcome. The cases flag only accepted packets.
- The reference bit of a symbol record is that of the section that opened the symbol, and the ``expected_prbs`` used for its missing count is that of the section that closes it. The ``commits`` run changes ``ref_mask`` while symbols are open, and no case changes ``expected_prbs`` then.
- A commit refused with status 1, 2 or 3 starts nothing, so ``status`` bit 2 keeps its value.
- ``status`` bit 2 is cleared when a commit starts and by a ring reset. The cases read it only after WAIT_COMMIT, or in a WAIT_COMMIT that reads on every free ring cycle.
- ``status`` bit 0 falls only once the commit has completed, so without a ring reset no read after an accepted commit shows bits 0 and 2 both low.
- The slope term needs the previous reference PRB of the stream to be PRB *p* - 1 of the same symbol key. A closed symbol ends the chain.
- The pattern RAM is not cleared by a core reset, but the cases load it again before they use it.
- A close written while the ingest pauses inside a section that has let in a PRB starts after that section's last PRB, before the next section.

Surviving mutants
-----------------

The sign-off command's mutation check left five mutants alive at the bars it sets in the run of design, bench, coverage and mutants on commit 24d5777 (27 of 30 killed overall, 18 of 20 in control logic). Each was worked through again on the RTL of commit c23cf39 and later. None has a test that fits the bench's 40 s, and two are equivalent at the ports. The same run on commit b9aee94 killed 28 of 30 overall and 19 of 20 in control logic, and its three survivors are the first, second and fourth of the table. The runs on the RTL of R20 (b45aa04), R21 (3228af6) and R22 (e7fe99d) gave the same figures and the same three survivors. The other two were not among their survivors and stay listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why it survives
   * - ``rfha_ring_registers``, the address decode of a counter's high half stuck at 0 (counter 11, ``tracker_restarts``)
     - Not equivalent, too slow to reach. The counter adds one for each restart, and the ring cannot preset it. A restart needs a key two or more slots away that still passes the slot check, so every restart costs a slot change and its 274-word sweep, which allows at most eight restarts in 274 cycles. The high half is first nonzero after 65,536 restarts, at least 2.24 million cycles. The bench simulates about 20,000 core cycles a second (14.6 s for the eleven runs of about 297,000 cycles in the run on commit 24d5777), so such a run would take about 110 s, while all runs together must stay under 40 s. A stress case measured 792 restarts in 41,348 cycles.
   * - ``rfha_counters``, bit 15 of counter 11's snapshot stuck at 0
     - Not equivalent, too slow to reach, for the same reason: 32,768 restarts, at least 1.12 million cycles (about 55 s at the same rate).
   * - ``rfha_record_out``, ``symbol_pop`` inverted in the symbol FIFO's count
     - Equivalent. The mutant differs only when a symbol record enters an empty FIFO, where the empty flag reads 1 for one cycle too long. The beat sequencer reads that flag only to release a close marker when no PRB is in flight, and every symbol record is pushed 35 cycles after the marker that made it, when 14 PRB beats are still in flight, so the stale cycle cannot release a marker. Port traces of all eleven runs are identical.
   * - ``rfha_commit_crossing``, ``core_state == CORE_IDLE`` stuck at 1 in the pattern load
     - Equivalent while ``core_clk`` is at least 4 times as fast as ``ring_clk``, as the interface specification requires (Ports). The extra loads happen only while a pattern commit is in progress and reload the holding register with the value it already has, since that register changes only when a commit starts and no commit can start while the core is busy. A random co-simulation of 187,483 commits with 9,900 ring resets and 8,159 core resets found no difference. With a 40 ns core clock the same harness finds differences.
   * - ``rfha_decompressor``, ``rest < 6`` stuck at 0
     - Not equivalent, but it changes only timing that the specification leaves free. At 2-bit modulation compression the next PRB starts one cycle later, which moves some ``ingest_tready`` edges and one symbol record by a cycle. Record contents and the sustained rate (4.00 cycles a PRB) do not change.
