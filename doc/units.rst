Rajah-FHA units
===============

The block is built from five units under the top module ``rajah_fha``. Data flows from the ingest port at the south edge to the record port at the north edge. The shared types are in the package ``rfha_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``rfha_front``
     - Header parser, ingest FIFO and the two PRB assembly buffers, with an output register that holds one compressed PRB
   * - ``rfha_issue``
     - Slot check, section tracker with the arrival bitmap, beat sequencer with the store of compressed PRBs, and the beat decompressor whose output register is d0
   * - ``rfha_datapath``
     - Coefficient store (two 2048x39 banks), reference correlator with the pattern RAM, the measurement lanes and the PRB accumulator (two 256x64 banks)
   * - ``rfha_control``
     - Ring node and staging registers (ring_clk), commit crossing, core settings, counters and snapshot
   * - ``rfha_record_out``
     - Record FIFOs and the record port
   * - ``rfha_pass_through``
     - The two register stages of the pass-through bus

Wrappers stand between the RTL and every kit cell or macro: ``rfha_sram_2048x39``, ``rfha_sram_256x64``, ``rfha_regfile_128x64``, ``rfha_clock_gate`` (ICGx1 with ``scan_en`` as test enable), ``rfha_sync`` (two-stage synchronizer) and ``rfha_reset_sync``.

Conventions
-----------

Every unit takes ``clk`` and ``rst``. ``rst`` is synchronous and active high. The top drives each unit's ``rst`` from its own register behind the reset synchronizer, and each unit registers it once more (replicated as needed) before use, so no reset net spans the block in one cycle. The core is therefore in reset 4 cycles after ``core_rst_n`` changes: two synchronizer stages, one top stage and one unit stage.

Every unit with a clock gate also takes ``scan_en`` and passes it to the gate's test enable. Wide register banks that load together (PRB buffers, coefficient registers, settings, counter snapshot) use a clock gate.

Pipeline registers of the fixed-latency path carry their stage in the name (``_d0`` to ``_d12``), which the stage-balance script groups. The d0 register is the output register of the decompressor (``u_issue/u_decompressor``), so the fixed latency that the specification counts from the decompressor output register is counted from d0. No other register may carry the ``d0_`` prefix.

Front end to issue
------------------

``rfha_front`` delivers whole PRBs, still compressed, with a valid and ready handshake. A PRB stays stable while ``prb_valid`` is high and ``prb_ready`` is low. The samples are decompressed only after the issue unit has admitted the PRB and decided when it starts.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Width
     - Meaning
   * - ``prb_valid``, ``prb_ready``
     - 1
     - Handshake
   * - ``prb_bytes``
     - 48 x 8
     - The PRB's bytes as they arrived, byte 0 first (``prb_bytes[0]``). Bytes past the PRB's length for its format are undefined
   * - ``prb_format``
     - 3
     - Format code of the section (0 plain 16-bit, 1 to 3 block floating point with 9, 12 or 14 bits, 4 to 7 modulation compression with 1 to 4 bits)
   * - ``prb_scale``, ``prb_triple``
     - 11, 13
     - The stream's modulation scaler and three times it, captured at the section header
   * - ``prb_index``
     - 9
     - PRB number
   * - ``prb_first``, ``prb_last``
     - 1
     - First and last PRB of its section
   * - ``prb_tag``
     - ``section_tag_t``
     - Section fields and the settings captured at its header

A section that the front end drops never reaches the issue unit. Every section that it passes has at least one PRB.

``packet_boundary`` is high in a cycle in which the core settings may change at the next clock edge. The front end raises it at least once between the last beat of a packet and the first use of settings for the next packet, even with back-to-back packets, and never holds settings read before that edge for use after it.

``clear_done`` is an input of the front end. No beat is accepted before it is high.

Inside the issue unit
---------------------

The issue unit stores each admitted PRB compressed, in one of three slots, until its last beat has started. Admission, the duplicate test and the holds act on the PRB's tag alone. When the head of the issue queue may start, the beat sequencer sends its beats on consecutive cycles through two registers:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Content
   * - Issue stage
     - The beat's tag or close marker, the beat's 2 x ``LANES`` samples cut out of the compressed PRB and sign-extended, the PRB's exponent, and the odd multiples of the modulation scaler with their negatives
   * - d0
     - The decompressed beat (exponent shift with saturation, or the signed scaler multiple), with the tag or marker of the issue stage

A beat that enters the issue stage reaches d0 in the next cycle, and nothing after that waits. The issue stage is not part of the fixed-latency path.

Issue to datapath
-----------------

The d0 register carries at most one of two things in each cycle: a PRB beat (``d0_tag.valid``) or a close marker (``d0_marker.valid``). A PRB's beats follow each other on consecutive cycles, beat 0 first, ``LANES`` REs each: ``d0_samples[l]`` is RE ``beat`` x ``LANES`` + *l*, with I in the upper 16 bits and Q in the lower 16. Fields of ``beat_tag_t`` other than ``beat`` and ``last_beat`` are the same on every beat of a PRB.

