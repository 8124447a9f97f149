Rajah-FHA interface
===================

Rajah-FHA takes O-RAN U-plane packets over eCPRI from one fronthaul port MAC, keeps up to eight selected eAxC streams of one 273-PRB carrier at 30 kHz subcarrier spacing, decompresses their IQ samples and measures every resource element (RE) against the configured constellation. For every PRB it sums the error power and the received power over a slot and all selected streams, and sends these sums out as slot records. For every symbol of every stream it sends a symbol record with the arrival counts and, on reference symbols, the timing-slope and phase-drift sums.

This document gives everything that is seen at the ports and registers. It is complete enough to write a testbench and a reference model from. The internal units are described in the design plan.

Ports
-----

All ports are synchronous to the clock named in the table, except the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - 1228.8 MHz block clock (south edge)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low (south edge)
   * - ``ring_clk``
     - in
     - 1
     - 
     - 100 MHz control ring clock, asynchronous to ``core_clk`` (north edge). ``core_clk`` must be at least 4 times as fast as ``ring_clk`` (12.3 times at these frequencies).
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low (north edge)
   * - ``ingest_tdata``
     - in
     - 64
     - core_clk
     - AXI4-Stream packet data from the MAC, byte 0 of a beat on bits 7:0
   * - ``ingest_tkeep``
     - in
     - 8
     - core_clk
     - Byte enables, all ones except on the last beat of a packet
   * - ``ingest_tlast``
     - in
     - 1
     - core_clk
     - Last beat of a packet
   * - ``ingest_tuser``
     - in
     - 1
     - core_clk
     - MAC error flag, read on the last beat only
   * - ``ingest_tvalid``
     - in
     - 1
     - core_clk
     - Beat valid
   * - ``ingest_tready``
     - out
     - 1
     - core_clk
     - Beat accepted when high with ``ingest_tvalid``
   * - ``record_tdata``
     - out
     - 64
     - core_clk
     - AXI4-Stream record words
   * - ``record_tlast``
     - out
     - 1
     - core_clk
     - Last word of a record
   * - ``record_tvalid``
     - out
     - 1
     - core_clk
     - Word valid
   * - ``record_tready``
     - in
     - 1
     - core_clk
     - Word taken when high with ``record_tvalid``
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Control ring input from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring input word valid
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Control ring output to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring output word valid
   * - ``pass_in_data``
     - in
     - 256
     - core_clk
     - Trace-memory write bus, west edge
   * - ``pass_in_ctrl``
     - in
     - 32
     - core_clk
     - Trace-memory control bits, west edge
   * - ``pass_out_data``
     - out
     - 256
     - core_clk
     - ``pass_in_data`` delayed by exactly two cycles, east edge
   * - ``pass_out_ctrl``
     - out
     - 32
     - core_clk
     - ``pass_in_ctrl`` delayed by exactly two cycles, east edge
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs, low in the RTL until the chains are stitched

The block has one size parameter, ``LANES``, the number of REs measured per cycle. It can be 3 or 4. A PRB of 12 REs takes 12/``LANES`` cycles (beats), so the block takes one PRB every 4 cycles at 3 lanes and every 3 cycles at 4 lanes. Nothing that is seen at the ports depends on ``LANES`` except the throughput.

Ingest stream
-------------

The ingest port is an AXI4-Stream slave. Byte *n* of a packet is on lane *n* mod 8 of beat *n* div 8, and lane *k* is ``ingest_tdata[8k+7:8k]``. Every beat but the last has ``ingest_tkeep`` all ones. On the last beat the kept lanes start at lane 0 and are contiguous. The MAC flags a bad frame (for example a failed FCS) with ``ingest_tuser`` on the last beat. The block cannot hold a whole packet, so the sections of a flagged packet that were already taken are still measured, and the packet is counted in ``mac_errors`` whether it was accepted or dropped.

``ingest_tready`` is low while the core is in reset, during the clear sweep that follows a core reset, and whenever the ingest FIFO cannot take another beat. Only the sustained rate is specified. The cycle on which ``ingest_tready`` falls, and the latency from a beat to the records that it feeds, are free.

