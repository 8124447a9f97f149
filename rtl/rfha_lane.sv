// Measurement lane
module rfha_lane (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [31:0]      sample_d0,
  input  logic [31:0]      power_constant_d1,
  input  logic [11:0]      power_select_d2,
  input  logic             coefficient_load_d2,
  input  logic [11:0][2:0] coefficient_i_d2,
  input  logic [11:0][2:0] coefficient_q_d2,
  input  logic [29:0]      product_constant_i_d3,
  input  logic [29:0]      product_constant_q_d3,
  input  logic [15:0]      coarse_select_d4,
  input  logic [3:0]       fine_select_d4,
  input  logic             round_d4,
  input  logic [2:0]       modulation_i_d5,
  input  logic [2:0]       modulation_q_d5,
  input  logic [31:0]      error_constant_d7,
  input  logic [11:0]      error_select_d8,
  output logic [31:0]      power_term_d4,
  output logic [31:0]      error_term_d10
);

  // Shift right by whole bytes, then by bits, each select one-hot
  // The byte select is registered in four copies, one for each byte of the
  // result, and the bit select in two, one for each half.
  function automatic logic [31:0] shift_bytes(input logic [31:0] value, input logic [3:0][3:0] selects);
    logic [31:0] bytes;
    bytes = '0;
    for (int position = 0; position < 32; position++) begin
      for (int step = 0; step < 4; step++) begin
        if (position + 8 * step < 32) begin
          bytes[position] = bytes[position] | (selects[position/8][step] & value[position+8*step]);
        end
      end
    end
    return bytes;
  endfunction

  function automatic logic [31:0] shift_bits(input logic [31:0] bytes, input logic [1:0][7:0] selects);
    logic [38:0] extended;
    logic [31:0] bits;
    extended = 39'(bytes);
    bits = '0;
    for (int position = 0; position < 32; position++) begin
      for (int step = 0; step < 8; step++) begin
        bits[position] = bits[position] | (selects[position/16][step] & extended[position+step]);
      end
    end
    return bits;
  endfunction

  // Booth radix-4 row of a 16-bit multiplicand for a digit {negate, two, one}
  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit);
    logic [16:0] extended;
    logic [16:0] row;
    extended = {multiplicand[15], multiplicand};
    for (int position = 0; position < 17; position++) begin
      row[position] = (digit[0] & extended[position]) | (digit[1] & (position > 0 ? extended[position-1] : 1'b0));
    end
    return row ^ {17{digit[2]}};
  endfunction

  // Rows of first x digits 0 to 5 plus second x digits 6 to 11
  function automatic logic [11:0][29:0] product_rows(input logic [15:0] first, input logic [15:0] second,
                                                     input logic [11:0][2:0] digits);
    logic [11:0][29:0] rows;
    logic [16:0]       row;
    rows = '0;
    for (int digit = 0; digit < 6; digit++) begin
      row = booth_row(first, digits[digit]);
      rows[digit] = 30'({~row[16], row[15:0]}) << (2 * digit);
      if (digit > 0) rows[digit][2*digit-2] = digits[digit-1][2];
      row = booth_row(second, digits[6+digit]);
      rows[6+digit] = 30'({~row[16], row[15:0]}) << (2 * digit);
      if (digit > 0) rows[6+digit][2*digit-2] = digits[5+digit][2];
    end
    return rows;
  endfunction

  // Sample copies, one for the products and four for the power squares
  // Nothing but these registers loads the d0 sample, because the issue unit
  // sits far from the lanes and the wire needs the whole cycle.
  logic [31:0]      sample_d1;
  logic [3:0][31:0] power_sample_d1;
  logic [31:0]      sample_d2;
  logic [31:0]      sample_product_i_d3;
  logic [31:0]      sample_product_q_d3;

  (* keep *)
  always_ff @(posedge clk) begin
    sample_d1 <= sample_d0;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : power_samples
    (* keep *)
    always_ff @(posedge clk) begin
      power_sample_d1[copy] <= sample_d0;
    end
  end

  always_ff @(posedge clk) begin
    sample_d2 <= sample_d1;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sample_product_i_d3 <= sample_d2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    sample_product_q_d3 <= sample_d2;
  end

  // Received power: square rows, then the pair and the low half of the sum
  logic [3:0][15:0] power_first;
  logic [3:0][15:0] power_second;
  logic [5:0][31:0] power_rows;
  logic [5:0][31:0] power_rows_d2;
  logic [1:0][31:0] power_pair;
  logic [16:0]      power_low_total;
  logic [15:0]      power_low_d3;
  logic             power_carry_d3;
  logic [1:0][15:0] power_high_rows_d3;
  logic [15:0]      power_high;

  for (genvar copy = 0; copy < 4; copy++) begin : power_operands
    assign power_first[copy] = power_sample_d1[copy][31:16];
    assign power_second[copy] = power_sample_d1[copy][15:0];
  end

  rfha_square_sum #(.OUTPUTS(6)) u_power_square (
    .first    (power_first),
    .second   (power_second),
    .constant (power_constant_d1),
    .reduced  (power_rows)
  );

  always_ff @(posedge clk) begin
    power_rows_d2 <= power_rows;
  end

  rfha_compressor #(.WIDTH(32), .INPUTS(6), .OUTPUTS(2)) u_power_pair (
    .rows    (power_rows_d2),
    .reduced (power_pair)
  );

  assign power_low_total = {1'b0, power_pair[0][15:0]} + {1'b0, power_pair[1][15:0]};

  always_ff @(posedge clk) begin
    power_low_d3 <= power_low_total[15:0];
    power_carry_d3 <= power_low_total[16];
    power_high_rows_d3[0] <= power_pair[0][31:16];
    power_high_rows_d3[1] <= power_pair[1][31:16];
  end

  assign power_high = power_high_rows_d3[0] + power_high_rows_d3[1] + 16'(power_carry_d3);

  // Scale the power by the rounding shift
  logic [3:0][3:0] power_byte_select_d3;
  logic [1:0][7:0] power_bit_select_d3;

  for (genvar copy = 0; copy < 4; copy++) begin : power_byte_selects
    (* keep *)
    always_ff @(posedge clk) begin
      power_byte_select_d3[copy] <= power_select_d2[11:8];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : power_bit_selects
    (* keep *)
    always_ff @(posedge clk) begin
      power_bit_select_d3[copy] <= power_select_d2[7:0];
    end
  end

  assign power_term_d4 = shift_bits(shift_bytes({power_high, power_low_d3}, power_byte_select_d3),
                                    power_bit_select_d3);

  // Recoded coefficient registers, one copy per product
  logic             coefficient_clk;
  logic [11:0][2:0] coefficient_i_d3;
  logic [11:0][2:0] coefficient_q_d3;

  rfha_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load_d2),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  (* keep *)
  always_ff @(posedge coefficient_clk) begin
    coefficient_i_d3 <= coefficient_i_d2;
  end

  (* keep *)
  always_ff @(posedge coefficient_clk) begin
    coefficient_q_d3 <= coefficient_q_d2;
  end

  // Equalizer product rows: P_I = yI*qI - yQ*qQ and P_Q = yI*qQ + yQ*qI
  logic [12:0][29:0] product_i_rows;
  logic [12:0][29:0] product_q_rows;

  assign product_i_rows = {product_constant_i_d3,
                           product_rows(sample_product_i_d3[31:16], sample_product_i_d3[15:0], coefficient_i_d3)};
  assign product_q_rows = {product_constant_q_d3,
                           product_rows(sample_product_q_d3[31:16], sample_product_q_d3[15:0], coefficient_q_d3)};

  // Product rows to four, then to two and the sum
  // The Booth rows and three carry-save levels fill d4, and the last two
  // levels share d5 with the carry-propagate add.
  logic [3:0][29:0] product_i_partial;
  logic [3:0][29:0] product_q_partial;
  logic [3:0][29:0] product_i_rows_d4;
  logic [3:0][29:0] product_q_rows_d4;
  logic [1:0][29:0] product_i_pair;
  logic [1:0][29:0] product_q_pair;
  logic [29:0]      product_i_total;
  logic [29:0]      product_q_total;
  logic [29:0]      product_i_d5;
  logic [29:0]      product_q_d5;
  logic [2:0]       product_sign_i_d5;
  logic [2:0]       product_sign_q_d5;

  rfha_compressor #(.WIDTH(30), .INPUTS(13), .OUTPUTS(4)) u_product_i_rows (
    .rows    (product_i_rows),
    .reduced (product_i_partial)
  );

  rfha_compressor #(.WIDTH(30), .INPUTS(13), .OUTPUTS(4)) u_product_q_rows (
    .rows    (product_q_rows),
    .reduced (product_q_partial)
  );

  always_ff @(posedge clk) begin
    product_i_rows_d4 <= product_i_partial;
    product_q_rows_d4 <= product_q_partial;
  end

  rfha_compressor #(.WIDTH(30), .INPUTS(4), .OUTPUTS(2)) u_product_i_pair (
    .rows    (product_i_rows_d4),
    .reduced (product_i_pair)
  );

  rfha_compressor #(.WIDTH(30), .INPUTS(4), .OUTPUTS(2)) u_product_q_pair (
    .rows    (product_q_rows_d4),
    .reduced (product_q_pair)
  );

  assign product_i_total = product_i_pair[0] + product_i_pair[1];
  assign product_q_total = product_q_pair[0] + product_q_pair[1];

  always_ff @(posedge clk) begin
    product_i_d5 <= product_i_total;
    product_q_d5 <= product_q_total;
  end

  // Sign copies for the shift's sign fill and its clamp
  for (genvar copy = 0; copy < 3; copy++) begin : product_signs
    (* keep *)
    always_ff @(posedge clk) begin
      product_sign_i_d5[copy] <= product_i_total[29];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      product_sign_q_d5[copy] <= product_q_total[29];
    end
  end

  // Exponent selects, one register set per component
  logic [15:0] coarse_select_i_d5;
  logic [15:0] coarse_select_q_d5;
  logic [3:0]  fine_select_i_d5;
  logic [3:0]  fine_select_q_d5;
  logic [3:0]  fine_select_upper_i_d5;
  logic [3:0]  fine_select_upper_q_d5;
  logic        round_i_d5;
  logic        round_q_d5;

  (* keep *)
  always_ff @(posedge clk) begin
    coarse_select_i_d5 <= coarse_select_d4;
    fine_select_i_d5 <= fine_select_d4;
    round_i_d5 <= round_d4;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    coarse_select_q_d5 <= coarse_select_d4;
    fine_select_q_d5 <= fine_select_d4;
    round_q_d5 <= round_d4;
  end

  // Fine select copies for the upper byte of each shift
  (* keep *)
  always_ff @(posedge clk) begin
    fine_select_upper_i_d5 <= fine_select_d4;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fine_select_upper_q_d5 <= fine_select_d4;
  end

  // Shift by the exponent, clamp to 16 bits and place against the grid
  logic [15:0] shifted_i_d6;
  logic [15:0] shifted_q_d6;
  logic        borrow_i_d6;
  logic        borrow_q_d6;
  logic        low_borrow_i_d6;
  logic        low_borrow_q_d6;
  logic        above_i_d6;
  logic        above_q_d6;
  logic        below_i_d6;
  logic        below_q_d6;
  logic [7:0]  upper_above_i_d6;
  logic [7:0]  upper_above_q_d6;
  logic [7:0]  upper_below_i_d6;
  logic [7:0]  upper_below_q_d6;
  logic [7:0]  upper_below_borrow_i_d6;
  logic [7:0]  upper_below_borrow_q_d6;

  rfha_lane_shift u_shift_i (
    .clk                   (clk),
    .product_d5            (product_i_d5),
    .sign_d5               (product_sign_i_d5),
    .coarse_select_d5      (coarse_select_i_d5),
    .fine_select_d5        (fine_select_i_d5),
    .fine_select_upper_d5  (fine_select_upper_i_d5),
    .round_d5              (round_i_d5),
    .level_d5              (modulation_i_d5),
    .shifted_d6            (shifted_i_d6),
    .borrow_d6             (borrow_i_d6),
    .low_borrow_d6         (low_borrow_i_d6),
    .above_d6              (above_i_d6),
    .below_d6              (below_i_d6),
    .upper_above_d6        (upper_above_i_d6),
    .upper_below_d6        (upper_below_i_d6),
    .upper_below_borrow_d6 (upper_below_borrow_i_d6)
  );

  rfha_lane_shift u_shift_q (
    .clk                   (clk),
    .product_d5            (product_q_d5),
    .sign_d5               (product_sign_q_d5),
    .coarse_select_d5      (coarse_select_q_d5),
    .fine_select_d5        (fine_select_q_d5),
    .fine_select_upper_d5  (fine_select_upper_q_d5),
    .round_d5              (round_q_d5),
    .level_d5              (modulation_q_d5),
    .shifted_d6            (shifted_q_d6),
    .borrow_d6             (borrow_q_d6),
    .low_borrow_d6         (low_borrow_q_d6),
    .above_d6              (above_q_d6),
    .below_d6              (below_q_d6),
    .upper_above_d6        (upper_above_q_d6),
    .upper_below_d6        (upper_below_q_d6),
    .upper_below_borrow_d6 (upper_below_borrow_q_d6)
  );

  // Slice to the constellation grid and form the error
  // The slicer works on the shifted value less the tie borrow, which it
  // takes off in its own subtractions so that no increment stage is needed.
  // The shift stage places the value against the grid and forms the upper
  // byte for a value above the grid and for one below it, with and without
  // the low borrow, so this stage only chooses. The modulation arrives as a
  // thermometer {at least 3, 2, 1}.
  function automatic logic [15:0] slice_error(input logic [15:0] value, input logic borrow,
                                              input logic low_borrow, input logic above, input logic below,
                                              input logic [7:0] upper_above, input logic [7:0] upper_below,
                                              input logic [7:0] upper_below_borrow);
    logic [7:0] low;
    logic       ninth;
    logic [7:0] upper;
    low = value[7:0] - 8'(borrow);
    ninth = value[8] ^ low_borrow;
    if (above) begin
      upper = upper_above;
    end else if (below) begin
      upper = low_borrow ? upper_below_borrow : upper_below;
    end else begin
      upper = {8{~ninth}};
    end
    return {upper, low};
  endfunction

  logic [15:0]      error_i;
  logic [15:0]      error_q;
  logic [5:0][15:0] error_i_d7;
  logic [5:0][15:0] error_q_d7;
  logic             error_sign_i_d7;
  logic             error_sign_q_d7;
  logic [1:0][7:0]  error_negates_i_d7;
  logic [1:0][7:0]  error_negates_q_d7;

  assign error_i = slice_error(shifted_i_d6, borrow_i_d6, low_borrow_i_d6, above_i_d6, below_i_d6,
                               upper_above_i_d6, upper_below_i_d6, upper_below_borrow_i_d6);
  assign error_q = slice_error(shifted_q_d6, borrow_q_d6, low_borrow_q_d6, above_q_d6, below_q_d6,
                               upper_above_q_d6, upper_below_q_d6, upper_below_borrow_q_d6);

  // Negate flag of each Booth digit, the odd bits of the value
  function automatic logic [7:0] square_negates(input logic [15:0] value);
    logic [7:0] negates;
    for (int digit = 0; digit < 8; digit++) begin
      negates[digit] = value[2*digit+1];
    end
    return negates;
  endfunction

  // Error copies for the Booth square
  // Copy 0 of the value feeds rows 0 to 3 and copy 1 rows 4 to 7. Copies 2
  // to 5 feed the recoding for a quarter of the bits of each row, because
  // synthesis repeats the recoding at every row bit. The sign fills the top
  // bit of every row, and copy 0 of the negate flags inverts bits 0 to 8 of
  // each row, copy 1 the rest.
  for (genvar copy = 0; copy < 6; copy++) begin : error_copies
    (* keep *)
    always_ff @(posedge clk) begin
      error_i_d7[copy] <= error_i;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      error_q_d7[copy] <= error_q;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : negate_copies
    (* keep *)
    always_ff @(posedge clk) begin
      error_negates_i_d7[copy] <= square_negates(error_i);
    end

    (* keep *)
    always_ff @(posedge clk) begin
      error_negates_q_d7[copy] <= square_negates(error_q);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    error_sign_i_d7 <= error_i[15];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    error_sign_q_d7 <= error_q[15];
  end

  // Booth radix-4 digits {two, one} of the error
  function automatic logic [7:0][1:0] square_digits(input logic [15:0] value);
    logic [7:0][1:0] digits;
    logic [2:0]      window;
    for (int digit = 0; digit < 8; digit++) begin
      window = {value[2*digit+1], value[2*digit], digit > 0 ? value[2*digit-1] : 1'b0};
      digits[digit][0] = window[1] ^ window[0];
      digits[digit][1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    end
    return digits;
  endfunction

  // Error power: Booth rows of both squares to eight, then to two
  // Row k holds digit k times the value as {~sign, 16 bits}, with the
  // negate of digit k - 1 in its free bit 2k - 2. The constant row holds the
  // sign extension of all sixteen rows, and the negates of both last
  // digits, at 2^14, come in their own row as a sum and a carry.
  function automatic logic [7:0][31:0] booth_square_rows(input logic [5:0][15:0] values, input logic sign,
                                                         input logic [1:0][7:0] negates);
    logic [3:0][7:0][1:0] digits;
    logic [7:0][31:0]     rows;
    logic [16:0]          extended;
    logic [16:0]          row;
    int                   quarter;
    for (int copy = 0; copy < 4; copy++) begin
      digits[copy] = square_digits(values[2+copy]);
    end
    for (int digit = 0; digit < 8; digit++) begin
      extended = {sign, values[digit < 4 ? 0 : 1]};
      for (int position = 0; position < 17; position++) begin
        quarter = position < 5 ? 0 : position < 9 ? 1 : position < 13 ? 2 : 3;
        row[position] = ((digits[quarter][digit][0] & extended[position])
                         | (digits[quarter][digit][1] & (position > 0 ? extended[position-1] : 1'b0)))
                      ^ negates[position < 9 ? 0 : 1][digit];
      end
      rows[digit] = 32'({~row[16], row[15:0]}) << (2 * digit);
      if (digit > 0) rows[digit][2*digit-2] = negates[0][digit-1];
    end
    return rows;
  endfunction

  logic [17:0][31:0] error_rows;
  logic [7:0][31:0]  error_reduced;
  logic [7:0][31:0]  error_rows_d8;
  logic [1:0][31:0]  error_pair;
  logic [31:0]       error_last_negates;

  assign error_last_negates = {16'd0, error_negates_i_d7[1][7] & error_negates_q_d7[1][7],
                               error_negates_i_d7[1][7] ^ error_negates_q_d7[1][7], 14'd0};
  assign error_rows = {error_constant_d7, error_last_negates,
                       booth_square_rows(error_q_d7, error_sign_q_d7, error_negates_q_d7),
                       booth_square_rows(error_i_d7, error_sign_i_d7, error_negates_i_d7)};

  rfha_compressor #(.WIDTH(32), .INPUTS(18), .OUTPUTS(8)) u_error_square (
    .rows    (error_rows),
    .reduced (error_reduced)
  );

  always_ff @(posedge clk) begin
    error_rows_d8 <= error_reduced;
  end

  rfha_compressor #(.WIDTH(32), .INPUTS(8), .OUTPUTS(2)) u_error_pair (
    .rows    (error_rows_d8),
    .reduced (error_pair)
  );

  // Add the pair in two halves a cycle apart
  // The low 16 bits and their carry are added in d9 behind the last
  // carry-save levels, the high 16 bits in d10 in front of the scaling.
  logic [16:0]      error_low_total;
  logic [15:0]      error_low_d9;
  logic             error_carry_d9;
  logic [1:0][15:0] error_high_rows_d9;
  logic [15:0]      error_high;

  assign error_low_total = {1'b0, error_pair[0][15:0]} + {1'b0, error_pair[1][15:0]};

  always_ff @(posedge clk) begin
    error_low_d9 <= error_low_total[15:0];
    error_carry_d9 <= error_low_total[16];
    error_high_rows_d9[0] <= error_pair[0][31:16];
    error_high_rows_d9[1] <= error_pair[1][31:16];
  end

  assign error_high = error_high_rows_d9[0] + error_high_rows_d9[1] + 16'(error_carry_d9);

  // Scale the error power by the rounding shift
  logic [3:0][3:0] error_byte_select_d9;
  logic [1:0][7:0] error_bit_select_d9;

  for (genvar copy = 0; copy < 4; copy++) begin : error_byte_selects
    (* keep *)
    always_ff @(posedge clk) begin
      error_byte_select_d9[copy] <= error_select_d8[11:8];
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : error_bit_selects
    (* keep *)
    always_ff @(posedge clk) begin
      error_bit_select_d9[copy] <= error_select_d8[7:0];
    end
  end

  assign error_term_d10 = shift_bits(shift_bytes({error_high, error_low_d9}, error_byte_select_d9),
                                     error_bit_select_d9);

endmodule
