// Issue unit testbench
`timescale 1ns / 1ps

module rfha_issue_tb #(
  parameter int LANES = 3
);

  import rfha_pkg::*;

  localparam int BEATS = 12 / LANES;
  localparam real HALF_PERIOD = 0.4069;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // DUT ports
  logic                   clear_done;
  logic                   prb_valid;
  logic                   prb_ready;
  logic [47:0][7:0]       prb_bytes;
  logic [2:0]             prb_format;
  logic [10:0]            prb_scale;
  logic [12:0]            prb_triple;
  logic [8:0]             prb_index;
  logic                   prb_first;
  logic                   prb_last;
  section_tag_t           prb_tag;
  logic [2:0]             hold_query_stream;
  logic [8:0]             hold_query_prb;
  logic                   hold_query_hit;
  logic                   scoreboard_full;
  logic                   sweep_request;
  logic [12:0]            sweep_slot_key;
  logic                   sweep_done;
  logic                   close_request;
  logic                   close_done;
  logic                   symbol_records_idle;
  beat_tag_t              d0_tag;
  tag_copy_t [1:0]        d0_tag_copy;
  logic [LANES-1:0][31:0] d0_samples;
  close_marker_t          d0_marker;
  logic                   count_late_sections;
  logic                   count_late_slot_sections;
  logic                   count_duplicate_prbs;
  logic [4:0]             count_skipped_symbols;
  logic                   count_tracker_restarts;

  rfha_issue #(
    .LANES (LANES)
  ) dut (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .clear_done               (clear_done),
    .prb_valid                (prb_valid),
    .prb_ready                (prb_ready),
    .prb_bytes                (prb_bytes),
    .prb_format               (prb_format),
    .prb_scale                (prb_scale),
    .prb_triple               (prb_triple),
    .prb_index                (prb_index),
    .prb_first                (prb_first),
    .prb_last                 (prb_last),
    .prb_tag                  (prb_tag),
    .prb_frame                (prb_tag.frame),
    .hold_query_stream        (hold_query_stream),
    .hold_query_prb           (hold_query_prb),
    .hold_query_hit           (hold_query_hit),
    .scoreboard_full          (scoreboard_full),
    .sweep_request            (sweep_request),
    .sweep_slot_key           (sweep_slot_key),
    .sweep_done               (sweep_done),
    .close_request            (close_request),
    .close_done               (close_done),
    .symbol_records_idle      (symbol_records_idle),
    .d0_tag                   (d0_tag),
    .d0_tag_copy              (d0_tag_copy),
    .d0_samples               (d0_samples),
    .d0_marker                (d0_marker),
    .count_late_sections      (count_late_sections),
    .count_late_slot_sections (count_late_slot_sections),
    .count_duplicate_prbs     (count_duplicate_prbs),
    .count_skipped_symbols    (count_skipped_symbols),
    .count_tracker_restarts   (count_tracker_restarts)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------- model

  typedef struct {
    bit           is_marker;
    bit           is_command;
    bit           is_sweep;
    logic [2:0]   stream;
    logic [8:0]   prb;
    logic         buffer;
    logic         reference;
    logic [16:0]  symbol_key;
    logic [12:0]  slot_key;
    section_tag_t tag;
    logic [383:0] samples;
    logic [8:0]   received;
    logic [8:0]   missing;
    logic [8:0]   duplicates;
    logic [8:0]   out_of_order;
  } event_t;

  typedef struct {
    section_tag_t     tag;
    logic [8:0]       index;
    logic             first;
    logic             last;
    logic [47:0][7:0] payload;
    logic [2:0]       format;
    logic [10:0]      scale;
  } prb_t;

  event_t expected[$];
  prb_t   to_send[$];

  int model_count[8];
  int model_newest[8];
  bit model_newest_buffer[8];
  bit model_reference[8][2];
  int model_end[8][2];
  int model_received[8][2];
  int model_duplicates[8][2];
  int model_out_of_order[8][2];
  bit model_bits[8][2][512];
  bit model_slot_current;
  int model_slot;
  int model_last_expected;

  longint expect_late_sections;
  longint expect_late_slot_sections;
  longint expect_duplicates;
  longint expect_skipped;
  longint expect_restarts;
  longint seen_late_sections;
  longint seen_late_slot_sections;
  longint seen_duplicates;
  longint seen_skipped;
  longint seen_restarts;

  function automatic int symbol_key_of(input int frame, input int subframe, input int slot, input int symbol);
    return ((frame * 10 + subframe) * 2 + slot) * 14 + symbol;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 8; s++) begin
      model_count[s] = 0;
      model_newest[s] = 0;
      model_newest_buffer[s] = 0;
      for (int b = 0; b < 2; b++) begin
        model_received[s][b] = 0;
        model_duplicates[s][b] = 0;
        model_out_of_order[s][b] = 0;
        for (int p = 0; p < 512; p++) model_bits[s][b][p] = 0;
      end
    end
    model_slot_current = 0;
  endfunction

  function automatic void model_close(input int s, input int b, input int key, input int expected_prbs, input bit command = 0);
    event_t e;
    e = '{default: '0};
    e.is_marker = 1;
    e.is_command = command;
    e.stream = 3'(s);
    e.buffer = b[0];
    e.reference = model_reference[s][b];
    e.symbol_key = 17'(key);
    e.received = 9'(model_received[s][b]);
    e.missing = (expected_prbs > model_received[s][b]) ? 9'(expected_prbs - model_received[s][b]) : 9'd0;
    e.duplicates = 9'(model_duplicates[s][b]);
    e.out_of_order = 9'(model_out_of_order[s][b]);
    expected.push_back(e);
    model_received[s][b] = 0;
    model_duplicates[s][b] = 0;
    model_out_of_order[s][b] = 0;
    for (int p = 0; p < 512; p++) model_bits[s][b][p] = 0;
  endfunction

  function automatic void model_sweep(input int key);
    event_t e;
    e = '{default: '0};
    e.is_sweep = 1;
    e.slot_key = 13'(key);
    expected.push_back(e);
  endfunction

  // Follow one section through the slot check and the tracker, in arrival order
  function automatic void model_section(input section_tag_t tag, input int indexes[$], input logic [383:0] samples[$]);
    int s;
    int key;
    int slot_key;
    int distance;
    int buffer;
    bit newer;
    bit late;
    bit opens;
    int closing_newest;
    int closing_count;
    int closing_buffer;
    int section_end;
    s = int'(tag.stream);
    key = symbol_key_of(tag.frame, tag.subframe, tag.slot, tag.symbol);
    slot_key = key / 14;
    model_last_expected = tag.expected_prbs;
    section_end = (tag.num_prbs == 0) ? 273 : int'(tag.start_prb) + int'(tag.num_prbs);

    // slot check
    newer = 0;
    if (!model_slot_current) begin
      model_slot_current = 1;
      model_slot = slot_key;
    end
    else if (slot_key != model_slot) begin
      distance = (model_slot - slot_key + 5120) % 5120;
      if (distance == 1 || distance == 2) begin
        expect_late_slot_sections++;
        return;
      end
      newer = 1;
    end

    // tracker
    late = 0;
    opens = 0;
    buffer = 0;
    closing_count = model_count[s];
    closing_newest = model_newest[s];
    closing_buffer = model_newest_buffer[s];
    if (model_count[s] == 0) begin
      opens = 1;
    end
    else begin
      distance = (key - model_newest[s] + 71680) % 71680;
      if (distance == 0) begin
        buffer = model_newest_buffer[s];
      end
      else if (distance == 71679 && model_count[s] == 2) begin
        buffer = !model_newest_buffer[s];
      end
      else if (distance >= 71652) begin
        late = 1;
      end
      else begin
        opens = 1;
        if (distance == 1) begin
          if (model_count[s] == 2) begin
            model_close(s, !closing_buffer, (closing_newest + 71679) % 71680, tag.expected_prbs);
          end
        end
        else begin
          if (model_count[s] == 2) begin
            model_close(s, !closing_buffer, (closing_newest + 71679) % 71680, tag.expected_prbs);
          end
          model_close(s, closing_buffer, closing_newest, tag.expected_prbs);
          if (distance <= 28) begin
            expect_skipped += distance - 1;
          end
          else begin
            expect_restarts++;
          end
        end
      end
    end

    if (newer) begin
      model_sweep(model_slot);
      model_slot = slot_key;
    end
    if (late) begin
      expect_late_sections++;
      return;
    end

    if (opens) begin
      buffer = !model_newest_buffer[s];
      model_count[s] = (model_count[s] != 0 && (key - model_newest[s] + 71680) % 71680 == 1) ? 2 : 1;
      model_newest[s] = key;
      model_newest_buffer[s] = buffer[0];
      model_reference[s][buffer] = tag.reference;
    end
    else if (int'(tag.start_prb) < model_end[s][buffer]) begin
      if (model_out_of_order[s][buffer] < 511) model_out_of_order[s][buffer]++;
    end
    model_end[s][buffer] = section_end;

    foreach (indexes[i]) begin
      int p;
      p = indexes[i];
      if (model_bits[s][buffer][p]) begin
        expect_duplicates++;
        if (model_duplicates[s][buffer] < 511) model_duplicates[s][buffer]++;
      end
      else begin
        event_t e;
        e = '{default: '0};
        model_bits[s][buffer][p] = 1;
        model_received[s][buffer]++;
        e.stream = 3'(s);
        e.prb = 9'(p);
        e.buffer = buffer[0];
        e.reference = tag.reference;
        e.symbol_key = 17'(key);
        e.slot_key = 13'(slot_key);
        e.tag = tag;
        e.samples = samples[i];
        expected.push_back(e);
      end
    end
  endfunction

  function automatic void model_close_command();
    for (int s = 0; s < 8; s++) begin
      if (model_count[s] == 2) begin
        model_close(s, !model_newest_buffer[s], (model_newest[s] + 71679) % 71680, model_last_expected, 1);
      end
      if (model_count[s] != 0) begin
        model_close(s, model_newest_buffer[s], model_newest[s], model_last_expected, 1);
      end
      model_count[s] = 0;
    end
    if (model_slot_current) begin
      model_sweep(model_slot);
    end
    model_slot_current = 0;
  endfunction

  // ---------------------------------------------------------------- stimulus

  // Reference decompression of one PRB, RE k in bits 32k + 31 to 32k
  function automatic logic [383:0] decompress(input logic [47:0][7:0] payload, input int format, input int scale);
    logic [383:0] result;
    int widths[8] = '{16, 9, 12, 14, 1, 2, 3, 4};
    int width;
    int offset;
    int exponent;
    width = widths[format];
    offset = (format >= 1 && format <= 3) ? 8 : 0;
    exponent = payload[0] & 15;
    for (int i = 0; i < 24; i++) begin
      int value;
      int out;
      value = 0;
      for (int t = 0; t < width; t++) begin
        int q;
        q = offset + i * width + t;
        value = (value << 1) | ((payload[q / 8] >> (7 - q % 8)) & 1);
      end
      if (value >= (1 << (width - 1))) value = value - (1 << width);
      if (format == 0) begin
        out = value;
      end
      else if (format <= 3) begin
        longint wide;
        wide = longint'(value) * (longint'(1) << exponent);
        if (wide > 32767) wide = 32767;
        if (wide < -32768) wide = -32768;
        out = int'(wide);
      end
      else begin
        out = (2 * value + 1) * scale;
      end
      result[16 * (i ^ 1) +: 16] = 16'(out);
    end
    return result;
  endfunction

  // Random payload of a random format, with exponents that saturate now and then
  int section_format = 0;
  int section_scale = 1;

  function automatic logic [47:0][7:0] random_payload();
    logic [47:0][7:0] value;
    for (int j = 0; j < 48; j++) value[j] = 8'($urandom);
    return value;
  endfunction

  int force_reference = -1;

  function automatic section_tag_t make_tag(input int stream, input int key, input int start, input int count);
    section_tag_t tag;
    int frame_key;
    tag = '0;
    tag.stream = 3'(stream);
    tag.symbol = 4'(key % 14);
    tag.slot = 1'((key / 14) % 2);
    tag.subframe = 4'((key / 28) % 10);
    tag.frame = 8'(key / 280);
    frame_key = key;
    tag.start_prb = 9'(start);
    tag.num_prbs = 9'(count);
    tag.modulation = 2'($urandom);
    tag.reference = (force_reference < 0) ? 1'($urandom) : 1'(force_reference);
    tag.gain_mant = 16'($urandom);
    tag.gain_exp = 4'($urandom);
    tag.err_shift = 5'($urandom);
    tag.pwr_shift = 5'($urandom);
    tag.expected_prbs = 9'(200 + $urandom_range(0, 73));
    return tag;
  endfunction

  // Queue a section with the given PRB numbers and follow it in the model
  task automatic send_section(input int stream, input int key, input int indexes[$], input int start = -1);
    section_tag_t tag;
    logic [383:0] samples[$];
    int first_index;
    first_index = (start < 0) ? indexes[0] : start;
    tag = make_tag(stream, key, first_index, indexes.size());
    section_format = $urandom_range(0, 7);
    section_scale = $urandom_range(0, 2047);
    foreach (indexes[i]) begin
      prb_t prb;
      prb.tag = tag;
      prb.index = 9'(indexes[i]);
      prb.first = i == 0;
      prb.last = i == indexes.size() - 1;
      prb.payload = random_payload();
      prb.format = 3'(section_format);
      prb.scale = 11'(section_scale);
      samples.push_back(decompress(prb.payload, section_format, section_scale));
      to_send.push_back(prb);
    end
    model_section(tag, indexes, samples);
  endtask

  task automatic send_range(input int stream, input int key, input int start, input int count);
    int indexes[$];
    for (int i = 0; i < count; i++) indexes.push_back(start + i);
    send_section(stream, key, indexes);
  endtask

  // Present PRBs in order, with optional gaps
  task automatic present(input prb_t prb);
    prb_bytes = prb.payload;
    prb_format = prb.format;
    prb_scale = prb.scale;
    prb_triple = 13'(3 * int'(prb.scale));
    prb_index = prb.index;
    prb_first = prb.first;
    prb_last = prb.last;
    prb_tag = prb.tag;
  endtask

  int gap_percent = 0;
  logic accepted;

  always @(posedge clk) accepted <= prb_valid & prb_ready;

  initial begin
    prb_valid = 1'b0;
    prb_bytes = '0;
    prb_format = '0;
    prb_scale = '0;
    prb_triple = '0;
    prb_index = '0;
    prb_first = 1'b0;
    prb_last = 1'b0;
    prb_tag = '0;
    forever begin
      @(negedge clk);
      if (accepted) begin
        void'(to_send.pop_front());
      end
      if (to_send.size() != 0 && (prb_valid ? !accepted : $urandom_range(0, 99) >= gap_percent)) begin
        prb_valid = 1'b1;
        present(to_send[0]);
      end
      else if (to_send.size() != 0 && prb_valid && accepted && $urandom_range(0, 99) >= gap_percent) begin
        present(to_send[0]);
      end
      else begin
        prb_valid = 1'b0;
        prb_tag = section_tag_t'($urandom);
      end
    end
  end

  // Answer sweeps after a random wait
  int sweep_wait_max = 12;

  initial begin
    sweep_done = 1'b0;
    forever begin
      @(negedge clk);
      sweep_done = 1'b0;
      if (sweep_request) begin
        repeat ($urandom_range(1, sweep_wait_max)) @(negedge clk);
        if (!sweep_request) fail("sweep_request fell before sweep_done");
        sweep_done = 1'b1;
        @(negedge clk);
        sweep_done = 1'b0;
        if (sweep_request) fail("sweep_request did not fall in the cycle after sweep_done");
      end
    end
  end

  // Model the coefficient scoreboard of the datapath
  // A reference PRB is entered when its beat 0 leaves d0 and stays for a
  // random time. As in the datapath, the hit answers the query of the
  // previous cycle from the entries of that cycle, while the full flag counts
  // the entries of its own cycle. Random holds and full flags come on top.
  // Every PRB that starts is checked against the entries of the cycle in
  // which it started, which the hit can lag by one cycle.
  typedef struct {
    logic [2:0] stream;
    logic [8:0] prb;
    longint     leave;
  } pending_t;

  int       hit_percent = 0;
  int       full_percent = 0;
  int       pending_life_max = 0;
  int       pending_limit = (LANES == 3) ? 9 : 11;
  pending_t pending[$];
  pending_t pending_at_start[$];
  pending_t pending_previous[$];
  longint   model_hits = 0;
  longint   starts_checked = 0;

  function automatic bit pending_match(input pending_t entries[$], input logic [2:0] stream, input logic [8:0] prb);
    foreach (entries[i]) begin
      if (entries[i].stream == stream && entries[i].prb == prb) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    bit hit;
    if (!rst && d0_tag.valid && d0_tag.beat == 2'd0) begin
      if (pending_match(pending_at_start, d0_tag.stream, d0_tag.prb)) begin
        fail($sformatf("PRB stream %0d prb %0d started behind a pending reference PRB", d0_tag.stream, d0_tag.prb));
      end
      starts_checked++;
    end
    pending_at_start = pending_previous;
    pending_previous = pending;
    hit = pending_match(pending, hold_query_stream, hold_query_prb);
    if (rst) begin
      pending.delete();
    end
    else begin
      pending = pending.find(entry) with (entry.leave > cycle);
      if (d0_tag.valid && d0_tag.reference && d0_tag.beat == 2'd0 && pending_life_max > 0) begin
        pending.push_back('{stream: d0_tag.stream, prb: d0_tag.prb, leave: cycle + longint'($urandom_range(1, pending_life_max))});
      end
    end
    if (hit) model_hits++;
    hold_query_hit <= hit || $urandom_range(0, 99) < hit_percent;
    scoreboard_full <= pending.size() >= pending_limit || $urandom_range(0, 99) < full_percent;
  end

  // Model the symbol record FIFO behind the datapath
  // Each marker becomes a record a fixed time after it leaves d0. The FIFO holds
  // four records, a record leaves in three words, and the port takes a word when
  // the random ready allows. Records of traffic closes may drop, those of the
  // close command never.
  int     record_latency = (LANES == 3) ? 27 : 26;
  int     record_ready_percent = 60;
  bit     record_stall = 0;
  longint stall_end = 0;
  longint record_arrival[$];
  bit     record_command[$];
  int     fifo_records = 0;
  int     words_left = 0;
  longint records_dropped = 0;
  longint command_records = 0;

  task automatic reset_record_model();
    record_arrival.delete();
    record_command.delete();
    fifo_records = 0;
    words_left = 0;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      symbol_records_idle <= 1'b1;
      reset_record_model();
    end
    else begin
      while (record_arrival.size() != 0 && record_arrival[0] <= cycle) begin
        void'(record_arrival.pop_front());
        if (fifo_records == 4) begin
          records_dropped++;
          if (record_command[0]) fail("record of a close command marker dropped");
        end
        else begin
          fifo_records++;
        end
        void'(record_command.pop_front());
      end
      if (record_stall && cycle >= stall_end) record_stall = 1'b0;
      if (fifo_records != 0 && !record_stall && $urandom_range(0, 99) < record_ready_percent) begin
        if (words_left == 0) words_left = 3;
        words_left--;
        if (words_left == 0) fifo_records--;
      end
      symbol_records_idle <= fifo_records == 0;
    end
  end

  // ---------------------------------------------------------------- checker

  event_t current;
  int     beat_expected = 0;
  logic   hold_before;
  logic   full_before;
  logic   sweep_before;
  logic   hold_at_start;
  logic   full_at_start;
  logic   sweep_at_start;
  logic   query_reference_before;
  longint beat0_cycles[$];
  longint marker_stamps[$];
  longint last_marker_cycle = -1000;
  longint command_gap_min = 1000000;

  // Keep the hold inputs of the start cycle, two cycles before beat 0 reaches d0
  always @(posedge clk) begin
    hold_before <= hold_query_hit;
    full_before <= scoreboard_full;
    sweep_before <= sweep_request;
    hold_at_start <= hold_before;
    full_at_start <= full_before;
    sweep_at_start <= sweep_before;
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_expected = 0;
    end
    else begin
      seen_late_sections += longint'(count_late_sections);
      seen_late_slot_sections += longint'(count_late_slot_sections);
      seen_duplicates += longint'(count_duplicate_prbs);
      seen_skipped += longint'(count_skipped_symbols);
      seen_restarts += longint'(count_tracker_restarts);

      if (d0_tag.valid && d0_marker.valid) fail("beat and marker in d0 together");

      // Check that both copies of the decoded fields follow d0_tag
      for (int copy = 0; copy < 2; copy++) begin
        if (d0_tag_copy[copy] != tag_copy_t'({d0_tag.valid, d0_tag.beat, d0_tag.stream, d0_tag.prb, d0_tag.reference})) begin
          fail($sformatf("d0 tag copy %0d differs from d0_tag", copy));
        end
      end

      if (sweep_request && !sweep_before) begin
        if (d0_tag.valid || d0_marker.valid) fail("sweep requested with d0 busy");
        if (expected.size() == 0 || !expected[0].is_sweep) begin
          fail($sformatf("unexpected sweep of slot %0d", sweep_slot_key));
        end
        else begin
          if (sweep_slot_key != expected[0].slot_key) fail($sformatf("sweep slot %0d, expected %0d", sweep_slot_key, expected[0].slot_key));
          void'(expected.pop_front());
        end
      end

      if (d0_marker.valid) begin
        marker_stamps.push_back(cycle);
        if (beat_expected != 0) fail("marker inside a PRB");
        if (expected.size() == 0 || !expected[0].is_marker) begin
          fail($sformatf("unexpected marker stream %0d key %0d", d0_marker.stream, d0_marker.symbol_key));
        end
        else begin
          event_t e;
          e = expected.pop_front();
          if (e.is_command) begin
            command_records++;
            if (cycle - last_marker_cycle < command_gap_min) command_gap_min = cycle - last_marker_cycle;
            if (cycle - last_marker_cycle < 48) fail($sformatf("command marker %0d cycles after the previous marker", cycle - last_marker_cycle));
            if (fifo_records != 0 || record_arrival.size() != 0) fail("command marker sent before the symbol FIFO emptied");
          end
          record_arrival.push_back(cycle + record_latency);
          record_command.push_back(e.is_command);
          last_marker_cycle = cycle;
          if (d0_marker.stream != e.stream || d0_marker.buffer != e.buffer || d0_marker.reference != e.reference
              || d0_marker.symbol_key != e.symbol_key || d0_marker.received != e.received
              || d0_marker.missing != e.missing || d0_marker.duplicates != e.duplicates
              || d0_marker.out_of_order != e.out_of_order) begin
            fail($sformatf("marker s%0d b%0d r%0d key %0d rx %0d miss %0d dup %0d ooo %0d, expected s%0d b%0d r%0d key %0d rx %0d miss %0d dup %0d ooo %0d",
                           d0_marker.stream, d0_marker.buffer, d0_marker.reference, d0_marker.symbol_key, d0_marker.received,
                           d0_marker.missing, d0_marker.duplicates, d0_marker.out_of_order,
                           e.stream, e.buffer, e.reference, e.symbol_key, e.received, e.missing, e.duplicates, e.out_of_order));
          end
        end
      end

      if (d0_tag.valid) begin
        if (d0_tag.beat != 2'(beat_expected)) fail($sformatf("beat %0d, expected %0d", d0_tag.beat, beat_expected));
        if (d0_tag.last_beat != (beat_expected == BEATS - 1)) fail("last_beat wrong");
        if (beat_expected == 0) begin
          beat0_cycles.push_back(cycle);
          if (hold_at_start) fail("PRB started while hold_query_hit was high");
          if (full_at_start && d0_tag.reference) fail("reference PRB started while the scoreboard was full");
          if (sweep_at_start) fail("PRB started during a sweep");
          if (expected.size() == 0 || expected[0].is_marker || expected[0].is_sweep) begin
            fail($sformatf("unexpected PRB stream %0d prb %0d", d0_tag.stream, d0_tag.prb));
            current = '{default: '0};
          end
          else begin
            current = expected.pop_front();
          end
        end
        if (d0_tag.stream != current.stream || d0_tag.prb != current.prb || d0_tag.buffer != current.buffer
            || d0_tag.reference != current.reference || d0_tag.symbol_key != current.symbol_key
            || d0_tag.slot_key != current.slot_key || d0_tag.modulation != current.tag.modulation
            || d0_tag.pattern_set != (current.tag.symbol >= 7) || d0_tag.gain_mant != current.tag.gain_mant
            || d0_tag.gain_exp != current.tag.gain_exp || d0_tag.err_shift != current.tag.err_shift
            || d0_tag.pwr_shift != current.tag.pwr_shift) begin
          fail($sformatf("PRB tag s%0d prb %0d b%0d key %0d slot %0d, expected s%0d prb %0d b%0d key %0d slot %0d",
                         d0_tag.stream, d0_tag.prb, d0_tag.buffer, d0_tag.symbol_key, d0_tag.slot_key,
                         current.stream, current.prb, current.buffer, current.symbol_key, current.slot_key));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (d0_samples[lane] != current.samples[32 * (beat_expected * LANES + lane) +: 32]) begin
            fail($sformatf("samples of PRB %0d beat %0d lane %0d", current.prb, beat_expected, lane));
          end
        end
        beat_expected = (beat_expected + 1) % BEATS;
      end
      else if (beat_expected != 0) begin
        fail("PRB beats not consecutive");
        beat_expected = 0;
      end
    end
  end

  // ---------------------------------------------------------------- sequencing

  task automatic drain(input string name);
    int timeout;
    timeout = 0;
    while ((to_send.size() != 0 || expected.size() != 0 || prb_valid) && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (8) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d expected events left, next is marker %0d sweep %0d", name, expected.size(), expected[0].is_marker, expected[0].is_sweep));
      expected.delete();
    end
    if (seen_late_sections != expect_late_sections) fail($sformatf("%s: late_sections %0d, expected %0d", name, seen_late_sections, expect_late_sections));
    if (seen_late_slot_sections != expect_late_slot_sections) fail($sformatf("%s: late_slot_sections %0d, expected %0d", name, seen_late_slot_sections, expect_late_slot_sections));
    if (seen_duplicates != expect_duplicates) fail($sformatf("%s: duplicate_prbs %0d, expected %0d", name, seen_duplicates, expect_duplicates));
    if (seen_skipped != expect_skipped) fail($sformatf("%s: skipped_symbols %0d, expected %0d", name, seen_skipped, expect_skipped));
    if (seen_restarts != expect_restarts) fail($sformatf("%s: tracker_restarts %0d, expected %0d", name, seen_restarts, expect_restarts));
    $display("  %s done at cycle %0d, errors %0d", name, cycle, errors);
  endtask

  task automatic close_command();
    wait (to_send.size() == 0 && !prb_valid);
    model_close_command();
    @(negedge clk);
    close_request = 1'b1;
    while (!close_done) @(negedge clk);
    close_request = 1'b0;
  endtask

  task automatic do_reset();
    rst = 1'b1;
    close_request = 1'b0;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    model_reset();
    wait (clear_done);
    @(negedge clk);
  endtask

  // Measure cycles per PRB between the first and the last beat 0
  function automatic real cycles_per_prb();
    if (beat0_cycles.size() < 2) return 0.0;
    return real'(beat0_cycles[$] - beat0_cycles[0]) / real'(beat0_cycles.size() - 1);
  endfunction

  initial begin
    int base;
    int indexes[$];
    longint start_cycle;
    longint marker_count;
    longint hits_before;
    real rate;
    close_request = 1'b0;
    $display("rfha_issue_tb: LANES = %0d", LANES);
    do_reset();

    $display("test tracker table");
    base = symbol_key_of(3, 4, 1, 2);
    send_range(0, base, 0, 3);            // nothing open: open
    send_range(0, base, 3, 2);            // same symbol
    send_range(0, base + 1, 0, 4);        // N + 1 with one open
    send_range(0, base, 10, 2);           // older open symbol
    send_range(0, base + 2, 0, 2);        // N + 1 with two open: close older
    send_range(0, base, 20, 1);           // two behind: late
    send_range(0, base + 1, 30, 1);       // older open
    send_range(0, base + 4, 0, 3);        // N + 2: close both, skip 1
    send_range(0, base + 3, 0, 1);        // one behind with one open: late
    send_range(0, base + 4 + 28, 5, 2);   // N + 28: skip 27
    send_range(0, base + 32 - 28, 7, 1);  // 28 behind: late
    send_range(0, base + 32 - 29, 7, 1);  // 29 behind: restart
    send_range(0, base + 3 + 29, 1, 1);   // 29 ahead: restart
    drain("tracker table");

    $display("test frame wrap");
    send_range(1, symbol_key_of(255, 9, 1, 12), 0, 2);
    send_range(1, symbol_key_of(255, 9, 1, 13), 0, 2);
    send_range(1, symbol_key_of(0, 0, 0, 0), 0, 2);      // N + 1 across the wrap, new slot
    send_range(1, symbol_key_of(255, 9, 1, 13), 2, 2);   // older open across the wrap, late slot
    send_range(1, symbol_key_of(0, 0, 0, 5), 0, 2);      // jump of 5
    send_range(2, symbol_key_of(255, 9, 1, 13), 0, 1);   // slot one behind across the wrap: late slot
    send_range(2, symbol_key_of(255, 9, 0, 13), 0, 1);   // two behind: late slot
    send_range(2, symbol_key_of(255, 9, 0, 0), 0, 1);    // three behind: newer slot
    send_range(1, symbol_key_of(0, 0, 0, 6), 0, 1);      // back to slot 0: newer slot again
    drain("frame wrap");

    $display("test window edges");
    close_command();
    drain("window edges close");
    base = symbol_key_of(100, 0, 0, 0);
    send_range(3, base, 0, 1);
    send_range(3, base + 28, 0, 1);        // 28 ahead: jump
    send_range(3, base + 28 + 29, 0, 1);   // 29 ahead: restart
    send_range(3, base + 57 - 28, 0, 1);   // 28 behind: late
    send_range(3, base + 57 - 29, 0, 1);   // 29 behind: restart
    send_range(3, base, 0, 1);             // 28 behind again: late
    drain("window edges");

    $display("test duplicates");
    close_command();
    base = symbol_key_of(20, 1, 0, 3);
    indexes = '{5, 5, 6, 5, 70, 6, 6, 7, 5};
    send_section(4, base, indexes);                     // repeats one to four PRBs apart
    send_range(4, base, 0, 20);                         // across sections
    send_range(4, base, 60, 80);
    send_range(4, base, 0, 273);
    send_range(4, base, 100, 10);                       // out of order
    send_range(4, base + 1, 272, 1);
    send_range(4, base + 1, 0, 1);                      // out of order, one PRB
    send_range(4, base + 2, 0, 64);                     // reopens the first buffer: old bits must be gone
    send_range(4, base + 2, 0, 64);
    drain("duplicates");

    $display("test close and reopen in consecutive sections");
    close_command();
    base = symbol_key_of(40, 2, 1, 0);
    for (int k = 0; k < 12; k++) begin
      send_range(5, base + k, 0, 2);
      send_range(5, base + k, 1, 2);
    end
    for (int k = 12; k < 40; k += 3) begin
      send_range(5, base + k, 60, 3);                   // two symbols closed by each section
      send_range(6, base + k, 64, 1);
    end
    drain("close and reopen");

    $display("test slot change with markers pending");
    base = symbol_key_of(60, 5, 0, 12);
    send_range(0, base, 0, 4);
    send_range(0, base + 1, 0, 4);
    send_range(0, base + 2, 0, 4);                      // next slot, closes older first
    send_range(1, base + 5, 0, 4);
    send_range(1, base - 14, 0, 2);                     // late slot
    send_range(1, base - 13, 0, 2);                     // late slot
    drain("slot change");

    $display("test close command while a sweep waits");
    sweep_wait_max = 40;
    send_range(2, base + 30, 0, 6);                     // newer slot
    wait (sweep_request);
    @(negedge clk);
    close_request = 1'b1;
    model_close_command();
    while (!close_done) @(negedge clk);
    close_request = 1'b0;
    send_range(3, base + 30, 0, 6);                     // no current slot: no sweep
    sweep_wait_max = 12;
    drain("close during sweep");

    $display("test close command pacing");
    close_command();
    drain("pacing start");
    base = symbol_key_of(90, 0, 0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      longint command_start;
      longint records_before;
      // Use a longer record latency in the second pass, as a slower correlator would
      record_latency = (pass == 0) ? record_latency : 44;
      record_stall = 1'b1;
      for (int s = 0; s < 8; s++) begin
        send_range(s, base, 0, 2);
        send_range(s, base + 1, 0, 2);
      end
      for (int s = 0; s < 8; s++) begin
        send_range(s, base + 2, 5, 1);
      end
      records_before = command_records;
      command_start = cycle;
      stall_end = cycle + 400;
      close_command();
      $display("  pass %0d: %0d command markers in %0d cycles, shortest gap %0d, %0d records dropped so far",
               pass, command_records - records_before, cycle - command_start, command_gap_min, records_dropped);
      if (command_records - records_before != 16) fail($sformatf("%0d command markers, expected 16", command_records - records_before));
      drain("pacing pass");
      base = base + 10;
    end
    record_latency = (LANES == 3) ? 27 : 26;

    $display("test holds");
    hit_percent = 30;
    full_percent = 30;
    base = symbol_key_of(70, 0, 0, 0);
    for (int k = 0; k < 30; k++) begin
      send_range(k % 8, base + k / 8, 10 * k, 5);
    end
    drain("holds");
    hit_percent = 0;
    full_percent = 0;

    $display("test holds behind reference PRBs");
    close_command();
    drain("reference holds close");
    pending_life_max = 40;
    hits_before = model_hits;
    base = symbol_key_of(75, 0, 0, 0);
    for (int k = 0; k < 60; k++) begin
      send_range(k % 2, base + k / 2, 7, 2);              // a marker before each PRB 7 but the first
    end
    drain("reference holds in a full queue");
    // Let the data PRB reach an empty queue behind an unrelated PRB
    for (int k = 0; k < 120; k++) begin
      force_reference = 1;
      send_range(k % 4, base + 40 + 2 * (k / 4), k % 50, 1);
      force_reference = 0;
      send_range(4 + k % 4, base + 40 + k, 27, 1);
      wait (to_send.size() == 0 && !prb_valid);
      repeat ($urandom_range(0, 12)) @(negedge clk);
      send_range(k % 4, base + 41 + 2 * (k / 4), k % 50, 1);
      wait (to_send.size() == 0 && !prb_valid);
      repeat ($urandom_range(0, 12)) @(negedge clk);
    end
    force_reference = -1;
    drain("reference holds at an empty queue");
    // Queue a data PRB right behind its reference PRB, behind a filler section
    for (int k = 0; k < 40; k++) begin
      send_range(2, base + 100, 6 * k, 6);
      force_reference = 1;
      send_range(3, base + 100, k, 1);
      force_reference = 0;
      send_range(3, base + 101, k, 1);
    end
    force_reference = -1;
    drain("reference holds right behind the reference");
    $display("  %0d cycles held by the scoreboard model, %0d starts checked", model_hits - hits_before, starts_checked);
    if (model_hits == hits_before) fail("no PRB waited behind a reference PRB");
    pending_life_max = 0;

    $display("test throughput");
    close_command();
    drain("throughput close");
    base = symbol_key_of(80, 0, 0, 0);
    for (int s = 0; s < 8; s++) send_range(s, base, 0, 1);
    drain("throughput warm-up");
    beat0_cycles.delete();
    for (int k = 0; k < 40; k++) send_range(k % 8, base, 1 + k / 8, 1);
    drain("one-PRB sections");
    rate = cycles_per_prb();
    $display("FIGURE issue_cycles_per_prb_short_sections %0.3f", rate);
    if (rate > real'(BEATS) + 0.01) fail($sformatf("one-PRB sections take %0.3f cycles a PRB", rate));
    beat0_cycles.delete();
    for (int k = 0; k < 16; k++) send_range(k % 8, base, 10 + 20 * (k / 8), 20);
    drain("long sections");
    rate = cycles_per_prb();
    $display("FIGURE issue_cycles_per_prb_long_sections %0.3f", rate);
    if (rate > real'(BEATS) + 0.01) fail($sformatf("long sections take %0.3f cycles a PRB", rate));
    beat0_cycles.delete();
    marker_stamps.delete();
    for (int k = 0; k < 48; k++) send_range(k % 4, base + 1 + k / 4, 0, 3);
    drain("sections that close");
    marker_count = 0;
    foreach (marker_stamps[i]) begin
      if (marker_stamps[i] > beat0_cycles[0] && marker_stamps[i] < beat0_cycles[$]) marker_count++;
    end
    rate = real'(beat0_cycles[$] - beat0_cycles[0] - marker_count) / real'(beat0_cycles.size() - 1);
    $display("FIGURE issue_cycles_per_prb_closing_sections %0.3f (markers excluded)", rate);
    if (rate > real'(BEATS) + 0.01) fail($sformatf("closing sections take %0.3f cycles a PRB", rate));

    $display("test drop rate");
    send_range(0, base + 24, 0, 200);
    drain("drop rate setup");
    send_range(0, base + 24, 0, 200);
    wait (to_send.size() == 199);
    start_cycle = cycle;
    wait (to_send.size() == 0);
    rate = real'(cycle - start_cycle) / 199.0;
    $display("FIGURE issue_cycles_per_duplicate_prb %0.3f", rate);
    if (rate > 1.02) fail($sformatf("duplicates take %0.3f cycles each", rate));
    send_range(0, base, 0, 200);
    wait (to_send.size() == 199);
    start_cycle = cycle;
    wait (to_send.size() == 0);
    rate = real'(cycle - start_cycle) / 199.0;
    $display("FIGURE issue_cycles_per_late_prb %0.3f", rate);
    if (rate > 1.02) fail($sformatf("late PRBs take %0.3f cycles each", rate));
    drain("drop rate");

    $display("test random traffic");
    gap_percent = 20;
    hit_percent = 10;
    full_percent = 5;
    pending_life_max = 40;
    base = symbol_key_of(200, 3, 0, 0);
    for (int k = 0; k < 400; k++) begin
      int stream;
      int key;
      int start;
      int count;
      stream = $urandom_range(0, 3);
      key = base + $urandom_range(0, 5);
      if ($urandom_range(0, 30) == 0) key = base + $urandom_range(0, 71679);
      if ($urandom_range(0, 10) == 0) base = base + $urandom_range(1, 6);
      start = $urandom_range(0, 272);
      count = $urandom_range(1, 8);
      if (start + count > 273) count = 273 - start;
      send_range(stream, key % 71680, start, count);
      if ($urandom_range(0, 60) == 0) begin
        drain("random part");
        close_command();
      end
    end
    drain("random traffic");
    gap_percent = 0;
    hit_percent = 0;
    full_percent = 0;
    pending_life_max = 0;

    $display("test reset in traffic");
    base = symbol_key_of(30, 0, 0, 0);
    send_range(0, base, 0, 100);
    repeat (50) @(negedge clk);
    rst = 1'b1;
    to_send.delete();
    expected.delete();
    reset_record_model();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    model_reset();
    send_range(0, base + 1, 0, 3);
    send_range(0, base + 1, 0, 3);
    start_cycle = cycle;
    while (!clear_done) begin
      @(negedge clk);
      if (accepted) fail("PRB accepted before the bitmap clear ended");
    end
    $display("  clear took %0d cycles", cycle - start_cycle);
    drain("after reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