Packet format
~~~~~~~~~~~~~

All multi-byte fields are big-endian. A packet is accepted when every header field below holds. Otherwise the whole packet is dropped and counted by its reason.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bytes
     - Field
     - Rule
   * - 0 to 11
     - Destination and source MAC address
     - Not checked
   * - 12, 13
     - EtherType or VLAN TPID
     - 0x8100 means that one VLAN tag follows (TCI in bytes 14 and 15, not checked), and the EtherType is in bytes 16 and 17
   * - E, E+1
     - EtherType
     - Must be 0xAEFE, else ``drop_ethertype``. E is 12 without and 16 with a VLAN tag
   * - E+2
     - eCPRI revision and flags
     - Bits 7:4 must be 1 and bit 0 (concatenation) must be 0, else ``drop_ecpri``
   * - E+3
     - eCPRI message type
     - Must be 0 (IQ data), else ``drop_ecpri``
   * - E+4, E+5
     - eCPRI payload size
     - Number of bytes after byte E+5. Must be at least 8, else ``drop_malformed``
   * - E+6, E+7
     - PC_ID (eAxC ID)
     - Selects the stream, see below. No match: ``drop_unselected``
   * - E+8, E+9
     - SEQ_ID
     - Not checked
   * - E+10
     - dataDirection (7), payloadVersion (6:4), filterIndex (3:0)
     - payloadVersion must be 1, else ``drop_malformed``. The others are not checked
   * - E+11
     - frameId
     - 0 to 255
   * - E+12
     - subframeId (7:4), slotId bits 5:2 (3:0)
     - subframeId must be at most 9
   * - E+13
     - slotId bits 1:0 (7:6), symbolId (5:0)
     - slotId must be 0 or 1 and symbolId at most 13, else ``drop_malformed``

The checks are made in byte order, and the first that fails names the counter. A packet that ends inside its headers is dropped and counted in ``drop_malformed``. The first section header starts at byte E+14. The eCPRI payload ends at byte E+6+size−1, where size is the eCPRI payload size. Bytes after that (Ethernet padding) are ignored. A packet that passes these checks is counted in ``packets_accepted``.

The eAxC selector has eight entries. Entry *k* matches when it is enabled and ``(pc_id ^ eaxc_id[k]) & eaxc_mask[k]`` is zero. The lowest matching entry gives the stream number *k*, and the settings of stream *k* apply to the packet.

Sections
~~~~~~~~

Sections follow each other until the payload ends. Each starts with a four-byte header, followed by two more bytes when the stream's ``comp_hdr_present`` setting is 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:20
     - sectionId, not checked
   * - 19
     - rb, must be 0
   * - 18
     - symInc, must be 0
   * - 17:8
     - startPrbu
   * - 7:0
     - numPrbu, where 0 means every PRB from startPrbu to 272
   * - (byte 4)
     - udCompHdr: udIqWidth in bits 7:4 (0 means 16), udCompMeth in bits 3:0
   * - (byte 5)
     - Reserved, not checked

The compression method and width come from udCompHdr when it is present, and from the stream's ``comp_method`` and ``iq_width`` settings otherwise. The combinations below are supported. Each PRB of 12 REs then takes the number of bytes given.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Method
     - udCompMeth (setting)
     - Width
     - Bytes per PRB
   * - No compression
     - 0 (0)
     - 16
     - 48
   * - Block floating point
     - 1 (1)
     - 9, 12 or 14
     - 1 + 3 x width (28, 37, 43)
   * - Modulation compression
     - 4 (2)
     - 1 to 4
     - 3 x width (3, 6, 9, 12)