Two register copies of the fields that the reference side decodes go with d0 as ``d0_tag_copy`` (``tag_copy_t``: ``valid``, ``beat``, ``stream``, ``prb`` and ``reference``). They load exactly as ``d0_tag`` does, so they equal its fields in every cycle, and they only share out the loads of those fields. A testbench that drives the datapath directly must drive both copies from ``d0_tag``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Its decoded fields feed
   * - ``d0_tag``
     - The lanes, the beat sequencer and the correlator's beat controls
   * - ``d0_tag_copy[0]``
     - The coefficient store, whose bank pins it drives directly
   * - ``d0_tag_copy[1]``
     - The scoreboard and the correlator's pattern RAM side

The symbol key, slot key and pattern set of a beat are computed in the issue unit. ``buffer`` names the open-symbol slot of the stream (0 or 1) that the PRB was placed in, and the close marker names the same slot.

The issue unit asks the datapath before it starts a PRB: ``hold_query_stream`` and ``hold_query_prb`` name the candidate, and ``hold_query_hit`` is high when a reference PRB of that stream and PRB number still forms its coefficient. The datapath enters a reference PRB in its scoreboard when beat 0 leaves d0 and removes it when the coefficient is written. ``scoreboard_full`` holds every reference PRB. The answer is registered: ``hold_query_hit`` in cycle *t* answers the query of cycle *t* - 1 against the scoreboard of that cycle, so the issue unit names the entry that will head its queue in the next cycle. ``scoreboard_full`` is exact for its own cycle. A held PRB therefore starts two cycles after its reference coefficient is written. The fields of the d0 tag other than ``valid`` are undefined in a cycle without a valid beat.

A PRB that starts in cycle *t* has its beat 0 in the issue stage in cycle *t* + 1 and in d0 in cycle *t* + 2, so the scoreboard holds it from cycle *t* + 3 and the answer shows it from cycle *t* + 4. At 4 lanes the next PRB can start in cycle *t* + 3. The issue unit therefore also holds a PRB whose stream and PRB number equal those of a reference PRB that started less than 4 cycles before. ``scoreboard_full`` in cycle *t* + 3 already counts the reference PRB, so a reference PRB never waits for this reason.

A slot sweep starts when the issue unit raises ``sweep_request`` with ``sweep_slot_key`` and no beat in the issue stage or d0. The datapath waits until its own pipeline is empty, sends the slot record and clears the banks, then pulses ``sweep_done``. ``sweep_request`` falls in the cycle after ``sweep_done``.

A close command comes from ``rfha_control`` as ``close_request``, a level. The issue unit takes it between sections, sends a close marker for every open symbol, sweeps the current slot when there is one, and pulses ``close_done``. It sends each of these markers only while ``symbol_records_idle`` (the record output's ``symbol_fifo_empty``: no symbol record stored or waiting to be sent) is high and at least 48 cycles after the previous marker of any kind, which is longer than a marker takes from the issue queue to the symbol record FIFO. So a close command never loses a symbol record.

Datapath to record output
-------------------------

Slot record words use a valid and ready handshake (``slot_word_valid``, ``slot_word_ready``, ``slot_word``, ``slot_word_last``). ``slot_part_ready`` carries eight registered copies of ``slot_word_ready``, one for each byte part of the accumulator's output skid buffer, and equals it in every cycle. A symbol record is a one-cycle pulse ``symbol_record_valid`` with the three words in ``symbol_record`` (word 0 in bits 63:0). ``rfha_record_out`` stores it when its symbol FIFO has room for it and drops it otherwise.

Control to the core units
-------------------------

``rfha_control`` drives the committed settings (``selectors``, ``stream_settings``, ``global_settings``) and changes them only in a cycle with ``packet_boundary``. It writes a pattern word with ``pattern_write_valid``, ``pattern_write_ready``, ``pattern_write_addr`` (8 bits) and ``pattern_write_data`` (64 bits). It takes the counter events of every unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Width
     - Unit
   * - ``count_packets_accepted`` to ``count_resync_beats`` (counters 0 to 6)
     - 1 each
     - ``rfha_front``
   * - ``count_late_sections``, ``count_late_slot_sections``, ``count_duplicate_prbs``, ``count_tracker_restarts``
     - 1 each
     - ``rfha_issue``
   * - ``count_skipped_symbols``
     - 5
     - ``rfha_issue``
   * - ``count_reference_prbs``, ``count_measured_prbs``, ``count_stale_coefficient_prbs``, ``count_slot_records``
     - 1 each
     - ``rfha_datapath``
   * - ``count_symbol_records``, ``count_symbol_records_dropped``
     - 1 each
     - ``rfha_record_out``

Memory clear
------------

After a core reset the issue unit clears the arrival bitmap and the datapath clears both accumulator banks and every coefficient word. Each raises its ``clear_done`` when it has finished, and the front end accepts no beat until both are high.
