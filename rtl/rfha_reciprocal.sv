// Equalizer coefficient from the channel estimate
module rfha_reciprocal #(
  parameter int INDEX_WIDTH = 4,
  parameter int ENTRIES = 8,
  parameter int ENTRY_SELECTS = 6,
  parameter int ESTIMATE_SELECTS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sum_valid,
  input  logic [INDEX_WIDTH-1:0] sum_index,
  input  logic signed [20:0]     sum_re,
  input  logic signed [20:0]     sum_im,
  input  logic [1:0][4:0]        sum_negative,
  output logic [INDEX_WIDTH-1:0] estimate_index,
  output logic [ESTIMATE_SELECTS-1:0][ENTRIES-1:0] estimate_select,
  input  logic signed [20:0]     estimate_re,
  input  logic signed [20:0]     estimate_im,
  output logic [INDEX_WIDTH-1:0] gain_exp_index,
  output logic [ENTRIES-1:0]     gain_exp_select,
  input  logic [3:0]             gain_exp,
  output logic [INDEX_WIDTH-1:0] gain_mant_index,
  output logic [ENTRIES-1:0]     gain_mant_select,
  input  logic [15:0]            gain_mant,
  output logic                   coef_valid,
  output logic                   coef_valid_copy,
  output logic [INDEX_WIDTH-1:0] coef_index,
  output logic [ENTRY_SELECTS-1:0][ENTRIES-1:0] entry_select,
  output logic [30:0]            coef,
  output logic [5:0]             coef_present
);

  // Radix-4 Booth digit of a multiplier: select one or two times the
  // multiplicand, then invert it and add one at the digit's weight when negative.
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    digit.negative = bits[2];
    return digit;
  endfunction

  // Valid bits of every stage
  logic valid_n1;
  logic valid_n2;
  logic valid_n3;
  logic valid_n4;
  logic second_n4;
  logic valid_n5;
  logic valid_g1;
  logic valid_g2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_n1 <= 1'b0;
      valid_n2 <= 1'b0;
      valid_n3 <= 1'b0;
      valid_n4 <= 1'b0;
      valid_g1 <= 1'b0;
      valid_g2 <= 1'b0;
    end else begin
      valid_n1 <= sum_valid;
      valid_n2 <= valid_n1;
      valid_n3 <= valid_n2;
      valid_n4 <= valid_n3;
      valid_g1 <= valid_n4 || second_n4;
      valid_g2 <= valid_g1;
    end
  end

  // Keep second_n4 apart from valid_n5, which has the same input
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_n5 <= 1'b0;
    end else begin
      valid_n5 <= valid_n4;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      second_n4 <= 1'b0;
    end else begin
      second_n4 <= valid_n4;
    end
  end

  // Copy the stage valids that steer many bits
  logic [1:0] valid_copy_n1;
  logic [1:0] second_copy_n4;

  for (genvar part = 0; part < 2; part++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_copy_n1[part] <= 1'b0;
        second_copy_n4[part] <= 1'b0;
      end else begin
        valid_copy_n1[part] <= sum_valid;
        second_copy_n4[part] <= valid_n4;
      end
    end
  end

  // Merge the magnitudes of H
  logic [20:0]            magnitude_re;
  logic [20:0]            magnitude_im;
  logic [INDEX_WIDTH-1:0] index_n1;
  logic [20:0]            magnitude_n1;

  // Take each sign from its own copy for every group of 5 bits
  logic [20:0] negated_re;
  logic [20:0] negated_im;

  assign negated_re = 21'(-sum_re);
  assign negated_im = 21'(-sum_im);

  always_comb begin
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      magnitude_re[bit_index] = sum_negative[0][bit_index / 5] ? negated_re[bit_index] : sum_re[bit_index];
      magnitude_im[bit_index] = sum_negative[1][bit_index / 5] ? negated_im[bit_index] : sum_im[bit_index];
    end
  end

  logic clock_n1;

  rfha_clock_gate u_gate_n1 (.clk(clk), .enable(sum_valid), .test_enable(scan_en), .gated_clk(clock_n1));

  always_ff @(posedge clock_n1) begin
    index_n1 <= sum_index;
    magnitude_n1 <= magnitude_re | magnitude_im;
  end

  // Copy each index as one-hot selects for the scoreboard reads
  (* keep *)
  always_ff @(posedge clock_n1) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      gain_exp_select[entry] <= sum_index == INDEX_WIDTH'(entry);
    end
  end

  // Find the leading one
  logic [4:0]             length;
  logic [INDEX_WIDTH-1:0] index_n2;
  logic                   zero_n2;
  logic [5:0]             exponent_n2;

  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      if (magnitude_n1[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
  end

  assign gain_exp_index = index_n1;

  always_ff @(posedge clk) begin
    if (valid_copy_n1[0]) begin
      index_n2 <= index_n1;
      zero_n2 <= magnitude_n1 == '0;
    end
    if (valid_copy_n1[1]) begin
      exponent_n2 <= 6'(length) + 6'd2 + 6'(gain_exp);
    end
  end

  // Normalize H to 12 bits, rounding down, from the copy held in the scoreboard
  logic signed [31:0]     wide_re;
  logic signed [31:0]     wide_im;
  logic [INDEX_WIDTH-1:0] index_n3;
  logic                   zero_n3;
  logic [5:0]             exponent_n3;
  logic signed [12:0]     a_re_n3;
  logic signed [12:0]     a_im_n3;

  // Copy the shift for each part and each byte of the shifter levels
  logic              clock_n2;
  logic [1:0][3:0][4:0] shift_copy_n2;

  rfha_clock_gate u_gate_n2 (.clk(clk), .enable(valid_n1), .test_enable(scan_en), .gated_clk(clock_n2));

  for (genvar part = 0; part < 2; part++) begin : g_shift_copy
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      (* keep *)
      always_ff @(posedge clock_n2) begin
        shift_copy_n2[part][slice] <= length - 5'd1;
      end
    end
  end

  function automatic logic [31:0] normalize(input logic [20:0] value, input logic [3:0][4:0] shift);
    logic [31:0] level_value [6];
    level_value[0] = {value, 11'b0};
    for (int level = 0; level < 5; level++) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        logic shifted_bit;
        shifted_bit = bit_index + (1 << level) < 32 ? level_value[level][bit_index + (1 << level)] : level_value[level][31];
        level_value[level + 1][bit_index] = shift[bit_index / 8][level] ? shifted_bit : level_value[level][bit_index];
      end
    end
    return level_value[5];
  endfunction

  assign estimate_index = index_n2;

  for (genvar group = 0; group < ESTIMATE_SELECTS; group++) begin : g_estimate_select
    (* keep *)
    always_ff @(posedge clock_n2) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        estimate_select[group][entry] <= index_n1 == INDEX_WIDTH'(entry);
      end
    end
  end
  assign wide_re = normalize(estimate_re, shift_copy_n2[0]);
  assign wide_im = normalize(estimate_im, shift_copy_n2[1]);

  logic clock_n3;

  rfha_clock_gate u_gate_n3 (.clk(clk), .enable(valid_n2), .test_enable(scan_en), .gated_clk(clock_n3));

  always_ff @(posedge clock_n3) begin
    index_n3 <= index_n2;
    zero_n3 <= zero_n2;
    exponent_n3 <= exponent_n2;
    a_re_n3 <= wide_re[12:0];
    a_im_n3 <= wide_im[12:0];
  end

  // Take magnitudes and signs of the normalized value
  logic [INDEX_WIDTH-1:0] index_n4;
  logic                   zero_n4;
  logic [5:0]             exponent_n4;
  logic [12:0]            magnitude_re_n4;
  logic [12:0]            magnitude_im_n4;
  logic                   negative_i_n4;
  logic                   negative_q_n4;

  logic clock_n4;

  rfha_clock_gate u_gate_n4 (.clk(clk), .enable(valid_n3), .test_enable(scan_en), .gated_clk(clock_n4));

  // Register the Booth digits of both squares, one copy for each quarter of a row
  logic [1:0][12:0]           magnitude_n3;
  digit_t [1:0][6:0]          square_digit;
  digit_t [1:0][3:0][6:0]     square_digit_n4;
  logic [1:0][6:0]            square_sign_n4;

  assign magnitude_n3[0] = a_re_n3[12] ? 13'(-a_re_n3) : 13'(a_re_n3);
  assign magnitude_n3[1] = a_im_n3[12] ? 13'(-a_im_n3) : 13'(a_im_n3);

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int position = 0; position < 7; position++) begin
        square_digit[part][position] = booth_digit({position == 6 ? 1'b0 : magnitude_n3[part][2 * position + 1],
                                                    magnitude_n3[part][2 * position],
                                                    position == 0 ? 1'b0 : magnitude_n3[part][2 * position - 1]});
      end
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_digit_copy
    (* keep *)
    always_ff @(posedge clock_n4) begin
      square_digit_n4[0][quarter] <= square_digit[0];
      square_digit_n4[1][quarter] <= square_digit[1];
    end
  end

  // Copy the digit sign once more for the sign bit of each row
  (* keep *)
  always_ff @(posedge clock_n4) begin
    for (int part = 0; part < 2; part++) begin
      for (int position = 0; position < 7; position++) begin
        square_sign_n4[part][position] <= square_digit[part][position].negative;
      end
    end
  end

  always_ff @(posedge clock_n4) begin
    index_n4 <= index_n3;
    zero_n4 <= zero_n3;
    exponent_n4 <= exponent_n3;
    magnitude_re_n4 <= magnitude_n3[0];
    magnitude_im_n4 <= magnitude_n3[1];
    negative_i_n4 <= a_re_n3[12];
    negative_q_n4 <= !a_im_n3[12] && a_im_n3 != '0;
  end

  // Form the Booth rows of both squares and reduce them to four
  logic [12:0] square_operand [2];
  logic [6:0]  square_negative [2];
  logic [26:0] square_rows [15];
  logic [26:0] square_level1 [10];
  logic [26:0] square_level2 [7];
  logic [26:0] square_level3 [5];
  logic [26:0] square_level4 [4];

  assign square_operand[0] = magnitude_re_n4;
  assign square_operand[1] = magnitude_im_n4;

  // Form a row with its sign as one inverted bit 14 above its weight
  // A negative row would otherwise repeat its sign up to bit 26, and every
  // copy of that bit loads the digit. The constant in the last row
  // completes the sign extension of all 14 rows modulo 2^27.
  function automatic logic [26:0] square_row(input logic [12:0] value, input digit_t digit, input int position);
    logic [13:0] multiple;
    multiple = digit.one ? 14'(value) : (digit.two ? {value, 1'b0} : 14'd0);
    return 27'({!digit.negative, digit.negative ? ~multiple : multiple}) << (2 * position);
  endfunction

  logic [26:0] sign_constant;

  always_comb begin
    sign_constant = '0;
    for (int part = 0; part < 2; part++) begin
      for (int position = 0; position < 7; position++) begin
        square_rows[7 * part + position] = 27'(!square_sign_n4[part][position]) << (2 * position + 14);
        for (int quarter = 0; quarter < 4; quarter++) begin
          square_rows[7 * part + position] |= square_row(square_operand[part], square_digit_n4[part][quarter][position], position)
                                              & (27'hf << (2 * position + 4 * quarter)) & ~(27'd1 << (2 * position + 14));
        end
        square_negative[part][position] = square_digit_n4[part][0][position].negative;
        sign_constant = sign_constant - (27'd1 << (2 * position + 14));
      end
    end

    // Both squares add their ones for negative digits at the same weights,
    // so each pair goes into one row as a two-bit sum.
    square_rows[14] = sign_constant;
    for (int position = 0; position < 7; position++) begin
      square_rows[14][2 * position] = square_negative[0][position] ^ square_negative[1][position];
      square_rows[14][2 * position + 1] = square_negative[0][position] & square_negative[1][position];
    end

    for (int group = 0; group < 5; group++) begin
      square_level1[2 * group] = square_rows[3 * group] ^ square_rows[3 * group + 1] ^ square_rows[3 * group + 2];
      square_level1[2 * group + 1] = ((square_rows[3 * group] & square_rows[3 * group + 1])
                                      | (square_rows[3 * group] & square_rows[3 * group + 2])
                                      | (square_rows[3 * group + 1] & square_rows[3 * group + 2])) << 1;
    end
    for (int group = 0; group < 3; group++) begin
      square_level2[2 * group] = square_level1[3 * group] ^ square_level1[3 * group + 1] ^ square_level1[3 * group + 2];
      square_level2[2 * group + 1] = ((square_level1[3 * group] & square_level1[3 * group + 1])
                                      | (square_level1[3 * group] & square_level1[3 * group + 2])
                                      | (square_level1[3 * group + 1] & square_level1[3 * group + 2])) << 1;
    end
    square_level2[6] = square_level1[9];
    for (int group = 0; group < 2; group++) begin
      square_level3[2 * group] = square_level2[3 * group] ^ square_level2[3 * group + 1] ^ square_level2[3 * group + 2];
      square_level3[2 * group + 1] = ((square_level2[3 * group] & square_level2[3 * group + 1])
                                      | (square_level2[3 * group] & square_level2[3 * group + 2])
                                      | (square_level2[3 * group + 1] & square_level2[3 * group + 2])) << 1;
    end
    square_level3[4] = square_level2[6];
    square_level4[0] = square_level3[0] ^ square_level3[1] ^ square_level3[2];
    square_level4[1] = ((square_level3[0] & square_level3[1]) | (square_level3[0] & square_level3[2])
                        | (square_level3[1] & square_level3[2])) << 1;
    square_level4[2] = square_level3[3];
    square_level4[3] = square_level3[4];
  end

  logic [26:0] square_rows_n5 [4];
  logic        clock_n5;

  rfha_clock_gate u_gate_n5 (.clk(clk), .enable(valid_n4), .test_enable(scan_en), .gated_clk(clock_n5));

  always_ff @(posedge clock_n5) begin
    square_rows_n5 <= square_level4;
  end

  // Finish the divisor D
  logic [26:0] divisor_level1 [3];
  logic [26:0] divisor_level2 [2];
  logic [26:0] divisor_total;
  logic [25:0] divisor_n6;

  always_comb begin
    divisor_level1[0] = square_rows_n5[0] ^ square_rows_n5[1] ^ square_rows_n5[2];
    divisor_level1[1] = ((square_rows_n5[0] & square_rows_n5[1]) | (square_rows_n5[0] & square_rows_n5[2])
                         | (square_rows_n5[1] & square_rows_n5[2])) << 1;
    divisor_level1[2] = square_rows_n5[3];
    divisor_level2[0] = divisor_level1[0] ^ divisor_level1[1] ^ divisor_level1[2];
    divisor_level2[1] = ((divisor_level1[0] & divisor_level1[1]) | (divisor_level1[0] & divisor_level1[2])
                         | (divisor_level1[1] & divisor_level1[2])) << 1;
    divisor_total = divisor_level2[0] + divisor_level2[1];
  end

  logic clock_n6;

  rfha_clock_gate u_gate_n6 (.clk(clk), .enable(valid_n5), .test_enable(scan_en), .gated_clk(clock_n6));

  always_ff @(posedge clock_n6) begin
    divisor_n6 <= divisor_total[25:0];
  end

  // Share one gain multiplier, I in the first cycle and Q in the second
  logic [12:0] operand;
  logic [29:0] gain_rows [8];
  logic [29:0] gain_level1 [6];
  logic [29:0] gain_level2 [4];

  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      operand[bit_index] = second_copy_n4[bit_index / 7] ? magnitude_im_n4[bit_index] : magnitude_re_n4[bit_index];
    end
  end
  assign gain_mant_index = index_n4;

  (* keep *)
  always_ff @(posedge clock_n4) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      gain_mant_select[entry] <= index_n3 == INDEX_WIDTH'(entry);
    end
  end

  always_comb begin
    gain_rows[7] = '0;
    for (int position = 0; position < 7; position++) begin
      logic [2:0]  window;
      digit_t      digit;
      logic [29:0] multiple;
      window = {position == 6 ? 1'b0 : operand[2 * position + 1], operand[2 * position],
                position == 0 ? 1'b0 : operand[2 * position - 1]};
      digit = booth_digit(window);
      multiple = digit.one ? 30'(gain_mant) : (digit.two ? 30'({gain_mant, 1'b0}) : 30'd0);
      gain_rows[position] = (digit.negative ? ~multiple : multiple) << (2 * position);
      gain_rows[7][2 * position] = digit.negative;
    end
    for (int group = 0; group < 2; group++) begin
      gain_level1[2 * group] = gain_rows[3 * group] ^ gain_rows[3 * group + 1] ^ gain_rows[3 * group + 2];
      gain_level1[2 * group + 1] = ((gain_rows[3 * group] & gain_rows[3 * group + 1])
                                    | (gain_rows[3 * group] & gain_rows[3 * group + 2])
                                    | (gain_rows[3 * group + 1] & gain_rows[3 * group + 2])) << 1;
    end
    gain_level1[4] = gain_rows[6];
    gain_level1[5] = gain_rows[7];
    for (int group = 0; group < 2; group++) begin
      gain_level2[2 * group] = gain_level1[3 * group] ^ gain_level1[3 * group + 1] ^ gain_level1[3 * group + 2];
      gain_level2[2 * group + 1] = ((gain_level1[3 * group] & gain_level1[3 * group + 1])
                                    | (gain_level1[3 * group] & gain_level1[3 * group + 2])
                                    | (gain_level1[3 * group + 1] & gain_level1[3 * group + 2])) << 1;
    end
  end

  localparam int TAG_WIDTH = 1 + INDEX_WIDTH + 1 + 6 + 1;

  logic [TAG_WIDTH-1:0] tag_g1;
  logic [29:0]          gain_rows_g1 [4];
  logic                 clock_g1;

  rfha_clock_gate u_gate_g1 (.clk(clk), .enable(valid_n4 || second_n4), .test_enable(scan_en), .gated_clk(clock_g1));

  always_ff @(posedge clock_g1) begin
    tag_g1 <= {second_n4, index_n4, zero_n4, exponent_n4, second_n4 ? negative_q_n4 : negative_i_n4};
    gain_rows_g1 <= gain_level2;
  end

  // Finish the numerator |a| * G
  logic [29:0]          gain_level3 [3];
  logic [29:0]          gain_level4 [2];
  logic [29:0]          numerator_total;
  logic [TAG_WIDTH-1:0] tag_g2;
  logic [27:0]          numerator_g2;
  logic                 clock_g2;

  always_comb begin
    gain_level3[0] = gain_rows_g1[0] ^ gain_rows_g1[1] ^ gain_rows_g1[2];
    gain_level3[1] = ((gain_rows_g1[0] & gain_rows_g1[1]) | (gain_rows_g1[0] & gain_rows_g1[2])
                      | (gain_rows_g1[1] & gain_rows_g1[2])) << 1;
    gain_level3[2] = gain_rows_g1[3];
    gain_level4[0] = gain_level3[0] ^ gain_level3[1] ^ gain_level3[2];
    gain_level4[1] = ((gain_level3[0] & gain_level3[1]) | (gain_level3[0] & gain_level3[2])
                      | (gain_level3[1] & gain_level3[2])) << 1;
    numerator_total = gain_level4[0] + gain_level4[1];
  end

  rfha_clock_gate u_gate_g2 (.clk(clk), .enable(valid_g1), .test_enable(scan_en), .gated_clk(clock_g2));

  always_ff @(posedge clock_g2) begin
    tag_g2 <= tag_g1;
    numerator_g2 <= numerator_total[27:0];
  end

  // Divide |a| * G * 2^7 by D
  logic                 quotient_valid;
  logic [TAG_WIDTH-1:0] quotient_tag;
  logic [11:0]          quotient;
  logic [2:0]           quotient_zero_copy;

  rfha_divider #(.TAG_WIDTH(TAG_WIDTH), .COPY_BIT(7), .COPIES(3)) u_divider (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (valid_g2),
    .in_tag    (tag_g2),
    .numerator (numerator_g2),
    .divisor   (divisor_n6),
    .out_valid (quotient_valid),
    .out_tag   (quotient_tag),
    .out_copy  (quotient_zero_copy),
    .quotient  (quotient)
  );

  // Round half away from zero and saturate to 12 bits
  logic                   quotient_second;
  logic [INDEX_WIDTH-1:0] quotient_index;
  logic                   quotient_zero;
  logic [5:0]             quotient_exponent;
  logic                   quotient_negative;
  logic [12:0]            rounded;
  logic [11:0]            q_value;
  logic [11:0]            q_i;

  assign {quotient_second, quotient_index, quotient_zero, quotient_exponent, quotient_negative} = quotient_tag;
  assign rounded = (13'(quotient) + 13'd1) >> 1;

  // The rounded magnitude never passes 2048, so only +2048 needs clamping.
  always_comb begin
    if (quotient_negative) begin
      q_value = 12'(-rounded);
    end else if (rounded[11]) begin
      q_value = 12'd2047;
    end else begin
      q_value = rounded[11:0];
    end
  end

  // Give the index a cycle ahead of the word, so that its scoreboard fields
  // can be registered before the slope and drift operands are chosen
  always_ff @(posedge clk) begin
    if (quotient_valid && !quotient_second) begin
      q_i <= q_value;
      coef_index <= quotient_index;
    end
  end

  logic clock_select;

  rfha_clock_gate u_gate_select (.clk(clk), .enable(quotient_valid && !quotient_second), .test_enable(scan_en),
                                 .gated_clk(clock_select));

  for (genvar group = 0; group < ENTRY_SELECTS; group++) begin : g_entry_select
    (* keep *)
    always_ff @(posedge clock_select) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_select[group][entry] <= quotient_index == INDEX_WIDTH'(entry);
      end
    end
  end

  // Assemble the word without its slot tag
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= quotient_valid && quotient_second;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_valid_copy <= 1'b0;
    end else begin
      coef_valid_copy <= quotient_valid && quotient_second;
    end
  end

  logic clock_word;

  rfha_clock_gate u_gate_word (.clk(clk), .enable(quotient_valid && quotient_second), .test_enable(scan_en),
                               .gated_clk(clock_word));

  // Take the zero flag of each group of 10 low bits from the divider's copies
  logic [30:0] word;

  assign word = {1'b1, quotient_exponent, q_value, q_i};

  always_ff @(posedge clock_word) begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      coef[bit_index] <= (bit_index < 30 ? quotient_zero_copy[bit_index / 10] : quotient_zero) ? 1'b0 : word[bit_index];
    end
  end

  for (genvar part = 0; part < 6; part++) begin : g_present_copy
    (* keep *)
    always_ff @(posedge clock_word) begin
      coef_present[part] <= !quotient_zero;
    end
  end

endmodule
