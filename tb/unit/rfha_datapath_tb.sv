// Measurement datapath unit testbench
`timescale 1ns / 1ps

module rfha_datapath_tb #(
  parameter int LANES = 3
);

  import rfha_pkg::*;

  localparam int BEATS = 12 / LANES;
  localparam real HALF_PERIOD = 0.4069;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // Unit under test
  logic                   clear_done;
  beat_tag_t              d0_tag;
  tag_copy_t [1:0]        d0_tag_copy;
  logic [LANES-1:0][31:0] d0_samples;
  close_marker_t          d0_marker;
  logic                   hold_query_hit;
  logic                   scoreboard_full;
  logic                   sweep_request;
  logic [12:0]            sweep_slot_key;
  logic                   sweep_done;
  logic                   pattern_write_ready;
  logic                   slot_word_valid;
  logic                   slot_word_ready;
  logic [63:0]            slot_word;
  logic                   slot_word_last;
  logic                   symbol_record_valid;
  logic [191:0]           symbol_record;
  logic                   count_reference_prbs;
  logic                   count_measured_prbs;
  logic                   count_stale_coefficient_prbs;
  logic                   count_slot_records;

  rfha_datapath #(.LANES(LANES)) dut (
    .clk                          (clk),
    .rst                          (rst),
    .scan_en                      (scan_en),
    .clear_done                   (clear_done),
    .d0_tag                       (d0_tag),
    .d0_tag_copy                  (d0_tag_copy),
    .d0_samples                   (d0_samples),
    .d0_marker                    (d0_marker),
    .hold_query_stream            (3'd0),
    .hold_query_prb               (9'd0),
    .hold_query_hit               (hold_query_hit),
    .scoreboard_full              (scoreboard_full),
    .sweep_request                (sweep_request),
    .sweep_slot_key               (sweep_slot_key),
    .sweep_done                   (sweep_done),
    .pattern_write_valid          (1'b0),
    .pattern_write_ready          (pattern_write_ready),
    .pattern_write_addr           (8'd0),
    .pattern_write_data           (64'd0),
    .slot_word_valid              (slot_word_valid),
    .slot_word_ready              (slot_word_ready),
    .slot_part_ready              ({8{slot_word_ready}}),
    .slot_word                    (slot_word),
    .slot_word_last               (slot_word_last),
    .symbol_record_valid          (symbol_record_valid),
    .symbol_record                (symbol_record),
    .count_reference_prbs         (count_reference_prbs),
    .count_measured_prbs          (count_measured_prbs),
    .count_stale_coefficient_prbs (count_stale_coefficient_prbs),
    .count_slot_records           (count_slot_records)
  );

  // Drive both copies of the decoded d0 fields from d0_tag
  for (genvar copy = 0; copy < 2; copy++) begin : g_tag_copy
    assign d0_tag_copy[copy] = '{valid: d0_tag.valid, beat: d0_tag.beat, stream: d0_tag.stream, prb: d0_tag.prb,
                                 reference: d0_tag.reference};
  end

  // Coefficient words served by the reference model, by {stream, prb}
  logic [38:0] coefficient_table [2048];
  int          reference_clear_delay = 400;

  // Bench state
  int          errors = 0;
  longint      model_error [273];
  longint      model_power [273];
  int          model_measured = 0;
  int          model_stale = 0;
  int          seen_measured = 0;
  int          seen_stale = 0;
  int          seen_slot_records = 0;
  int          seen_sweep_done = 0;
  int          records_checked = 0;
  int          ready_percent = 100;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reference arithmetic
  function automatic longint round_shift(input longint value, input int shift);
    longint magnitude;
    longint rounded;
    if (shift == 0) return value;
    magnitude = value < 0 ? -value : value;
    rounded = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
    return value < 0 ? -rounded : rounded;
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint equalize(input longint product, input int exponent);
    if (exponent > 8) return saturate16(round_shift(product, exponent - 8));
    return saturate16(product <<< (8 - exponent));
  endfunction

  function automatic longint slice_error(input longint equalized, input int modulation);
    longint level;
    longint limit;
    limit = (64'sd2 <<< modulation) - 1;
    level = 2 * (equalized >>> 9) + 1;
    if (level > limit) level = limit;
    if (level < -limit) level = -limit;
    return equalized - 256 * level;
  endfunction

  function automatic longint sample_part(input logic [31:0] sample, input bit imaginary);
    return imaginary ? longint'($signed(sample[15:0])) : longint'($signed(sample[31:16]));
  endfunction

  // Expected error and power of one RE
  task automatic expect_re(input logic [31:0] sample, input logic [38:0] word, input int modulation,
                           input int err_shift, input int pwr_shift, output longint error_power,
                           output longint power);
    longint y_i;
    longint y_q;
    longint q_i;
    longint q_q;
    longint z_i;
    longint z_q;
    longint e_i;
    longint e_q;
    int     exponent;
    y_i = sample_part(sample, 0);
    y_q = sample_part(sample, 1);
    q_i = longint'($signed(word[11:0]));
    q_q = longint'($signed(word[23:12]));
    exponent = int'(word[29:24]);
    z_i = equalize(y_i * q_i - y_q * q_q, exponent);
    z_q = equalize(y_i * q_q + y_q * q_i, exponent);
    e_i = slice_error(z_i, modulation);
    e_q = slice_error(z_q, modulation);
    error_power = round_shift(e_i * e_i + e_q * e_q, err_shift);
    power = round_shift(y_i * y_i + y_q * y_q, pwr_shift);
  endtask

  // Idle d0
  task automatic idle_d0();
    d0_tag = '0;
    d0_samples = '0;
    d0_marker = '0;
  endtask

  // Send one PRB at d0 and update the model
  task automatic send_prb(input int stream, input int prb, input bit reference, input int modulation,
                          input int err_shift, input int pwr_shift, input int slot_key,
                          input logic [31:0] samples [12]);
    logic [38:0] word;
    longint      error_sum;
    longint      power_sum;
    longint      error_power;
    longint      power;
    bit          usable;
    word = coefficient_table[{3'(stream), 9'(prb)}];
    usable = word[38] && (word[37:30] == 8'(slot_key) || word[37:30] == 8'(slot_key - 1));
    error_sum = 0;
    power_sum = 0;
    for (int re = 0; re < 12; re++) begin
      expect_re(samples[re], word, modulation, err_shift, pwr_shift, error_power, power);
      error_sum += error_power;
      power_sum += power;
    end
    if (!reference) begin
      if (usable) begin
        model_measured++;
        model_error[prb] = model_error[prb] + error_sum > 64'hffffffff ? 64'hffffffff : model_error[prb] + error_sum;
        model_power[prb] = model_power[prb] + power_sum > 64'hffffffff ? 64'hffffffff : model_power[prb] + power_sum;
      end else begin
        model_stale++;
      end
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      d0_tag = '0;
      d0_tag.valid = 1'b1;
      d0_tag.beat = 2'(beat);
      d0_tag.last_beat = beat == BEATS - 1;
      d0_tag.stream = 3'(stream);
      d0_tag.prb = 9'(prb);
      d0_tag.reference = reference;
      d0_tag.slot_key = 13'(slot_key);
      d0_tag.symbol_key = 17'($urandom);
      d0_tag.modulation = 2'(modulation);
      d0_tag.err_shift = 5'(err_shift);
      d0_tag.pwr_shift = 5'(pwr_shift);
      d0_tag.gain_mant = 16'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        d0_samples[lane] = samples[beat * LANES + lane];
      end
      @(negedge clk);
    end
    idle_d0();
  endtask

  // Random coefficient word, usable or not for a slot
  function automatic logic [38:0] random_word(input int slot_key, input bit usable);
    logic [38:0] word;
    int          exponent;
    word = 39'({$urandom, $urandom});
    case ($urandom_range(0, 9))
      0: exponent = $urandom_range(0, 8);
      1: exponent = $urandom_range(39, 63);
      default: exponent = $urandom_range(14, 30);
    endcase
    word[29:24] = 6'(exponent);
    if (usable) begin
      word[38] = 1'b1;
      word[37:30] = 8'(slot_key - $urandom_range(0, 1));
    end else if ($urandom_range(0, 1) == 0) begin
      word[38] = 1'b0;
    end else begin
      word[38] = 1'b1;
      word[37:30] = 8'(slot_key + $urandom_range(1, 200));
    end
    return word;
  endfunction

  function automatic logic [31:0] random_sample();
    case ($urandom_range(0, 5))
      0: return {16'h8000, 16'h8000};
      1: return {16'h7fff, 16'h8001};
      2: return {16'($signed($urandom_range(0, 400)) - 16'sd200), 16'($signed($urandom_range(0, 400)) - 16'sd200)};
      default: return $urandom;
    endcase
  endfunction

  // Powers of two and their neighbours, which make exact ties and bounds
  function automatic logic [15:0] structured_part(input int limit);
    int magnitude;
    magnitude = (1 << $urandom_range(0, limit));
    case ($urandom_range(0, 3))
      0: magnitude = magnitude + 1;
      1: magnitude = magnitude - 1;
      2: magnitude = magnitude + (1 << $urandom_range(0, limit));
      default: ;
    endcase
    if (magnitude > 32767) magnitude = 32767;
    return 16'($urandom_range(0, 1) ? -magnitude : magnitude);
  endfunction

  function automatic logic [31:0] structured_sample();
    case ($urandom_range(0, 7))
      0: return {16'h8000, structured_part(15)};
      1: return {structured_part(15), 16'h8000};
      default: return {structured_part(15), structured_part(15)};
    endcase
  endfunction

  // Monitors
  always @(posedge clk) begin
    if (!rst) begin
      if (count_measured_prbs) seen_measured++;
      if (count_stale_coefficient_prbs) seen_stale++;
      if (count_slot_records) seen_slot_records++;
      if (sweep_done) seen_sweep_done++;
    end
  end

  // Run a slot sweep and check the record against the model
  task automatic sweep_and_check(input int slot_key);
    int  words;
    int  cycles;
    bit  done;
    longint expected_error;
    longint expected_power;
    logic [63:0] expected;
    sweep_slot_key = 13'(slot_key);
    sweep_request = 1'b1;
    words = 0;
    cycles = 0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      #0.01;
      slot_word_ready = $urandom_range(0, 99) < ready_percent;
      #0.01;
      cycles++;
      if (cycles > 20000) begin
        fail("sweep did not finish");
        break;
      end
      if (sweep_done) begin
        done = 1'b1;
        if (words != 274) fail($sformatf("sweep_done after %0d words", words));
      end
      if (slot_word_valid && slot_word_ready) begin
        if (words == 0) begin
          expected = {4'd1, 15'd0, 13'(slot_key), 23'd0, 9'd273};
        end else begin
          expected_error = model_error[words - 1];
          expected_power = model_power[words - 1];
          expected = {32'(expected_error), 32'(expected_power)};
        end
        if (slot_word !== expected) begin
          fail($sformatf("slot word %0d is %h, expected %h", words, slot_word, expected));
        end
        if (slot_word_last !== (words == 273)) fail($sformatf("slot_word_last wrong at word %0d", words));
        words++;
        records_checked++;
      end
      if (words > 274) fail("slot record longer than 274 words");
    end
    @(posedge clk);
    #0.01;
    sweep_request = 1'b0;
    slot_word_ready = 1'b0;
    for (int prb = 0; prb < 273; prb++) begin
      model_error[prb] = 0;
      model_power[prb] = 0;
    end
    repeat (3) @(negedge clk);
  endtask

  // Directed arithmetic cases on one PRB
  task automatic directed(input int prb, input logic [38:0] word, input int modulation, input int err_shift,
                          input int pwr_shift, input logic [31:0] sample);
    logic [31:0] samples [12];
    coefficient_table[{3'd1, 9'(prb)}] = word;
    for (int re = 0; re < 12; re++) samples[re] = re % 2 == 0 ? sample : random_sample();
    send_prb(1, prb, 1'b0, modulation, err_shift, pwr_shift, 77, samples);
  endtask

  function automatic logic [38:0] make_word(input int q_i, input int q_q, input int exponent);
    return {1'b1, 8'd77, 6'(exponent), 12'(q_q), 12'(q_i)};
  endfunction

  // Watchdog
  initial begin
    #(HALF_PERIOD * 2 * 200000);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] samples [12];
    int          prb;
    int          stream;
    int          cycles;

    idle_d0();
    sweep_request = 1'b0;
    slot_word_ready = 1'b0;
    sweep_slot_key = '0;
    for (int index = 0; index < 2048; index++) coefficient_table[index] = '0;
    for (int index = 0; index < 273; index++) begin
      model_error[index] = 0;
      model_power[index] = 0;
    end

    // Fill the banks with old contents that the clear must remove
    for (int address = 0; address < 256; address++) begin
      dut.u_accumulator.banks[0].u_bank.u_macro.mem[address] = {$urandom, $urandom};
      dut.u_accumulator.banks[1].u_bank.u_macro.mem[address] = {$urandom, $urandom};
    end

    $display("LANES %0d: reset and clear", LANES);
    repeat (5) @(negedge clk);
    rst = 1'b0;
    cycles = 0;
    while (!clear_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail("clear_done never rose");
        break;
      end
    end
    if (cycles < reference_clear_delay - 2) fail("clear_done rose before the reference side finished");
    $display("clear_done after %0d cycles", cycles);

    // Empty slot right after the clear
    $display("sweep of an empty slot, ready toggling");
    ready_percent = 50;
    sweep_and_check(5);

    // Directed arithmetic
    $display("directed arithmetic cases");
    ready_percent = 100;
    // rounding ties of z, both signs: P = 3 * 2^(x-9) gives a half
    directed(0, make_word(3, 0, 12), 3, 0, 0, {16'sd8, 16'sd0});
    directed(1, make_word(3, 0, 12), 3, 0, 0, {-16'sd8, 16'sd0});
    directed(2, make_word(-5, 1, 10), 2, 0, 0, {16'sd1, 16'sd3});
    directed(3, make_word(7, -3, 11), 1, 1, 1, {-16'sd1, 16'sd5});
    // exponent at and around 8, and extreme shifts
    directed(4, make_word(2047, -2048, 8), 3, 0, 0, {16'sd3, -16'sd2});
    directed(5, make_word(-2048, -2048, 0), 3, 31, 31, {16'h8000, 16'h8000});
    directed(6, make_word(-2048, 2047, 63), 0, 31, 0, {16'h8000, 16'h7fff});
    directed(7, make_word(1, 1, 9), 1, 0, 31, {16'sd1, -16'sd1});
    directed(8, make_word(-2048, -2048, 36), 2, 5, 7, {16'h8000, 16'h8000});
    directed(9, make_word(-2048, -2048, 35), 3, 0, 0, {16'h8000, 16'h8000});
    // saturation of z to both limits
    directed(10, make_word(2047, 2047, 14), 3, 0, 0, {16'h7fff, 16'h7fff});
    directed(11, make_word(2047, 2047, 14), 0, 0, 0, {16'h8000, 16'h7fff});
    // every modulation clamp, both sides
    for (int modulation = 0; modulation < 4; modulation++) begin
      directed(12 + 2 * modulation, make_word(1024, 0, 18), modulation, 0, 10, {16'sd30000, -16'sd30000});
      directed(13 + 2 * modulation, make_word(256, 0, 18), modulation, 2, 10,
               {16'(($urandom_range(0, 1) ? 1 : -1) * $urandom_range(0, 32767)), 16'($urandom)});
    end
    // a tie just below each negative decision bound, and at the lower clamp
    for (int modulation = 0; modulation < 4; modulation++) begin
      directed(20 + modulation, make_word(1 << 4, 0, 13), modulation, 0, 0, {16'(-((1 << (10 + modulation)) + 1)), 16'sd0});
    end
    for (int shift = 1; shift <= 10; shift++) begin
      directed(30 + shift, make_word(1 << shift, 1, 8 + shift), $urandom_range(0, 3), 0, 0,
               {16'h8000, 16'(1 << (shift - 1))});
    end
    // a product of exactly 2^27 at and around x = 36
    for (int exponent = 34; exponent <= 38; exponent++) begin
      directed(50 + exponent, make_word(-2048, -2048, exponent), 3, 0, 0, {16'h8000, 16'h8000});
    end
    // stale words: invalid, old tag, tag of the slot before
    coefficient_table[{3'd2, 9'd30}] = {1'b0, 8'd77, 6'd20, 24'h123456};
    coefficient_table[{3'd2, 9'd31}] = {1'b1, 8'd75, 6'd20, 24'h123456};
    coefficient_table[{3'd2, 9'd32}] = {1'b1, 8'd76, 6'd20, 24'h123456};
    for (int re = 0; re < 12; re++) samples[re] = random_sample();
    send_prb(2, 30, 1'b0, 1, 0, 10, 77, samples);
    send_prb(2, 31, 1'b0, 1, 0, 10, 77, samples);
    send_prb(2, 32, 1'b0, 1, 0, 10, 77, samples);
    // reference PRBs leave the sums alone
    send_prb(2, 32, 1'b1, 1, 0, 10, 77, samples);
    // tag wrap: slot key 256 accepts tags 0 and 255
    coefficient_table[{3'd3, 9'd40}] = {1'b1, 8'd255, 6'd20, 24'h0ff0ff};
    coefficient_table[{3'd3, 9'd41}] = {1'b1, 8'd0, 6'd20, 24'h0ff0ff};
    send_prb(3, 40, 1'b0, 3, 0, 10, 256, samples);
    send_prb(3, 41, 1'b0, 3, 0, 10, 256, samples);
    repeat (20) @(negedge clk);
    sweep_and_check(77);

    // Accumulator saturation and back-to-back hits on one PRB
    $display("saturation and back-to-back hits on one PRB");
    coefficient_table[{3'd4, 9'd100}] = make_word(-2048, -2048, 9);
    for (int re = 0; re < 12; re++) samples[re] = {16'h8000, 16'h8000};
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      send_prb(4, 100, 1'b0, 0, repeat_index == 0 ? 0 : 2, repeat_index < 3 ? 0 : 4, 77, samples);
    end
    coefficient_table[{3'd4, 9'd101}] = make_word(300, -200, 20);
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      for (int re = 0; re < 12; re++) samples[re] = random_sample();
      send_prb(4, 101, 1'b0, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 12), 77, samples);
    end
    repeat (20) @(negedge clk);
    ready_percent = 30;
    sweep_and_check(78);

    // Back-to-back PRBs on one bank and alternating banks
    $display("back-to-back hits on one bank");
    for (int round = 0; round < 3; round++) begin
      for (int step = 0; step < 40; step++) begin
        prb = round == 0 ? 2 * step : (round == 1 ? 272 - 2 * step : (step % 4 == 3 ? 150 : 150 + step));
        coefficient_table[{3'd5, 9'(prb)}] = random_word(90, 1);
        for (int re = 0; re < 12; re++) samples[re] = random_sample();
        send_prb(5, prb, 1'b0, $urandom_range(0, 3), $urandom_range(0, 31), $urandom_range(0, 31), 90, samples);
      end
    end
    repeat (20) @(negedge clk);
    ready_percent = 70;
    sweep_and_check(90);

    // Random traffic with markers, reference PRBs and gaps
    $display("random traffic");
    for (int slot = 0; slot < 3; slot++) begin
      for (int count = 0; count < 300; count++) begin
        stream = $urandom_range(0, 7);
        prb = $urandom_range(0, 272);
        coefficient_table[{3'(stream), 9'(prb)}] = random_word(1000 + slot, $urandom_range(0, 9) > 1);
        for (int re = 0; re < 12; re++) samples[re] = random_sample();
        send_prb(stream, prb, $urandom_range(0, 9) == 0, $urandom_range(0, 3), $urandom_range(0, 6) == 0 ? 31 : $urandom_range(0, 4),
                 $urandom_range(0, 6) == 0 ? 0 : $urandom_range(6, 14), 1000 + slot, samples);
        if ($urandom_range(0, 5) == 0) begin
          d0_marker = '0;
          d0_marker.valid = 1'b1;
          d0_marker.stream = 3'(stream);
          @(negedge clk);
          idle_d0();
        end
        if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 6)) @(negedge clk);
      end
      ready_percent = $urandom_range(20, 100);
      sweep_and_check(1000 + slot);
    end

    // Structured values at every exponent, rich in exact ties
    $display("ties and bounds at every exponent");
    for (int exponent = 0; exponent < 64; exponent++) begin
      for (int count = 0; count < 3; count++) begin
        prb = 3 * exponent + count;
        coefficient_table[{3'd6, 9'(prb)}] = make_word(int'($signed(structured_part(10))) >>> $urandom_range(0, 1),
                                                      count == 0 ? 0 : int'($signed(structured_part(10))), exponent);
        coefficient_table[{3'd6, 9'(prb)}][37:30] = 8'(2000);
        for (int re = 0; re < 12; re++) samples[re] = structured_sample();
        send_prb(6, prb, 1'b0, $urandom_range(0, 3), $urandom_range(0, 3), $urandom_range(0, 12), 2000, samples);
      end
    end
    repeat (20) @(negedge clk);
    ready_percent = 100;
    sweep_and_check(2000);

    // Counters
    repeat (10) @(negedge clk);
    if (seen_measured != model_measured) fail($sformatf("measured PRBs %0d, expected %0d", seen_measured, model_measured));
    if (seen_stale != model_stale) fail($sformatf("stale PRBs %0d, expected %0d", seen_stale, model_stale));
    if (seen_slot_records != 8) fail($sformatf("slot records %0d, expected 8", seen_slot_records));
    if (seen_sweep_done != 8) fail($sformatf("sweep_done pulses %0d, expected 8", seen_sweep_done));
    $display("checked %0d record words, %0d measured and %0d stale PRBs", records_checked, seen_measured, seen_stale);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

// Reference side stand-in: serves coefficient words from the bench table
module rfha_reference #(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  output logic                                  clear_done,
  input  rfha_pkg::beat_tag_t                   d0_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rfha_pkg::tag_copy_t [1:0]             d0_tag_copy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][31:0]                d0_samples,
  input  rfha_pkg::close_marker_t               d0_marker,
  input  logic [2:0]                            hold_query_stream,
  input  logic [8:0]                            hold_query_prb,
  output logic                                  hold_query_hit,
  output logic                                  scoreboard_full,
  input  logic                                  pattern_write_valid,
  output logic                                  pattern_write_ready,
  input  logic [7:0]                            pattern_write_addr,
  input  logic [63:0]                           pattern_write_data,
  output logic [38:0]                           coef_read_word,
  output logic                                  symbol_record_valid,
  output logic [191:0]                          symbol_record,
  output logic                                  count_reference_prbs
);

  int          clear_count;
  logic [38:0] word_d1;

  // The word is valid only in the cycle in which beat 0 is in d1
  always_ff @(posedge clk) begin
    if (d0_tag.valid && d0_tag.beat == 2'd0) begin
      word_d1 <= rfha_datapath_tb.coefficient_table[{d0_tag.stream, d0_tag.prb}];
    end else begin
      word_d1 <= 39'({$urandom, $urandom});
    end
  end

  assign coef_read_word = word_d1;

  always_ff @(posedge clk) begin
    if (rst) clear_count <= 0;
    else if (clear_count < rfha_datapath_tb.reference_clear_delay) clear_count <= clear_count + 1;
  end

  assign clear_done = clear_count >= rfha_datapath_tb.reference_clear_delay;
  assign hold_query_hit = 1'b0;
  assign scoreboard_full = 1'b0;
  assign pattern_write_ready = 1'b1;
  assign symbol_record_valid = 1'b0;
  assign symbol_record = '0;
  assign count_reference_prbs = 1'b0;

endmodule