A section is dropped and counted once in ``drop_malformed`` when its width is not in this table for its method (its length is then taken as 1 + 3 x width bytes a PRB for block floating point and 3 x width for the other methods, with 16 for a width of 0), when rb or symInc is 1, when startPrbu plus the number of PRBs exceeds 273, or when startPrbu is 273 or more. The section's bytes are skipped and parsing goes on with the next section. A section with any other udCompMeth or ``comp_method`` (3), or with numPrbu 0 and startPrbu 273 or more, has no known length, so it and the rest of the packet are dropped and counted once in ``drop_malformed``. When a section header or its PRBs would run past the end of the payload, that section and the rest of the packet are dropped and counted once in ``drop_malformed``. When the packet ends (``ingest_tlast``) before the payload does, the PRBs already taken are kept and the packet is counted once in ``drop_malformed``, as well as in ``packets_accepted``.

Within a PRB, a block floating point PRB starts with the udCompParam byte, whose bits 3:0 are the exponent. The 24 samples follow in the order I0, Q0, I1, Q1 up to Q11, each *width* bits, packed most significant bit first and with no padding. A PRB without compression holds the same 24 samples at 16 bits. A modulation-compressed PRB holds the 24 samples at *width* bits with no parameter byte.

Decompression
~~~~~~~~~~~~~

Every sample becomes a 16-bit two's-complement value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Method
     - Output for a sample *m*, read as a *width*-bit two's-complement number
   * - No compression
     - *m*
   * - Block floating point
     - *m* x 2\ :sup:`exponent`, saturated to the range -32768 to 32767
   * - Modulation compression
     - (2\ *m* + 1) x ``mod_scale``, where ``mod_scale`` is the stream's 11-bit setting (the result always fits)

Symbol and slot keys
--------------------

The block works at 30 kHz subcarrier spacing, with 14 symbols in a slot, 2 slots in a subframe and 10 subframes in a frame. Each section has a symbol key *S* and a slot key *T*:

*S* = ((frameId x 10 + subframeId) x 2 + slotId) x 14 + symbolId, from 0 to 71,679

*T* = *S* div 14, from 0 to 5,119

Both wrap with the 8-bit frameId. The distance from key *b* forward to key *a* is (*a* - *b*) mod 71,680 for symbols and (*a* - *b*) mod 5,120 for slots. A key that lies 1 to 28 symbols (or 1 to 2 slots) behind another is older than it. Any other key that is not equal is taken as newer, so a pause or a wrong frame number costs at most the records of the symbols and the slot that are open, and never discards the traffic that follows.

Admission of a section
----------------------

Sections reach the measurement pipeline in the order in which they arrive. Three checks decide, in this order, whether the PRBs of a section are measured.

Slot check
~~~~~~~~~~

The accumulator holds the sums of one slot, the current slot. At the first section after a core reset or after a close command there is no current slot, and the section's slot becomes current. A section of the current slot passes. A section whose slot is 1 or 2 slots older than the current slot is dropped whole and counted in ``late_slot_sections``. A section of any other slot is newer. The block then holds it while the pipeline drains, sends the slot record of the current slot and clears its sums (the slot sweep), and makes the section's slot current. The sweep takes about 280 cycles, during which ``ingest_tready`` can fall.

Symbol tracking
~~~~~~~~~~~~~~~

Each stream has up to two open symbols. When two are open they are consecutive. A section of stream *k* with symbol key *S* is handled as follows, where N is the newest open symbol of the stream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - No symbol is open
     - Open *S* and place the section in it
   * - *S* is open
     - Place the section in it
   * - *S* is N + 1
     - Close the older open symbol if two are open, open *S* and place the section
   * - *S* is N + 2 to N + 28
     - Close both open symbols, add (*S* - N - 1) to ``skipped_symbols``, open *S* and place the section
   * - *S* is 1 to 28 symbols older than N and not open
     - Do not place the section, count it in ``late_sections``, drop its PRBs
   * - Any other *S*
     - Close both open symbols, count one in ``tracker_restarts``, open *S* and place the section

Closing a symbol sends its symbol record. Every close passes down the measurement pipeline behind the PRBs that went before it, so a symbol record always holds the terms of every PRB that was placed in the symbol. When one section closes two symbols, the older one is closed first.

Each open symbol keeps an arrival bit for every PRB. A placed section's PRB whose bit is set is a duplicate: it is dropped and counted in ``duplicate_prbs`` and in the symbol's duplicate count. Otherwise the bit is set, the symbol's received count goes up by one, and the PRB is measured. A placed section whose startPrbu is below the end (startPrbu plus the number of PRBs) of the previous section placed in the same symbol counts once in the symbol's out-of-order count.

