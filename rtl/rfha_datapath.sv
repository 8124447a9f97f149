// Measurement datapath
module rfha_datapath #(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  output logic                                  clear_done,
  input  rfha_pkg::beat_tag_t                   d0_tag,
  input  rfha_pkg::tag_copy_t [1:0]             d0_tag_copy,
  input  logic [LANES-1:0][31:0]                d0_samples,
  input  rfha_pkg::close_marker_t               d0_marker,
  input  logic [2:0]                            hold_query_stream,
  input  logic [8:0]                            hold_query_prb,
  output logic                                  hold_query_hit,
  output logic                                  scoreboard_full,
  input  logic                                  sweep_request,
  input  logic [12:0]                           sweep_slot_key,
  output logic                                  sweep_done,
  input  logic                                  pattern_write_valid,
  output logic                                  pattern_write_ready,
  input  logic [7:0]                            pattern_write_addr,
  input  logic [63:0]                           pattern_write_data,
  output logic                                  slot_word_valid,
  input  logic                                  slot_word_ready,
  input  logic [7:0]                            slot_part_ready,
  output logic [63:0]                           slot_word,
  output logic                                  slot_word_last,
  output logic                                  symbol_record_valid,
  output logic [191:0]                          symbol_record,
  output logic                                  count_reference_prbs,
  output logic                                  count_measured_prbs,
  output logic                                  count_stale_coefficient_prbs,
  output logic                                  count_slot_records
);

  // Local reset stage, one copy for the tags and one for the accumulator
  logic rst_local;
  logic rst_accumulator;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_accumulator <= rst;
  end

  // Reference side
  logic [38:0] coefficient_word;
  logic        reference_clear_done;

  rfha_reference #(.LANES(LANES)) u_reference (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .clear_done           (reference_clear_done),
    .d0_tag               (d0_tag),
    .d0_tag_copy          (d0_tag_copy),
    .d0_samples           (d0_samples),
    .d0_marker            (d0_marker),
    .hold_query_stream    (hold_query_stream),
    .hold_query_prb       (hold_query_prb),
    .hold_query_hit       (hold_query_hit),
    .scoreboard_full      (scoreboard_full),
    .pattern_write_valid  (pattern_write_valid),
    .pattern_write_ready  (pattern_write_ready),
    .pattern_write_addr   (pattern_write_addr),
    .pattern_write_data   (pattern_write_data),
    .coef_read_word       (coefficient_word),
    .symbol_record_valid  (symbol_record_valid),
    .symbol_record        (symbol_record),
    .count_reference_prbs (count_reference_prbs)
  );

  localparam int BEATS = 12 / LANES;

  // Beat tags down the fixed-latency path
  typedef struct packed {
    logic       valid;
    logic       measure;
    logic       stale;
    logic       first;
    logic       last;
    logic [8:0] prb;
  } path_tag_t;

  path_tag_t  tag_d0;
  path_tag_t  tag_d1;
  path_tag_t  tag_d2;
  path_tag_t  tag_d3;
  path_tag_t  tag_d4;
  path_tag_t  tag_d5;
  path_tag_t  tag_d6;
  path_tag_t  tag_d7;
  path_tag_t  tag_d8;
  path_tag_t  tag_d9;
  path_tag_t  tag_d10;
  path_tag_t  tag_d11;
  path_tag_t  checked_d2;
  logic       data_d1;
  logic       data_d2;

  always_comb begin
    tag_d0.valid = d0_tag.valid;
    tag_d0.measure = 1'b0;
    tag_d0.stale = 1'b0;
    tag_d0.first = d0_tag.beat == 2'd0;
    tag_d0.last = d0_tag.last_beat;
    tag_d0.prb = d0_tag.prb;
  end

  // Mark the beats that reach the accumulator
  logic usable_d2;

  always_comb begin
    checked_d2 = tag_d2;
    checked_d2.measure = data_d2 & usable_d2;
    checked_d2.stale = data_d2 & ~usable_d2;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      data_d1 <= 1'b0;
      data_d2 <= 1'b0;
    end else begin
      data_d1 <= d0_tag.valid & ~d0_tag.reference;
      data_d2 <= data_d1;
    end
  end

  always_ff @(posedge clk) begin
    tag_d1 <= tag_d0;
    tag_d2 <= tag_d1;
    tag_d3 <= checked_d2;
    tag_d4 <= tag_d3;
    tag_d5 <= tag_d4;
    tag_d6 <= tag_d5;
    tag_d7 <= tag_d6;
    tag_d8 <= tag_d7;
    tag_d9 <= tag_d8;
    tag_d10 <= tag_d9;
    tag_d11 <= tag_d10;
    if (rst_local) begin
      {tag_d1.valid, tag_d1.measure, tag_d1.stale} <= '0;
      {tag_d2.valid, tag_d2.measure, tag_d2.stale} <= '0;
      {tag_d3.valid, tag_d3.measure, tag_d3.stale} <= '0;
      {tag_d4.valid, tag_d4.measure, tag_d4.stale} <= '0;
      {tag_d5.valid, tag_d5.measure, tag_d5.stale} <= '0;
      {tag_d6.valid, tag_d6.measure, tag_d6.stale} <= '0;
      {tag_d7.valid, tag_d7.measure, tag_d7.stale} <= '0;
      {tag_d8.valid, tag_d8.measure, tag_d8.stale} <= '0;
      {tag_d9.valid, tag_d9.measure, tag_d9.stale} <= '0;
      {tag_d10.valid, tag_d10.measure, tag_d10.stale} <= '0;
      {tag_d11.valid, tag_d11.measure, tag_d11.stale} <= '0;
    end
  end

  // Settings that the lanes take at later stages
  logic [31:0] power_constant_d1;
  logic [4:0]  power_shift_d1;
  logic [11:0] power_select_d2;
  logic [1:0]  modulation_d1;
  logic [1:0]  modulation_d2;
  logic [1:0]  modulation_d3;
  logic [1:0]  modulation_d4;
  logic [4:0]  error_shift_d1;
  logic [4:0]  error_shift_d2;
  logic [4:0]  error_shift_d3;
  logic [4:0]  error_shift_d4;
  logic [4:0]  error_shift_d5;
  logic [4:0]  error_shift_d6;
  logic [31:0] error_constant_d7;
  logic [4:0]  error_shift_d7;
  logic [11:0] error_select_d8;

  // Constant row of a sum of squares: the squarer's own 2^17 and the
  // rounding half of the shift
  function automatic logic [31:0] square_constant(input logic [4:0] shift);
    return 32'h20000 + (shift == 5'd0 ? 32'd0 : 32'd1 << (shift - 5'd1));
  endfunction

  // Constant row of the error's Booth squares: the sign extension of their
  // sixteen rows and the rounding half of the shift
  function automatic logic [31:0] error_square_constant(input logic [4:0] shift);
    logic [31:0] value;
    value = shift == 5'd0 ? 32'd0 : 32'd1 << (shift - 5'd1);
    for (int digit = 0; digit < 8; digit++) begin
      value = value - (32'd2 << (16 + 2 * digit));
    end
    return value;
  endfunction

  // One-hot selects of a shift, {bytes, bits}
  function automatic logic [11:0] shift_select(input logic [4:0] shift);
    return {4'(1) << shift[4:3], 8'(1) << shift[2:0]};
  endfunction

  always_ff @(posedge clk) begin
    power_constant_d1 <= square_constant(d0_tag.pwr_shift);
    power_shift_d1 <= d0_tag.pwr_shift;
    power_select_d2 <= shift_select(power_shift_d1);
    modulation_d1 <= d0_tag.modulation;
    modulation_d2 <= modulation_d1;
    modulation_d3 <= modulation_d2;
    modulation_d4 <= modulation_d3;
    error_shift_d1 <= d0_tag.err_shift;
    error_shift_d2 <= error_shift_d1;
    error_shift_d3 <= error_shift_d2;
    error_shift_d4 <= error_shift_d3;
    error_shift_d5 <= error_shift_d4;
    error_shift_d6 <= error_shift_d5;
    error_constant_d7 <= error_square_constant(error_shift_d6);
    error_shift_d7 <= error_shift_d6;
    error_select_d8 <= shift_select(error_shift_d7);
  end

  // Slot tags that a coefficient word may carry
  logic [7:0] slot_tag_d1;
  logic [7:0] previous_slot_tag_d1;

  always_ff @(posedge clk) begin
    slot_tag_d1 <= d0_tag.slot_key[7:0];
    previous_slot_tag_d1 <= d0_tag.slot_key[7:0] - 8'd1;
  end

  // Booth radix-4 digits {negate, two, one} of a 12-bit coefficient part
  function automatic logic [5:0][2:0] recode(input logic [11:0] value);
    logic [5:0][2:0] digits;
    logic [2:0]      window;
    for (int digit = 0; digit < 6; digit++) begin
      window = {value[2*digit+1], value[2*digit], digit > 0 ? value[2*digit-1] : 1'b0};
      digits[digit][0] = window[1] ^ window[0];
      digits[digit][1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      digits[digit][2] = window[2];
    end
    return digits;
  endfunction

  // Take the coefficient word as it leaves the bank, once per data PRB
  // The word is the bank output in the cycle in which beat 0 is in d1. Its
  // slot tag is checked and its parts recoded before the register, and the
  // wire to the lanes has d3 to itself.
  logic             coefficient_load_d1;
  logic             coefficient_clk;
  logic [5:0][2:0]  digits_i_d2;
  logic [5:0][2:0]  digits_q_d2;
  logic [3:0][5:0]  exponent_d2;
  logic             sign_i_d2;
  logic             sign_q_d2;
  logic             coefficient_load_d2;

  assign coefficient_load_d1 = data_d1 & tag_d1.first;

  rfha_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load_d1),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    usable_d2 <= coefficient_word[38]
               & (coefficient_word[37:30] == slot_tag_d1 | coefficient_word[37:30] == previous_slot_tag_d1);
    digits_i_d2 <= recode(coefficient_word[11:0]);
    digits_q_d2 <= recode(coefficient_word[23:12]);
    sign_i_d2 <= coefficient_word[11];
    sign_q_d2 <= coefficient_word[23];
  end

  // Exponent copies, one for each half of each constant row
  for (genvar copy = 0; copy < 4; copy++) begin : exponents
    (* keep *)
    always_ff @(posedge coefficient_clk) begin
      exponent_d2[copy] <= coefficient_word[29:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      coefficient_load_d2 <= 1'b0;
    end else begin
      coefficient_load_d2 <= coefficient_load_d1;
    end
  end

  // Digits in the order each product takes them; P_I negates q_Q
  function automatic logic [5:0][2:0] negated(input logic [5:0][2:0] digits);
    logic [5:0][2:0] result;
    for (int digit = 0; digit < 6; digit++) begin
      result[digit] = {~digits[digit][2], digits[digit][1:0]};
    end
    return result;
  endfunction

  logic [11:0][2:0] coefficient_i_d2;
  logic [11:0][2:0] coefficient_q_d2;

  assign coefficient_i_d2 = {negated(digits_q_d2), digits_i_d2};
  assign coefficient_q_d2 = {digits_i_d2, digits_q_d2};

  // Constant row of a product: sign extension of the Booth rows, the
  // negation of both last digits, and the rounding half 2^(x-9) of the
  // exponent shift. From x = 36 on, 2^27 gives the one tie left (a product
  // of exactly 2^27 at x = 36) and a zero for everything else.
  function automatic logic [29:0] product_constant(input logic [5:0] exponent, input logic first_negate,
                                                   input logic second_negate);
    logic [29:0] value;
    value = '0;
    for (int digit = 0; digit < 6; digit++) begin
      value = value - (30'd2 << (16 + 2 * digit));
    end
    if (exponent >= 6'd36) value = value + (30'd1 << 27);
    else if (exponent >= 6'd9) value = value + (30'd1 << (exponent - 6'd9));
    return value + ((30'(first_negate) + 30'(second_negate)) << 10);
  endfunction

  // The low 15 bits of each constant take their own exponent copy
  logic [29:0] constant_i_low;
  logic [29:0] constant_i_high;
  logic [29:0] constant_q_low;
  logic [29:0] constant_q_high;
  logic [29:0] product_constant_i_d3;
  logic [29:0] product_constant_q_d3;

  assign constant_i_low = product_constant(exponent_d2[0], sign_i_d2, ~sign_q_d2);
  assign constant_i_high = product_constant(exponent_d2[1], sign_i_d2, ~sign_q_d2);
  assign constant_q_low = product_constant(exponent_d2[2], sign_q_d2, sign_i_d2);
  assign constant_q_high = product_constant(exponent_d2[3], sign_q_d2, sign_i_d2);

  always_ff @(posedge clk) begin
    product_constant_i_d3 <= {constant_i_high[29:15], constant_i_low[14:0]};
    product_constant_q_d3 <= {constant_q_high[29:15], constant_q_low[14:0]};
  end

  // Exponent selects for the shift
  logic [5:0]  exponent_d3;
  logic [15:0] coarse_select_d4;
  logic [3:0]  fine_select_d4;
  logic        round_d4;

  always_ff @(posedge clk) begin
    exponent_d3 <= exponent_d2[0];
    coarse_select_d4 <= 16'(1) << exponent_d3[5:2];
    fine_select_d4 <= 4'(1) << exponent_d3[1:0];
    round_d4 <= exponent_d3 >= 6'd9;
  end

  // Lanes
  logic [LANES-1:0][31:0] power_terms_d4;
  logic [LANES-1:0][31:0] error_terms_d10;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [2:0] modulation_i_d5;
    logic [2:0] modulation_q_d5;

    // Modulation copies, one for each shift of the lane
    (* keep *)
    always_ff @(posedge clk) begin
      modulation_i_d5 <= {modulation_d4 == 2'd3, modulation_d4[1], |modulation_d4};
    end

    (* keep *)
    always_ff @(posedge clk) begin
      modulation_q_d5 <= {modulation_d4 == 2'd3, modulation_d4[1], |modulation_d4};
    end

    rfha_lane u_lane (
      .clk                   (clk),
      .scan_en               (scan_en),
      .sample_d0             (d0_samples[lane]),
      .power_constant_d1     (power_constant_d1),
      .power_select_d2       (power_select_d2),
      .coefficient_load_d2   (coefficient_load_d2),
      .coefficient_i_d2      (coefficient_i_d2),
      .coefficient_q_d2      (coefficient_q_d2),
      .product_constant_i_d3 (product_constant_i_d3),
      .product_constant_q_d3 (product_constant_q_d3),
      .coarse_select_d4      (coarse_select_d4),
      .fine_select_d4        (fine_select_d4),
      .round_d4              (round_d4),
      .modulation_i_d5       (modulation_i_d5),
      .modulation_q_d5       (modulation_q_d5),
      .error_constant_d7     (error_constant_d7),
      .error_select_d8       (error_select_d8),
      .power_term_d4         (power_terms_d4[lane]),
      .error_term_d10        (error_terms_d10[lane])
    );
  end

  // Sum the received power over the lanes, then over the beats
  // The lanes' terms are reduced to three rows in d4 (no level at 3 lanes,
  // one at 4), so that d5 has one carry-save level and the add at either
  // lane count.
  logic [LANES-1:0][33:0] power_rows;
  logic [2:0][33:0]       power_triple;
  logic [2:0][33:0]       power_lanes_rows_d4;
  logic [1:0][33:0]       power_pair;
  logic [33:0]            power_lanes_d5;
  logic                   power_continue_low_d5;
  logic                   power_continue_high_d5;
  logic [34:0]            power_prb_sum;
  logic [34:0]            power_prb_d6;

  for (genvar lane = 0; lane < LANES; lane++) begin : power_lanes
    assign power_rows[lane] = 34'(power_terms_d4[lane]);
  end

  rfha_compressor #(.WIDTH(34), .INPUTS(LANES), .OUTPUTS(3)) u_power_lanes (
    .rows    (power_rows),
    .reduced (power_triple)
  );

  always_ff @(posedge clk) begin
    power_lanes_rows_d4 <= power_triple;
  end

  rfha_compressor #(.WIDTH(34), .INPUTS(3), .OUTPUTS(2)) u_power_pair (
    .rows    (power_lanes_rows_d4),
    .reduced (power_pair)
  );

  assign power_prb_sum = power_prb_d6 + 35'(power_lanes_d5);

  always_ff @(posedge clk) begin
    power_lanes_d5 <= power_pair[0] + power_pair[1];
    power_prb_d6[17:0] <= power_continue_low_d5 ? power_prb_sum[17:0] : power_lanes_d5[17:0];
    power_prb_d6[34:18] <= power_continue_high_d5 ? power_prb_sum[34:18] : 17'(power_lanes_d5[33:18]);
  end

  // Restart the PRB sum on a first beat, one flag for each half
  (* keep *)
  always_ff @(posedge clk) begin
    power_continue_low_d5 <= ~tag_d4.first;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    power_continue_high_d5 <= ~tag_d4.first;
  end

  // Hold each PRB's power until the accumulator takes it
  // The PRB sum is complete in d6 for one cycle only. Hold register k takes
  // it from the one before when the PRB's last beat reaches stage
  // 6 + k * BEATS, and keeps it for at least BEATS cycles because PRBs are
  // that far apart. The last one is loaded at an edge between 12 - BEATS and
  // 11, so it holds the sum when the accumulator's read stage takes both its
  // halves at the d12 edge. That costs two 35-bit registers instead of a
  // line of six.
  localparam int HOLDS = 4 / BEATS + 1;

  path_tag_t   tags [12];
  logic [34:0] power_hold [HOLDS];

  assign tags = '{tag_d0, tag_d1, tag_d2, tag_d3, tag_d4, tag_d5, tag_d6, tag_d7, tag_d8, tag_d9, tag_d10, tag_d11};

  for (genvar hold = 0; hold < HOLDS; hold++) begin : holds
    logic        hold_clk;
    logic [34:0] held;

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (tags[6+hold*BEATS].measure & tags[6+hold*BEATS].last),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held <= hold == 0 ? power_prb_d6 : power_hold[hold == 0 ? 0 : hold - 1];
    end

    assign power_hold[hold] = held;
  end

  // Sum the error power over the lanes
  // The lanes' terms are reduced to three rows in d10 (no level at 3 lanes,
  // one at 4), and the PRB sum takes them with its running sum. The rows
  // are 35 bits wide, so that their sum stays exact modulo 2^35 in
  // carry-save form.
  logic [LANES-1:0][34:0] error_rows;
  logic [2:0][34:0]       error_triple;
  logic [2:0][34:0]       error_lanes_rows_d10;

  for (genvar lane = 0; lane < LANES; lane++) begin : error_lanes
    assign error_rows[lane] = 35'(error_terms_d10[lane]);
  end

  rfha_compressor #(.WIDTH(35), .INPUTS(LANES), .OUTPUTS(3)) u_error_lanes (
    .rows    (error_rows),
    .reduced (error_triple)
  );

  always_ff @(posedge clk) begin
    error_lanes_rows_d10 <= error_triple;
  end

  // Sum the error power over the beats, the low half a cycle ahead
  // The three rows and the running sum are reduced by two carry-save levels
  // and added, the low 18 bits in d11 and the high 17 bits in d12. The two
  // level carries and the add carry out of bit 17 go to the high half. They
  // share one register with the low bits, the running low half, which the
  // latency check then reads as one stage with its own feedback.
  function automatic logic [17:0] majority_low(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [16:0] majority_high(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [1:0]       error_continue_low_d10;
  logic [1:0]       error_continue_high_d11;
  logic [17:0]      error_running_low;
  logic [17:0]      error_first_save_low;
  logic [17:0]      error_first_carry_low;
  logic [17:0]      error_second_save_low;
  logic [17:0]      error_second_carry_low;
  logic [18:0]      error_total_low;
  logic [20:0]      error_low_d11;
  logic [2:0][16:0] error_rows_high_d11;
  logic [16:0]      error_running_high;
  logic [16:0]      error_first_save_high;
  logic [16:0]      error_first_carry_high;
  logic [16:0]      error_second_save_high;
  logic [16:0]      error_second_carry_high;
  logic [16:0]      error_high_total;
  logic [1:0][16:0] error_high_d12;

  // Restart the PRB sum on a first beat, two flags for each half
  for (genvar copy = 0; copy < 2; copy++) begin : error_continues
    (* keep *)
    always_ff @(posedge clk) begin
      error_continue_low_d10[copy] <= ~tag_d9.first;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      error_continue_high_d11[copy] <= ~tag_d10.first;
    end
  end

  assign error_running_low = {error_continue_low_d10[1] ? error_low_d11[17:9] : 9'd0,
                              error_continue_low_d10[0] ? error_low_d11[8:0] : 9'd0};
  assign error_first_save_low = error_lanes_rows_d10[0][17:0] ^ error_lanes_rows_d10[1][17:0]
                              ^ error_lanes_rows_d10[2][17:0];
  assign error_first_carry_low = majority_low(error_lanes_rows_d10[0][17:0], error_lanes_rows_d10[1][17:0],
                                              error_lanes_rows_d10[2][17:0]);
  assign error_second_save_low = error_first_save_low ^ {error_first_carry_low[16:0], 1'b0} ^ error_running_low;
  assign error_second_carry_low = majority_low(error_first_save_low, {error_first_carry_low[16:0], 1'b0},
                                               error_running_low);
  assign error_total_low = {1'b0, error_second_save_low} + {error_second_carry_low[16:0], 1'b0};

  always_ff @(posedge clk) begin
    error_low_d11 <= {error_total_low[18], error_second_carry_low[17], error_first_carry_low[17],
                      error_total_low[17:0]};
    for (int row = 0; row < 3; row++) begin
      error_rows_high_d11[row] <= error_lanes_rows_d10[row][34:18];
    end
  end

  assign error_running_high = {error_continue_high_d11[1] ? error_high_d12[0][16:8] : 9'd0,
                               error_continue_high_d11[0] ? error_high_d12[0][7:0] : 8'd0};
  assign error_first_save_high = error_rows_high_d11[0] ^ error_rows_high_d11[1] ^ error_rows_high_d11[2];
  assign error_first_carry_high = majority_high(error_rows_high_d11[0], error_rows_high_d11[1],
                                                error_rows_high_d11[2]);
  assign error_second_save_high = error_first_save_high ^ {error_first_carry_high[15:0], error_low_d11[18]}
                                ^ error_running_high;
  assign error_second_carry_high = majority_high(error_first_save_high,
                                                 {error_first_carry_high[15:0], error_low_d11[18]},
                                                 error_running_high);

  assign error_high_total = error_second_save_high + {error_second_carry_high[15:0], error_low_d11[19]}
                          + 17'(error_low_d11[20]);

  // High half in two copies, the running sum and the accumulator write
  // The write copy launches from few loads and carries the overflow of the
  // top bits in bit 14, so that the write stage has no OR in front of the
  // saturation. Both copies share one name because the running sum feeds
  // back into the write copy, and the latency check accepts feedback only
  // within one register.
  (* keep *)
  always_ff @(posedge clk) begin
    error_high_d12[0] <= error_high_total;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    error_high_d12[1] <= {2'b00, |error_high_total[16:14], error_high_total[13:0]};
  end

  // Accumulator
  logic pipeline_busy;
  logic accumulator_clear_done;

  assign pipeline_busy = d0_tag.valid | tag_d1.valid | tag_d2.valid | tag_d3.valid | tag_d4.valid | tag_d5.valid
                       | tag_d6.valid | tag_d7.valid | tag_d8.valid | tag_d9.valid | tag_d10.valid
                       | tag_d11.valid;

  rfha_accumulator u_accumulator (
    .clk                (clk),
    .rst                (rst_accumulator),
    .read_request_d9    (tag_d9.measure & tag_d9.last),
    .read_prb_d9        (tag_d9.prb),
    .write_request_d11  (tag_d11.measure & tag_d11.last),
    .write_prb_d11      (tag_d11.prb),
    .error_low_d11      (error_low_d11[17:0]),
    .error_high_d12     (error_high_d12[1][13:0]),
    .error_over_d12     (error_high_d12[1][14]),
    .power_sum          (power_hold[HOLDS-1]),
    .pipeline_busy      (pipeline_busy),
    .sweep_request      (sweep_request),
    .sweep_slot_key     (sweep_slot_key),
    .sweep_done         (sweep_done),
    .slot_word_valid    (slot_word_valid),
    .slot_word_ready    (slot_word_ready),
    .slot_part_ready    (slot_part_ready),
    .slot_word          (slot_word),
    .slot_word_last     (slot_word_last),
    .clear_done         (accumulator_clear_done),
    .count_slot_records (count_slot_records)
  );

  assign clear_done = accumulator_clear_done & reference_clear_done;

  // PRB counters
  always_ff @(posedge clk) begin
    if (rst_local) begin
      count_measured_prbs <= 1'b0;
      count_stale_coefficient_prbs <= 1'b0;
    end else begin
      count_measured_prbs <= tag_d11.measure & tag_d11.first;
      count_stale_coefficient_prbs <= tag_d11.stale & tag_d11.first;
    end
  end

endmodule
