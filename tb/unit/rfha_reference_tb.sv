// Reference correlator unit testbench
module rfha_reference_tb;
  import rfha_pkg::*;

  parameter int LANES = 3;
  localparam int BEATS = 12 / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.4069 clk = !clk;

  // DUT
  logic                   clear_done;
  beat_tag_t              d0_tag;
  tag_copy_t [1:0]        d0_tag_copy;
  logic [LANES-1:0][31:0] d0_samples;
  close_marker_t          d0_marker;
  logic [2:0]             hold_query_stream;
  logic [8:0]             hold_query_prb;
  logic                   hold_query_hit;
  logic                   scoreboard_full;
  logic                   pattern_write_valid;
  logic                   pattern_write_ready;
  logic [7:0]             pattern_write_addr;
  logic [63:0]            pattern_write_data;
  logic [38:0]            coef_read_word;
  logic                   symbol_record_valid;
  logic [191:0]           symbol_record;
  logic                   count_reference_prbs;

  rfha_reference #(.LANES(LANES)) dut (.*);

  // Drive both copies of the decoded d0 fields from d0_tag
  for (genvar copy = 0; copy < 2; copy++) begin : g_tag_copy
    assign d0_tag_copy[copy] = '{valid: d0_tag.valid, beat: d0_tag.beat, stream: d0_tag.stream, prb: d0_tag.prb,
                                 reference: d0_tag.reference};
  end

  // A two-entry scoreboard, small enough for its full flag to rise
  beat_tag_t          small_tag;
  logic [2:0]         small_query_stream;
  logic [8:0]         small_query_prb;
  logic               small_hit;
  logic               small_full;
  logic               small_written;
  logic               small_release;
  logic               small_entry;
  logic               small_allocate_index;
  logic [2:0]         small_stream;
  logic [8:0]         small_prb;

  rfha_scoreboard #(.ENTRIES(2), .INDEX_WIDTH(1)) u_small_scoreboard (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .d0_tag            (small_tag),
    .hold_query_stream (small_query_stream),
    .hold_query_prb    (small_query_prb),
    .hold_query_hit    (small_hit),
    .scoreboard_full   (small_full),
    .allocate_index    (small_allocate_index),
    .old_valid         (1'b0),
    .old_coef          (31'd0),
    .sum_valid         (1'b0),
    .sum_index         (1'b0),
    .sum_re            (21'sd0),
    .sum_im            (21'sd0),
    .estimate_index    (1'b0),
    .estimate_re       (),
    .estimate_im       (),
    .gain_exp_index    (1'b0),
    .gain_exp          (),
    .gain_mant_index   (1'b0),
    .gain_mant         (),
    .entry_index       (small_entry),
    .entry_stream      (small_stream),
    .entry_prb         (small_prb),
    .entry_buffer      (),
    .entry_slot_tag    (),
    .entry_sum_re      (),
    .entry_sum_im      (),
    .entry_old_coef    (),
    .coef_written      (small_written),
    .release_entry     (small_release)
  );

  // Items sent through d0
  typedef struct {
    bit          is_marker;
    int          gap;
    int          stream;
    int          prb;
    int          buffer;
    bit          reference;
    int          symbol_key;
    int          slot_key;
    int          pattern_set;
    int          gain_mant;
    int          gain_exp;
    logic [383:0] samples;
    int          received;
    int          missing;
    int          duplicates;
    int          out_of_order;
  } item_t;

  item_t items[$];

  // Model state
  logic [63:0] model_pattern [256];
  logic [38:0] model_coef [2][2048];
  longint      model_sums [8][2][4];
  bit          previous_valid [8];
  int          previous_buffer [8];
  int          previous_prb [8];
  logic [38:0] previous_word [8];

  typedef struct {
    longint      cycle;
    logic [38:0] word;
  } read_check_t;

  read_check_t  read_checks[$];
  logic [191:0] record_checks[$];

  longint cycle = 0;
  int     errors = 0;
  int     reference_sent = 0;
  int     reference_counted = 0;
  int     records_seen = 0;
  int     reads_checked = 0;
  int     hold_cycles = 0;
  int     full_cycles = 0;
  int     pattern_writes = 0;
  int     ties_q = 0;
  int     ties_e = 0;
  int     saturated_q = 0;
  int     saturated_e = 0;
  int     saturated_sums = 0;
  int     slope_terms = 0;
  int     drift_terms = 0;
  int     left_shifts = 0;
  int     zero_sums = 0;
  int     most_markers = 0;
  bit     checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Drive inputs just after the rising edge, as a register would
  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  // Arithmetic model
  function automatic longint absolute(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int bit_length(input longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  function automatic longint round_divide(input longint numerator, input longint denominator);
    longint quotient;
    quotient = (2 * absolute(numerator) + denominator) / (2 * denominator);
    return numerator < 0 ? -quotient : quotient;
  endfunction

  function automatic longint saturate(input longint value, input int width);
    longint top = (64'sd1 <<< (width - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic bit pattern_bit(input int set, input int position);
    return model_pattern[set * 128 + position / 64][position % 64];
  endfunction

  task automatic channel_sum(input item_t item, output longint sum_re, output longint sum_im);
    sum_re = 0;
    sum_im = 0;
    for (int k = 0; k < 12; k++) begin
      longint y_i = longint'($signed(item.samples[32 * k + 16 +: 16]));
      longint y_q = longint'($signed(item.samples[32 * k +: 16]));
      longint s_r = pattern_bit(item.pattern_set, 24 * item.prb + 2 * k) ? -1 : 1;
      longint s_i = pattern_bit(item.pattern_set, 24 * item.prb + 2 * k + 1) ? -1 : 1;
      sum_re += s_r * y_i + s_i * y_q;
      sum_im += s_r * y_q - s_i * y_i;
    end
  endtask

  function automatic logic [38:0] coefficient(input longint h_re, input longint h_im, input int gain, input int gain_exp, input int tag);
    int     length;
    int     r;
    longint a_re;
    longint a_im;
    longint d;
    longint q_i;
    longint q_q;
    longint x;
    if (h_re == 0 && h_im == 0) return '0;
    length = bit_length(absolute(h_re) > absolute(h_im) ? absolute(h_re) : absolute(h_im));
    r = length - 12;
    a_re = r > 0 ? h_re >>> r : h_re <<< -r;
    a_im = r > 0 ? h_im >>> r : h_im <<< -r;
    d = a_re * a_re + a_im * a_im;
    if ((2 * absolute(a_re) * gain * 64) % d == 0 && ((2 * absolute(a_re) * gain * 64) / d) % 2 == 1) ties_q++;
    if ((2 * absolute(a_im) * gain * 64) % d == 0 && ((2 * absolute(a_im) * gain * 64) / d) % 2 == 1) ties_q++;
    q_i = round_divide(a_re * gain * 64, d);
    q_q = round_divide(-a_im * gain * 64, d);
    if (q_i != saturate(q_i, 12) || q_q != saturate(q_q, 12)) saturated_q++;
    q_i = saturate(q_i, 12);
    q_q = saturate(q_q, 12);
    x = 14 + r + gain_exp;
    return {1'b1, 8'(tag), 6'(x), 12'(q_q), 12'(q_i)};
  endfunction

  function automatic longint equalize_part(input longint product, input int x);
    longint result;
    if (x > 8) begin
      int k = x - 8;
      if (absolute(product) % (64'sd1 <<< k) == (64'sd1 <<< (k - 1))) ties_e++;
      result = (absolute(product) + (64'sd1 <<< (k - 1))) >>> k;
      result = product < 0 ? -result : result;
    end else begin
      left_shifts++;
      result = product <<< (8 - x);
    end
    if (result != saturate(result, 32)) saturated_e++;
    return saturate(result, 32);
  endfunction

  task automatic equalize(input longint v_re, input longint v_im, input logic [38:0] word, output longint e_re, output longint e_im);
    longint q_i = longint'($signed(word[11:0]));
    longint q_q = longint'($signed(word[23:12]));
    int     x = int'(word[29:24]);
    e_re = equalize_part(v_re * q_i - v_im * q_q, x);
    e_im = equalize_part(v_re * q_q + v_im * q_i, x);
  endtask

  task automatic add_sum(input int stream, input int buffer, input int part, input longint term);
    longint total = model_sums[stream][buffer][part] + term;
    if (total != saturate(total, 32)) saturated_sums++;
    model_sums[stream][buffer][part] = saturate(total, 32);
  endtask

  // Process an item in d0 order, as if each PRB finished before the next
  task automatic model_item(input item_t item, input longint beat0_cycle);
    if (item.is_marker) begin
      logic [63:0] header;
      header = {4'd2, 3'(item.stream), item.reference, 1'b0, 17'(item.symbol_key), 2'b00,
                9'(item.received), 9'(item.missing), 9'(item.duplicates), 9'(item.out_of_order)};
      record_checks.push_back({32'(model_sums[item.stream][item.buffer][2]), 32'(model_sums[item.stream][item.buffer][3]),
                               32'(model_sums[item.stream][item.buffer][0]), 32'(model_sums[item.stream][item.buffer][1]),
                               header});
      for (int part = 0; part < 4; part++) model_sums[item.stream][item.buffer][part] = 0;
      if (previous_buffer[item.stream] == item.buffer) previous_valid[item.stream] = 1'b0;
    end else begin
      int          bank = item.stream / 4;
      int          address = (item.stream % 4) * 512 + item.prb;
      logic [38:0] old_word = model_coef[bank][address];
      read_checks.push_back('{cycle: beat0_cycle + 1, word: old_word});
      if (item.reference) begin
        longint      h_re;
        longint      h_im;
        longint      e_re;
        longint      e_im;
        logic [38:0] word;
        channel_sum(item, h_re, h_im);
        if (h_re == 0 && h_im == 0) zero_sums++;
        word = coefficient(h_re, h_im, item.gain_mant, item.gain_exp, item.slot_key % 256);
        if (previous_valid[item.stream] && previous_buffer[item.stream] == item.buffer
            && previous_prb[item.stream] + 1 == item.prb && previous_word[item.stream][38]) begin
          equalize(h_re, h_im, previous_word[item.stream], e_re, e_im);
          add_sum(item.stream, item.buffer, 0, e_re);
          add_sum(item.stream, item.buffer, 1, e_im);
          slope_terms++;
        end
        if (old_word[38]) begin
          equalize(h_re, h_im, old_word, e_re, e_im);
          add_sum(item.stream, item.buffer, 2, e_re);
          add_sum(item.stream, item.buffer, 3, e_im);
          drift_terms++;
        end
        previous_valid[item.stream] = 1'b1;
        previous_buffer[item.stream] = item.buffer;
        previous_prb[item.stream] = item.prb;
        previous_word[item.stream] = word;
        model_coef[bank][address] = word;
        reference_sent++;
      end
    end
  endtask

  task automatic model_reset();
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 2048; address++)
        model_coef[bank][address] = '0;
    for (int stream = 0; stream < 8; stream++) begin
      previous_valid[stream] = 1'b0;
      previous_buffer[stream] = 0;
      for (int buffer = 0; buffer < 2; buffer++)
        for (int part = 0; part < 4; part++)
          model_sums[stream][buffer][part] = 0;
    end
    read_checks.delete();
    record_checks.delete();
  endtask

  // Item builders
  function automatic item_t new_prb(input int stream, input int prb, input bit reference, input int buffer);
    item_t item;
    item.is_marker = 1'b0;
    item.gap = 0;
    item.stream = stream;
    item.prb = prb;
    item.buffer = buffer;
    item.reference = reference;
    item.symbol_key = 14 * 40 + 2 + buffer;
    item.slot_key = 40;
    item.pattern_set = 0;
    item.gain_mant = 49152;
    item.gain_exp = 3;
    for (int k = 0; k < 24; k++) item.samples[16 * k +: 16] = 16'($urandom_range(0, 8000)) - 16'd4000;
    return item;
  endfunction

  function automatic item_t new_marker(input int stream, input int buffer, input bit reference);
    item_t item;
    item.is_marker = 1'b1;
    item.gap = 0;
    item.stream = stream;
    item.buffer = buffer;
    item.reference = reference;
    item.symbol_key = $urandom_range(0, SYMBOL_KEYS - 1);
    item.received = $urandom_range(0, 273);
    item.missing = $urandom_range(0, 273);
    item.duplicates = $urandom_range(0, 511);
    item.out_of_order = $urandom_range(0, 511);
    return item;
  endfunction

  // Place a channel estimate h on RE k: y = h * c / 2, where c is the pattern value
  function automatic logic [383:0] place_sum(input int set, input int prb, input int k, input longint h_re, input longint h_im);
    logic [383:0] samples = '0;
    longint s_r = pattern_bit(set, 24 * prb + 2 * k) ? -1 : 1;
    longint s_i = pattern_bit(set, 24 * prb + 2 * k + 1) ? -1 : 1;
    samples[32 * k + 16 +: 16] = 16'((h_re * s_r - h_im * s_i) / 2);
    samples[32 * k +: 16] = 16'((h_re * s_i + h_im * s_r) / 2);
    return samples;
  endfunction

  // Scale samples toward full scale or toward tiny values
  function automatic logic [383:0] random_samples(input int amplitude);
    logic [383:0] samples;
    for (int k = 0; k < 24; k++) samples[16 * k +: 16] = 16'($urandom_range(0, 2 * amplitude)) - 16'(amplitude);
    return samples;
  endfunction

  function automatic logic [383:0] aligned_samples(input int set, input int prb, input bit negative);
    logic [383:0] samples;
    for (int k = 0; k < 12; k++) begin
      bit b_r = pattern_bit(set, 24 * prb + 2 * k) ^ negative;
      bit b_i = pattern_bit(set, 24 * prb + 2 * k + 1) ^ negative;
      samples[32 * k + 16 +: 16] = b_r ? 16'h8000 : 16'h7FFF;
      samples[32 * k +: 16] = b_i ? 16'h8000 : 16'h7FFF;
    end
    return samples;
  endfunction

  // d0 driver: one item per decision, beats back to back
  bit    driver_busy = 1'b0;
  bit    stop_driving = 1'b0;


  task automatic drive_idle();
    d0_tag <= '0;
    d0_marker <= '0;
  endtask

  initial begin : driver
    item_t current;
    int    beat = 0;
    bit    in_prb = 1'b0;
    bit    approved = 1'b0;
    int    gap_left = 0;
    bit    gap_loaded = 1'b0;
    bit    query_settled = 1'b0;
    forever begin
      step();
      if (stop_driving) begin
        in_prb = 1'b0;
        approved = 1'b0;
        gap_loaded = 1'b0;
        items.delete();
      end
      if (in_prb && beat < BEATS - 1) begin
        beat++;
        d0_tag.beat <= 2'(beat);
        d0_tag.last_beat <= beat == BEATS - 1;
        for (int lane = 0; lane < LANES; lane++) d0_samples[lane] <= current.samples[32 * (beat * LANES + lane) +: 32];
        if (beat == BEATS - 1) in_prb = 1'b0;
      end else if (approved) begin
        current = items.pop_front();
        approved = 1'b0;
        gap_loaded = 1'b0;
        model_item(current, cycle);
        if (current.is_marker) begin
          d0_tag <= '0;
          d0_marker <= '{valid: 1'b1, stream: 3'(current.stream), buffer: current.buffer[0], reference: current.reference,
                         symbol_key: 17'(current.symbol_key), received: 9'(current.received), missing: 9'(current.missing),
                         duplicates: 9'(current.duplicates), out_of_order: 9'(current.out_of_order)};
        end else begin
          d0_marker <= '0;
          d0_tag <= '{valid: 1'b1, beat: 2'd0, last_beat: BEATS == 1, stream: 3'(current.stream), prb: 9'(current.prb),
                      reference: current.reference, buffer: current.buffer[0], symbol_key: 17'(current.symbol_key),
                      slot_key: 13'(current.slot_key), modulation: 2'd1, pattern_set: current.pattern_set[0],
                      gain_mant: 16'(current.gain_mant), gain_exp: 4'(current.gain_exp), err_shift: 5'd0, pwr_shift: 5'd10};
          for (int lane = 0; lane < LANES; lane++) d0_samples[lane] <= current.samples[32 * lane +: 32];
          beat = 0;
          in_prb = 1'b1;
        end
      end else begin
        drive_idle();
      end
      if (items.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = items[0].gap;
          gap_loaded = 1'b1;
        end
      end
      // Ask about the next PRB past any markers, since the hit answers the
      // query of the previous cycle
      foreach (items[i]) begin
        if (!items[i].is_marker) begin
          query_settled = hold_query_stream == 3'(items[i].stream) && hold_query_prb == 9'(items[i].prb);
          hold_query_stream <= 3'(items[i].stream);
          hold_query_prb <= 9'(items[i].prb);
          break;
        end
      end
      driver_busy = in_prb || approved || items.size() > 0;
      @(negedge clk);
      if (items.size() > 0 && !(in_prb && beat < BEATS - 1)) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (items[0].is_marker) begin
          approved = 1'b1;
        end else if (!query_settled) begin
          approved = 1'b0;
        end else if (hold_query_hit || (items[0].reference && scoreboard_full)) begin
          hold_cycles++;
          if (scoreboard_full) full_cycles++;
        end else begin
          approved = 1'b1;
        end
      end
      driver_busy = in_prb || approved || items.size() > 0;
    end
  end

  task automatic run_items();
    driver_busy = 1'b1;
    step();
    while (driver_busy) step();
  endtask

  // Background pattern writes to words that no PRB uses
  bit background_writes = 1'b0;

  initial begin : background_writer
    forever begin
      step();
      if (background_writes) begin
        write_pattern(128 + $urandom_range(104, 127), {$urandom, $urandom});
      end
    end
  end

  // Track the marker FIFO's highest occupancy
  always @(negedge clk) begin
    if (int'(dut.u_sums.fifo_count) > most_markers) most_markers = int'(dut.u_sums.fifo_count);
  end

  // Monitors
  always @(negedge clk) begin : monitor
    logic [191:0] expected;
    read_check_t  check;
    if (checking) begin
      if (symbol_record_valid) begin
        records_seen++;
        if (record_checks.size() == 0) begin
          fail("unexpected symbol record");
        end else begin
          expected = record_checks.pop_front();
          if (symbol_record !== expected) begin
            fail($sformatf("symbol record\n  got      %h\n  expected %h", symbol_record, expected));
          end
        end
      end
      if (count_reference_prbs) reference_counted++;
      if (read_checks.size() > 0 && read_checks[0].cycle < cycle) begin
        fail("coefficient read check missed its cycle");
        void'(read_checks.pop_front());
      end
      if (read_checks.size() > 0 && read_checks[0].cycle == cycle) begin
        check = read_checks.pop_front();
        reads_checked++;
        if (coef_read_word !== check.word) begin
          fail($sformatf("coefficient read: got %h expected %h", coef_read_word, check.word));
        end
      end
      if (pattern_write_ready !== !(d0_tag.valid && d0_tag.reference && d0_tag.beat <= 2'd1)) begin
        fail("pattern_write_ready does not follow the reference reads");
      end
    end
  end

  // Pattern words through the write port
  task automatic write_pattern(input int address, input logic [63:0] data);
    step();
    pattern_write_valid <= 1'b1;
    pattern_write_addr <= 8'(address);
    pattern_write_data <= data;
    forever begin
      @(negedge clk);
      if (pattern_write_ready) break;
      step();
    end
    model_pattern[address] = data;
    pattern_writes++;
    step();
    pattern_write_valid <= 1'b0;
  endtask

  task automatic load_patterns(input int set);
    for (int word = 0; word < 104; word++) write_pattern(set * 128 + word, {$urandom, $urandom});
  endtask

  task automatic drain();
    while (driver_busy) step();
    repeat (BEATS + 40) step();
    if (read_checks.size() != 0) fail("coefficient reads left unchecked");
    if (record_checks.size() != 0) fail($sformatf("%0d symbol records missing", record_checks.size()));
    if (reference_counted != reference_sent) fail($sformatf("counted %0d reference PRBs, sent %0d", reference_counted, reference_sent));
  endtask

  task automatic reset_and_clear(input bit load_first_set);
    longint start;
    checking = 1'b0;
    rst <= 1'b1;
    drive_idle();
    repeat (4) step();
    @(negedge clk);
    if (clear_done !== 1'b0) fail("clear_done high in reset");
    if (pattern_write_ready !== 1'b0) fail("pattern_write_ready high in reset");
    step();
    rst <= 1'b0;
    start = cycle;
    if (load_first_set) begin
      load_patterns(0);
      if (clear_done) fail("pattern load outlasted the clear");
    end
    while (clear_done !== 1'b1) step();
    $display("clear done after %0d cycles", cycle - start);
    if (cycle - start < 2048 || cycle - start > 2056) fail("clear sweep length");
    model_reset();
    reference_sent = 0;
    reference_counted = 0;
    checking = 1'b1;
  endtask

  // Scenarios
  task automatic run_and_drain(input string name);
    int errors_before = errors;
    run_items();
    drain();
    $display("%s: %0d records, %0d reads checked, %0d holds%s", name, records_seen, reads_checked, hold_cycles,
             errors == errors_before ? "" : " FAILED");
  endtask

  task automatic scenario_zero_after_clear();
    for (int k = 0; k < 40; k++) begin
      item_t item = new_prb($urandom_range(0, 7), $urandom_range(0, 272), 1'b0, 0);
      items.push_back(item);
    end
    run_and_drain("cleared words");
  endtask

  // Directed channel estimates on stream 1, symbol buffer 0
  task automatic scenario_directed();
    longint cases [16][2] = '{
      '{0, 0}, '{2, 0}, '{0, -2}, '{1, 1}, '{-1, -1}, '{2048, 0}, '{-2048, 0}, '{4094, 2}, '{-4096, 0},
      '{4096, 0}, '{-4097, 1}, '{3, -1}, '{-786432, 0}, '{786430, -786430}, '{12345, -34321}, '{-1, 1}};
    int gains [9][2] = '{'{49152, 3}, '{0, 0}, '{65535, 15}, '{65535, 0}, '{65520, 0}, '{65519, 0}, '{16, 0}, '{48, 15}, '{1, 0}};
    int prb = 0;
    foreach (gains[g]) begin
      foreach (cases[c]) begin
        item_t item = new_prb(1, prb, 1'b1, 0);
        item.gain_mant = gains[g][0];
        item.gain_exp = gains[g][1];
        item.samples = '0;
        if (cases[c][0] > 65000 || cases[c][0] < -65000) begin
          item.samples = aligned_samples(0, prb, cases[c][0] < 0);
        end else begin
          item.samples = place_sum(0, prb, c % 12, cases[c][0], cases[c][1]);
        end
        items.push_back(item);
        prb = (prb + 1) % 273;
      end
    end
    run_and_drain("directed estimates");
  endtask

  // Slope chains and breaks, drift with valid and invalid old words, markers
  task automatic scenario_chains();
    item_t item;
    // two passes over the same PRBs: the second has valid old words
    for (int pass = 0; pass < 2; pass++) begin
      for (int prb = 100; prb < 112; prb++) begin
        item = new_prb(2, prb, 1'b1, pass);
        item.samples = random_samples(pass == 0 ? 30000 : 3);
        if (prb == 104) item.samples = '0;
        items.push_back(item);
        if (prb == 106) items.push_back(new_prb(5, prb, 1'b1, 0));
        if (prb == 108) items.push_back(new_prb(2, prb + 20, 1'b1, pass));
      end
      items.push_back(new_marker(2, pass, 1'b1));
    end
    // a new symbol in the same buffer must not chain to the closed one
    items.push_back(new_prb(3, 10, 1'b1, 0));
    items.push_back(new_marker(3, 0, 1'b1));
    items.push_back(new_prb(3, 11, 1'b1, 0));
    items.push_back(new_prb(3, 12, 1'b1, 1));
    items.push_back(new_marker(3, 1, 1'b1));
    items.push_back(new_prb(3, 13, 1'b1, 0));
    items.push_back(new_marker(3, 0, 1'b1));
    // a close of the other buffer keeps the chain
    items.push_back(new_prb(4, 20, 1'b1, 0));
    items.push_back(new_marker(4, 1, 1'b0));
    items.push_back(new_prb(4, 21, 1'b1, 0));
    items.push_back(new_marker(4, 0, 1'b1));
    items.push_back(new_marker(5, 0, 1'b1));
    // data symbols, then sixteen closes one at a time as a close command sends them
    for (int stream = 0; stream < 8; stream++) items.push_back(new_prb(stream, 7, 1'b0, 1));
    for (int stream = 0; stream < 8; stream++) begin
      item = new_marker(stream, 0, stream % 2);
      item.gap = 40;
      items.push_back(item);
      item = new_marker(stream, 1, 1'b0);
      item.gap = 40;
      items.push_back(item);
    end
    run_and_drain("slope and drift chains");
  endtask

  // Closes at the highest rate of traffic: two markers, then one PRB, again and again
  task automatic scenario_marker_pairs(input int count);
    item_t item;
    for (int k = 0; k < count; k++) begin
      int stream = k % 8;
      item = new_prb(stream, 50 + k / 8, 1'b1, k % 2);
      item.samples = random_samples(k % 3 == 0 ? 32767 : 700);
      items.push_back(item);
      // every fourth pair closes the PRB's own set while its drift term is still in flight
      items.push_back(new_marker(stream, k % 4 == 0 ? k % 2 : (k + 1) % 2, 1'b1));
      items.push_back(new_marker((stream + 3) % 8, k % 2, 1'b0));
    end
    run_and_drain("marker pairs");
  endtask

  // Tiny estimates make exponents of 8 or less, whose products shift left and saturate
  task automatic scenario_saturation();
    item_t item;
    for (int round = 0; round < 6; round++) begin
      for (int prb = 0; prb < 30; prb++) begin
        item = new_prb(6, 200 + prb, 1'b1, round % 2);
        item.gain_exp = prb % 3;
        item.gain_mant = prb % 2 ? 65535 : 2000;
        item.samples = prb % 2 ? random_samples(2) : aligned_samples(0, 200 + prb, round % 3 == 0);
        items.push_back(item);
      end
      items.push_back(new_marker(6, round % 2, 1'b1));
    end
    run_and_drain("saturation");
  endtask

  // A data PRB right behind its reference PRB waits for the write
  task automatic scenario_behind();
    item_t item;
    int holds_before = hold_cycles;
    for (int k = 0; k < 20; k++) begin
      int stream = $urandom_range(0, 7);
      int prb = $urandom_range(0, 272);
      items.push_back(new_prb(stream, prb, 1'b1, 0));
      item = new_prb(stream, prb, k % 3 != 0, 0);
      items.push_back(item);
      if (k % 4 == 0) items.push_back(new_prb(stream, prb, 1'b1, 1));
    end
    run_and_drain("data behind reference");
    $display("  waited %0d cycles in all", hold_cycles - holds_before);
    if (hold_cycles == holds_before) fail("no PRB waited behind its reference PRB");
  endtask

  // Reference PRBs back to back at full rate, with pattern writes to the other set
  task automatic scenario_full_rate(input int count);
    item_t item;
    int holds_before = hold_cycles;
    int writes_before = pattern_writes;
    longint start;
    for (int k = 0; k < count; k++) begin
      item = new_prb(k % 8, (k / 8) % 273, 1'b1, (k / 400) % 2);
      item.slot_key = 41;
      item.gain_mant = $urandom_range(0, 65535);
      item.gain_exp = $urandom_range(0, 15);
      item.samples = random_samples(k % 5 == 0 ? 32767 : (k % 5 == 1 ? 40 : 3000));
      items.push_back(item);
      if (k % 300 == 299) items.push_back(new_marker(k % 8, (k / 400) % 2, 1'b1));
    end
    start = cycle;
    background_writes = 1'b1;
    run_items();
    background_writes = 1'b0;
    drain();
    $display("  %0d PRBs in %0d cycles, %0d pattern writes, %0d hold cycles, %0d full", count, cycle - start,
             pattern_writes - writes_before, hold_cycles - holds_before, full_cycles);
    if (hold_cycles != holds_before) fail("full-rate reference PRBs were held");
  endtask

  // Random mixture of everything
  task automatic scenario_random(input int count);
    item_t item;
    for (int k = 0; k < count; k++) begin
      int choice = $urandom_range(0, 9);
      if (choice == 0) begin
        item = new_marker($urandom_range(0, 7), $urandom_range(0, 1), $urandom_range(0, 1));
      end else begin
        item = new_prb($urandom_range(0, 7), $urandom_range(0, 20), choice < 7, $urandom_range(0, 1));
        item.pattern_set = $urandom_range(0, 1);
        item.slot_key = $urandom_range(0, SLOT_KEYS - 1);
        item.gain_mant = $urandom_range(0, 65535);
        item.gain_exp = $urandom_range(0, 15);
        item.samples = random_samples(choice == 1 ? 1 : (choice == 2 ? 32767 : 500));
      end
      item.gap = $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 0;
      items.push_back(item);
    end
    run_and_drain("random traffic");
  endtask

  // Reset in mid-traffic, with a pattern write waiting through it
  task automatic scenario_reset();
    logic [63:0] word = {$urandom, $urandom};
    for (int k = 0; k < 60; k++) items.push_back(new_prb(k % 8, k, 1'b1, 0));
    repeat (60) step();
    stop_driving = 1'b1;
    checking = 1'b0;
    rst <= 1'b1;
    pattern_write_valid <= 1'b1;
    pattern_write_addr <= 8'd5;
    pattern_write_data <= word;
    repeat (6) step();
    rst <= 1'b0;
    @(negedge clk);
    if (pattern_write_ready !== 1'b0) fail("pattern write taken in the first cycle of reset release");
    step();
    @(negedge clk);
    if (pattern_write_ready !== 1'b1) fail("pattern write not taken after reset");
    model_pattern[5] = word;
    step();
    pattern_write_valid <= 1'b0;
    items.delete();
    stop_driving = 1'b0;
    while (clear_done !== 1'b1) begin
      @(negedge clk);
      if (symbol_record_valid || count_reference_prbs) fail("output during the clear after reset");
    end
    model_reset();
    reference_sent = 0;
    reference_counted = 0;
    checking = 1'b1;
    // the pattern word written through reset is in place, and nothing remains of the old state
    for (int k = 0; k < 12; k++) begin
      item_t item = new_prb(k % 8, k % 3 == 2 ? 14 : k % 3, 1'b1, 0);
      items.push_back(item);
    end
    for (int stream = 0; stream < 8; stream++) items.push_back(new_marker(stream, 0, 1'b1));
    run_and_drain("after reset");
  endtask

  // Fill the small scoreboard, then free it one entry at a time
  // The hit answers from the entries of the previous cycle
  task automatic check_small(input bit full, input bit hit, input string when);
    @(negedge clk);
    if (small_full !== full) fail($sformatf("small scoreboard full is %b %s", small_full, when));
    @(negedge clk);
    if (small_hit !== hit) fail($sformatf("small scoreboard hit is %b %s", small_hit, when));
  endtask

  task automatic scenario_small_scoreboard();
    int errors_before = errors;
    small_query_stream <= 3'd5;
    small_query_prb <= 9'd100;
    check_small(1'b0, 1'b0, "when empty");
    for (int k = 0; k < 2; k++) begin
      step();
      small_tag <= '{valid: 1'b1, beat: 2'd0, reference: 1'b1, stream: 3'(4 + k), prb: 9'(100), default: '0};
      step();
      small_tag <= '0;
      check_small(k == 1, k == 1, $sformatf("after %0d allocations", k + 1));
    end
    if (small_stream !== 3'd4 || small_prb !== 9'd100) fail("small scoreboard entry 0 fields");
    step();
    small_release <= 1'b1;
    step();
    small_release <= 1'b0;
    check_small(1'b0, 1'b1, "after a release with the write still pending");
    step();
    small_entry <= 1'b1;
    small_written <= 1'b1;
    step();
    small_written <= 1'b0;
    check_small(1'b0, 1'b0, "after the write");
    $display("small scoreboard: full and hit%s", errors == errors_before ? "" : " FAILED");
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("rfha_reference_tb: LANES=%0d seed=%0d", LANES, seed);
    drive_idle();
    pattern_write_valid = 1'b0;
    pattern_write_addr = '0;
    pattern_write_data = '0;
    hold_query_stream = '0;
    hold_query_prb = '0;
    small_tag = '0;
    small_query_stream = '0;
    small_query_prb = '0;
    small_written = 1'b0;
    small_release = 1'b0;
    small_entry = 1'b0;
    d0_samples = '0;
    for (int address = 0; address < 256; address++) model_pattern[address] = '0;

    // load set 0 during the clear that follows reset
    reset_and_clear(1'b1);
    load_patterns(1);
    $display("patterns loaded (%0d writes)", pattern_writes);

    scenario_small_scoreboard();
    scenario_zero_after_clear();
    scenario_directed();
    scenario_chains();
    scenario_saturation();
    scenario_behind();
    scenario_full_rate(1200);
    scenario_marker_pairs(200);
    scenario_random(1500);
    scenario_reset();
    scenario_random(300);

    $display("coverage: %0d q ties, %0d E ties, %0d q saturated, %0d E saturated, %0d sums saturated",
             ties_q, ties_e, saturated_q, saturated_e, saturated_sums);
    $display("          %0d slope terms, %0d drift terms, %0d left shifts, %0d zero estimates",
             slope_terms, drift_terms, left_shifts, zero_sums);
    $display("          %0d of %0d marker FIFO entries used at most", most_markers, dut.u_sums.FIFO_DEPTH);
    if (most_markers < dut.u_sums.TRAFFIC_MARKERS) fail("the marker FIFO never held a full window of markers");
    if (ties_q == 0 || ties_e == 0 || saturated_q == 0 || saturated_e == 0 || saturated_sums == 0 || left_shifts == 0 || zero_sums == 0) begin
      fail("a corner case was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