When a symbol closes, its missing count is ``expected_prbs`` minus the received count, or 0 when the received count is larger. The reference flag of a symbol is that of the section that opened it. The missing count uses the ``expected_prbs`` carried by the section that causes the close, or, for the close command, by the last section that reached the slot check before it.

Coefficient check
~~~~~~~~~~~~~~~~~

A PRB of a reference symbol (its bit in the stream's ``ref_mask``) is correlated and forms the stream's equalizer coefficient for that PRB. A PRB of any other symbol is a data PRB. It is equalized with the coefficient stored for its stream and PRB number. That coefficient is usable when it is valid and its 8-bit slot tag equals *T* mod 256 or (*T* - 1) mod 256, so a coefficient formed a multiple of 256 slots earlier also passes. A data PRB without a usable coefficient is counted in ``stale_coefficient_prbs`` and adds nothing to the sums. A data PRB with one is counted in ``measured_prbs``.

A data or reference PRB is held before measurement while a reference PRB with the same stream and PRB number is still forming its coefficient. The outcome is therefore as if every PRB were processed to the end before the next one starts.

Arithmetic
----------

Every quotient, and every product or sum that is scaled down, rounds to nearest with ties away from zero. Round(*x* / 2\ :sup:`n`) below means that. Saturation to *n* bits clamps to the two's-complement range, and unsigned saturation to 32 bits clamps to 2\ :sup:`32` - 1.

Reference correlation
~~~~~~~~~~~~~~~~~~~~~

The pattern RAM holds two sets of 256 words of 64 bits. Symbols 0 to 6 of a slot use set 0 (words 0 to 102) and symbols 7 to 13 use set 1 (words 128 to 230). Within a set, RE *k* of PRB *p* uses the two bits at positions *i* = 24\ *p* + 2\ *k* and *i* + 1 of the bit string formed by the set's words, bit *i* being bit *i* mod 64 of word *i* div 64. Bit *i* gives the sign of the real part and bit *i* + 1 that of the imaginary part of the pattern value, 0 for +1 and 1 for -1.

For a reference PRB with samples *y*\ :sub:`k` and pattern values *c*\ :sub:`k`:

1. H = sum over *k* of *y*\ :sub:`k` x conj(*c*\ :sub:`k`), exact (each part fits 21 bits).
2. If H is zero, the coefficient is written as invalid (all 39 bits zero). Otherwise let L be the bit length of max(\|Re H\|, \|Im H\|) and *r* = L - 12. The normalized value *a* is H shifted right by *r* (arithmetic, rounding toward minus infinity) when *r* > 0, and H shifted left by -*r* otherwise.
3. D = Re(*a*)\ :sup:`2` + Im(*a*)\ :sup:`2`.
4. With G the stream's ``gain_mant`` (16 bits, unsigned), q\ :sub:`I` = Round(Re(*a*) x G x 2\ :sup:`6` / D) and q\ :sub:`Q` = Round(-Im(*a*) x G x 2\ :sup:`6` / D), each saturated to 12 bits.
5. The exponent is *x* = 14 + *r* + ``gain_exp``.
6. The coefficient word is valid = 1, slot tag = *T* mod 256, exponent *x*, q\ :sub:`Q`, q\ :sub:`I`.

The coefficient represents G x 2\ :sup:`-gain_exp` / H. With reference REs of unit power (QPSK), data REs of unit average power and no boost, the constellation lands on the slicer grid below when G x 2\ :sup:`-gain_exp` is 6,144 (QPSK), 13,738 (16QAM), 28,155 (64QAM) or 56,645 (256QAM), for example G = 49,152 and ``gain_exp`` = 3 for QPSK.

For each reference PRB, two per-symbol terms are formed with the equalizer product E(H, C) defined below. The timing-slope term is E(H(*p*), C(*p* - 1)), added only when the previous reference PRB correlated for the same stream was PRB *p* - 1 of the same symbol and its coefficient is valid. The phase-drift term is E(H(*p*), C\ :sub:`old`\ (*p*)), where C\ :sub:`old` is the stored coefficient of the same stream and PRB before this PRB overwrites it, added only when C\ :sub:`old` is valid. Each term is saturated to 32 bits per part and added to the symbol's sums with signed saturation to 32 bits.

Equalizer product
~~~~~~~~~~~~~~~~~

For a sample or sum *v* and a coefficient with q\ :sub:`I`, q\ :sub:`Q` and exponent *x*:

P\ :sub:`I` = Re(*v*) x q\ :sub:`I` - Im(*v*) x q\ :sub:`Q` and P\ :sub:`Q` = Re(*v*) x q\ :sub:`Q` + Im(*v*) x q\ :sub:`I`

E(*v*, C) = Round(P / 2\ :sup:`x - 8`) for each part when *x* > 8, and P x 2\ :sup:`8 - x` when *x* is at most 8.

Measurement
~~~~~~~~~~~

For a data RE *y* of a PRB with a usable coefficient:

1. *z* = E(*y*, C), each part saturated to 16 bits.
2. The slicer level of each part is 2 x (*z* >> 9) + 1 (arithmetic shift), clamped to ±1 (QPSK), ±3 (16QAM), ±7 (64QAM) or ±15 (256QAM) by the stream's ``modulation``. The decision *d* is 256 times the level.
3. *e* = *z* - *d*. The error power is Round(\|*e*\|\ :sup:`2` / 2\ :sup:`err_shift`) and the received power Round(\|*y*\|\ :sup:`2` / 2\ :sup:`pwr_shift`), where a shift of 0 leaves the value as it is.
4. The error powers of the PRB's 12 REs are summed exactly, and so are the received powers.
5. The accumulator word of the PRB number in the current slot becomes min(word + sum, 2\ :sup:`32` - 1) for each of the two sums.

The reset value of ``pwr_shift`` is 10. A full-scale RE has \|*y*\|\ :sup:`2` below 2\ :sup:`31`, and a slot of 8 streams and 14 symbols adds 1,344 REs into one PRB word, so 2\ :sup:`21` x 1,344 stays below 2\ :sup:`32`. The reset value of ``err_shift`` is 0, because an RE within the decision region of an inner point has \|*e*\|\ :sup:`2` of at most 2 x 256\ :sup:`2`, and 1,344 of these stay below 2\ :sup:`28`.

Settings that travel with a section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A section uses the stream and global settings that were in force when its header was parsed, even if a commit changes them while its PRBs are still in the block.

Records
-------

The record port is an AXI4-Stream master. A record is a packet of 64-bit words, the last with ``record_tlast``. Words of two records never interleave. Once ``record_tvalid`` is high, the word stays until it is taken.

Slot record
~~~~~~~~~~~

A slot record is sent at every slot sweep. It has 274 words: a header and one word for each PRB from 0 to 272.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - 0
     - 63:60
     - Record type, 1
   * - 0
     - 44:32
     - Slot key *T*
   * - 0
     - 8:0
     - PRB count, 273
   * - 1 + *p*
     - 63:32
     - Error power sum of PRB *p*
   * - 1 + *p*
     - 31:0
     - Received power sum of PRB *p*

Other bits are zero. The sweep reads and clears a PRB word only when the record FIFO has room for it, so no slot record is lost to back-pressure. While the sweep waits, the first PRB of the next slot waits in the issue unit, still compressed, and the PRBs behind it wait in the front end.

Symbol record
~~~~~~~~~~~~~

A symbol record is sent at every symbol close. It has three words.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - 0
     - 63:60
     - Record type, 2
   * - 0
     - 59:57
     - Stream
   * - 0
     - 56
     - Reference symbol
   * - 0
     - 54:38
     - Symbol key *S*
   * - 0
     - 35:27
     - Received PRBs
   * - 0
     - 26:18
     - Missing PRBs
   * - 0
     - 17:9
     - Duplicate PRBs, saturating at 511
   * - 0
     - 8:0
     - Out-of-order sections, saturating at 511
   * - 1
     - 63:32, 31:0
     - Timing-slope sum, real and imaginary part
   * - 2
     - 63:32, 31:0
     - Phase-drift sum, real and imaginary part

Other bits are zero. The sums hold the terms of the reference PRBs placed in the symbol, whatever its reference flag, so they are zero for a symbol without one. Symbol records are made while the pipeline runs, which cannot wait, so a symbol record that finds its FIFO (four records) full is dropped and counted in ``symbol_records_dropped``. The close command is not in a hurry: it sends its closes one at a time and waits for the symbol FIFO to empty before each, so it loses no symbol record.

Order of records
~~~~~~~~~~~~~~~~

Slot records leave in slot order, and symbol records in the order in which the symbols were closed. The order between a slot record and a symbol record is free.

Control ring
------------

The control ring is a daisy chain of 16-bit links on ``ring_clk``. A frame is three words on consecutive cycles with the valid bit high, followed by at least one idle cycle: a header, an address and a data word. A run of valid words of any other length is discarded whole. Every node forwards every frame four cycles after its first word arrives, once it has seen the idle cycle that ends the frame.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - 15
     - Response, set by the node that served the frame
   * - 14:13
     - Status: 0 done, 1 core in reset, 2 commit busy, 3 no such register
   * - 12
     - Write (1) or read (0)
   * - 11:8
     - Zero
   * - 7:0
     - Hop count

A frame with the response bit set passes unchanged. Otherwise a node with hop count zero serves it: it performs the access, sets the response bit and the status, and for a read puts the register value in the data word. A node with a non-zero hop count decrements it and passes the frame on. Four identical copies of the block therefore need no strap pins. A read or write of an address that is not in the register map returns status 3 and changes nothing, and a read returns zero. So does a write to a read-only register.

Registers
~~~~~~~~~

Every register is 16 bits wide and lives in the ring domain. Configuration is written into staging registers, and a commit moves one group of them to the core in one step. Reads of a configuration register return the staging value. Bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``id``
     - RO
     - 0xFA01
     - Block identifier
   * - 0x0001
     - ``status``
     - RO
     - 0
     - 0: commit busy. 1: core in reset. 2: the last commit completed (cleared when a commit starts and by a ring reset)
   * - 0x0002
     - ``commit``
     - WO
     - 
     - 7:0: group code. A read returns zero
   * - 0x0010
     - ``err_shift``
     - RW
     - 0
     - 4:0
   * - 0x0011
     - ``pwr_shift``
     - RW
     - 10
     - 4:0
   * - 0x0012
     - ``expected_prbs``
     - RW
     - 273
     - 8:0
   * - 0x0100 + 4\ *k*
     - ``eaxc_id[k]``
     - RW
     - 0
     - 15:0
   * - 0x0101 + 4\ *k*
     - ``eaxc_mask[k]``
     - RW
     - 0xFFFF
     - 15:0
   * - 0x0102 + 4\ *k*
     - ``select_enable[k]``
     - RW
     - 0
     - 0
   * - 0x0200 + 8\ *k*
     - ``comp[k]``
     - RW
     - 0x0091
     - 1:0 comp_method, 7:4 iq_width (0 means 16), 8 comp_hdr_present
   * - 0x0201 + 8\ *k*
     - ``mod_scale[k]``
     - RW
     - 0
     - 10:0
   * - 0x0202 + 8\ *k*
     - ``modulation[k]``
     - RW
     - 0
     - 1:0: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 0x0203 + 8\ *k*
     - ``ref_mask[k]``
     - RW
     - 0
     - 13:0, bit *n* for symbol *n*
   * - 0x0204 + 8\ *k*
     - ``gain_mant[k]``
     - RW
     - 0x8000
     - 15:0
   * - 0x0205 + 8\ *k*
     - ``gain_exp[k]``
     - RW
     - 0
     - 3:0
   * - 0x0300
     - ``pattern_addr``
     - RW
     - 0
     - 7:0
   * - 0x0301 to 0x0304
     - ``pattern_data0`` to ``3``
     - RW
     - 0
     - Bits 15:0 to 63:48 of the pattern word
   * - 0x0400 + 2\ *c*
     - ``counter[c]`` low
     - RO
     - 0
     - Bits 15:0 of the snapshot of counter *c*
   * - 0x0401 + 2\ *c*
     - ``counter[c]`` high
     - RO
     - 0
     - Bits 31:16 of the snapshot of counter *c*

*k* runs from 0 to 7 and *c* from 0 to 17.

Commits
~~~~~~~

A write to ``commit`` starts a commit of the group named by its code.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Group
   * - 0x00
     - Global settings (``err_shift``, ``pwr_shift``, ``expected_prbs``)
   * - 0x10 + *k*
     - Selector entry *k*
   * - 0x20 + *k*
     - Stream *k* settings
   * - 0x30
     - Pattern word: writes ``pattern_data`` into pattern RAM word ``pattern_addr``
   * - 0x40
     - Counter snapshot: copies every counter into the ``counter`` registers
   * - 0x41
     - Close: closes every open symbol and the current slot

The write returns status 3 and starts nothing for a code not in this table, else status 2 while an earlier commit is busy, else status 1 while the core is in reset. A commit copies the group's staging values when it is written, so later staging writes do not change it. Otherwise it returns status 0, and ``status`` bit 0 stays high until the core has taken the group. The core applies selector, stream and global groups between two packets, so a packet always sees one set of settings. A pattern word is written when the correlator leaves the pattern RAM free, and its order against reference PRBs that are in the block at that moment is free. A close waits until no section is part-way through admission, closes the open symbols of streams 0 to 7 (older first in each stream), then sweeps the current slot and leaves no current slot. Sections whose beats the port took before the close but that have not reached admission can follow it. Software polls ``status`` bit 0 before it reads the snapshot or starts the next commit.

Counters
~~~~~~~~

Counters are 32 bits wide, saturate, and are cleared only by a core reset. The ``counter`` registers show the last snapshot. They read zero after a ring reset until a snapshot completes. While a snapshot is in progress a counter read returns status 2 and data zero.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - *c*
     - Counter
     - Counts
   * - 0
     - ``packets_accepted``
     - Packets that passed the header checks and matched a selector
   * - 1
     - ``drop_ethertype``
     - Packets with another EtherType
   * - 2
     - ``drop_ecpri``
     - Packets with another eCPRI revision, concatenation or message type
   * - 3
     - ``drop_unselected``
     - Packets that matched no selector
   * - 4
     - ``drop_malformed``
     - Malformed packets and sections, once each
   * - 5
     - ``mac_errors``
     - Packets with ``ingest_tuser`` on the last beat
   * - 6
     - ``resync_beats``
     - Beats dropped after a core reset up to the first ``ingest_tlast``
   * - 7
     - ``late_sections``
     - Sections older than both open symbols of their stream
   * - 8
     - ``late_slot_sections``
     - Sections of a slot older than the current slot
   * - 9
     - ``duplicate_prbs``
     - PRBs whose arrival bit was already set
   * - 10
     - ``skipped_symbols``
     - Symbols skipped by a jump of 2 to 28 symbols
   * - 11
     - ``tracker_restarts``
     - Jumps outside the window that restarted a stream's tracking
   * - 12
     - ``reference_prbs``
     - Reference PRBs correlated
   * - 13
     - ``measured_prbs``
     - Data PRBs added to the sums
   * - 14
     - ``stale_coefficient_prbs``
     - Data PRBs without a usable coefficient
   * - 15
     - ``slot_records``
     - Slot records sent
   * - 16
     - ``symbol_records``
     - Symbol records sent
   * - 17
     - ``symbol_records_dropped``
     - Symbol records dropped because their FIFO was full

Resets
------

Each clock domain has its own reset input. Both are asynchronous at the pin and are synchronized inside, so a reset takes effect a few cycles after the pin falls and ends a few cycles after it rises. Hold each reset pin low for at least 3 ``ring_clk`` cycles (30 ns).

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low, and up to the fourth ``core_clk`` rising edge after it rises, the core is in reset. All core state returns to its reset value: settings, counters, open symbols, the current slot, and the FIFOs. ``ingest_tready`` and ``record_tvalid`` are low. After the reset the core clears the arrival bitmap, both accumulator banks and the valid bit of every coefficient, which takes about 2,100 cycles, and keeps ``ingest_tready`` low meanwhile. It then drops every beat up to and including the first beat with ``ingest_tlast``, counting them in ``resync_beats`` only, not in ``mac_errors``, because the MAC may resume in the middle of a packet. Settings must be committed again after a core reset.

The ring keeps working during a core reset. Its staging registers keep their values, a commit returns status 1, and ``status`` bit 1 is high from at most 8 ``ring_clk`` cycles after ``core_rst_n`` falls until a few cycles after the core leaves reset. The clear sweep that follows is not part of the reset, so a commit during it is accepted and applied. A commit that was already waiting when the core reset began stays busy and is applied once the reset ends. A refused commit (status 1, 2 or 3) starts nothing and leaves ``status`` bit 2 as it was.

The pass-through has no reset, so in functional mode it delivers every word two cycles late in every state of the block.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, and up to the fourth ``ring_clk`` rising edge after it rises, the ring node is in reset. Staging registers return to their reset values, ``ring_out_valid`` is low, and frames that start in this time are discarded whole. A frame whose first word is sampled on the fifth rising edge after ``ring_rst_n`` rises, or later, is served. A frame that the node is passing on when ``ring_rst_n`` falls can leave cut, and the next node discards it as a run of the wrong length. The core keeps running on the settings that it last took. A commit that had not completed is abandoned: the core applies a commit only while the request is still present, and the data that it copies is held apart from the staging registers, so a ring reset never changes a setting in the core. A pattern write or close that the core has started is finished, and ``status`` bit 0 stays high until it is. Until then a commit returns status 2 and starts nothing. Software polls bit 0, which falls only once the packet that holds the close goes on, and then commits.

Pass-through
------------

``pass_out_data`` and ``pass_out_ctrl`` equal ``pass_in_data`` and ``pass_in_ctrl`` two ``core_clk`` cycles earlier in functional mode, in every state of the block. While ``scan_en`` is high the pass-through flops shift with their scan chains, and ``pass_out_data`` and ``pass_out_ctrl`` carry chain data. Bit *i* leaves the east edge at the height at which it enters the west edge, so abutted copies join straight.

Throughput and latency
----------------------

The block takes one PRB every 12/``LANES`` cycles while sections of one slot arrive faster than that. It takes at most one packet every 8 cycles, the beats of a minimum Ethernet frame, and at most one section every 4 cycles, so sections of one PRB are taken every 4 cycles at 4 lanes too. At 3 lanes this is 3.69 GRE/s against the 2.7 GRE/s of a full port at 9-bit block floating point. The ingest FIFO absorbs short bursts. ``ingest_tready`` throttles the MAC beyond that, and it is low for most of a slot sweep, since the FIFO holds 16 words.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Outcome
   * - Coefficient bank
     - Data PRBs read their coefficient in their first beat. Reference PRBs read the old coefficient in their first beat and write the new one in a later beat, when no read uses the bank. A PRB with a coefficient still forming for its stream and PRB number waits, so a read always sees the latest write.
   * - Accumulator bank
     - Each data PRB reads its word and writes the sum two cycles later. PRBs are at least 3 cycles apart, so a PRB that hits the same word as the one before it reads the sum just written. The sweep runs only while no PRB is in the pipeline.
   * - Pattern RAM
     - Reference PRBs read first. A pattern word commit waits for a free cycle. Its order against reference PRBs in flight is free, so load patterns while no reference symbol is in the block.
   * - Arrival bitmap
     - Each PRB reads its word and sets its bit. PRBs of one section have different bits, and a later section reads the word after the earlier one has written it.
   * - Ring and traffic
     - Settings change only between packets. A close waits until no section is part-way through admission.
   * - Record port
     - Slot records wait for room and are never lost. Symbol records are dropped when their FIFO is full.
