// Exponent shift of the equalizer product
module rfha_lane_shift (
  input  logic        clk,
  input  logic [29:0] product_d6,
  input  logic [15:0] coarse_select_d6,
  input  logic [3:0]  fine_select_d7,
  input  logic        round_d7,
  input  logic [2:0]  level_d7,
  output logic [15:0] shifted_d8,
  output logic        borrow_d8,
  output logic        low_borrow_d8,
  output logic        above_d8,
  output logic        below_d8
);

  // The product already holds the rounding constant 2^(x-9), so the value
  // is the product times 2^8, shifted right by x with the sign filled in.
  // A negative tie rounds one too high here. borrow_d8 marks it, and the
  // slicer takes it off. The two further flags tell the slicer whether the
  // borrow reaches bit 8 or bit 9 of the value, found here beside the fine
  // step to keep the zero tests out of the slicer stage.
  logic [37:0] scaled;
  logic [78:0] extended;

  assign scaled = {product_d6, 8'd0};
  assign extended = {{41{product_d6[29]}}, scaled};

  // Shift by x[5:2] in steps of four, keeping the 19 bits that the last step needs
  logic [18:0] coarse;

  always_comb begin
    coarse = '0;
    for (int step = 0; step < 16; step++) begin
      coarse = coarse | ({19{coarse_select_d6[step]}} & extended[4*step +: 19]);
    end
  end

  // Flags of the bits that this step drops: the upper ones all copies of the
  // sign, and the lower ones all zero
  logic [15:0] upper_steps;
  logic [15:0] lower_steps;

  for (genvar step = 0; step < 16; step++) begin : steps
    if (10 + 4 * step <= 29) begin : upper_part
      assign upper_steps[step] = &product_d6[29:10+4*step] | ~|product_d6[29:10+4*step];
    end else begin : upper_none
      assign upper_steps[step] = 1'b1;
    end
    if (step < 3) begin : lower_none
      assign lower_steps[step] = 1'b1;
    end else if (4 * step - 9 <= 29) begin : lower_part
      assign lower_steps[step] = ~|product_d6[4*step-9:0];
    end else begin : lower_all
      assign lower_steps[step] = ~|product_d6;
    end
  end

  logic [18:0] coarse_d7;
  logic        sign_d7;
  logic        upper_fits_d7;
  logic        lower_zero_d7;
  logic        product_zero_d7;

  always_ff @(posedge clk) begin
    coarse_d7 <= coarse;
    sign_d7 <= product_d6[29];
    upper_fits_d7 <= ~|(coarse_select_d6 & ~upper_steps);
    lower_zero_d7 <= ~|(coarse_select_d6 & ~lower_steps);
    product_zero_d7 <= ~|product_d6;
  end

  // Shift by x[1:0]
  logic [3:0][15:0] fine_steps;
  logic [3:0]       top_steps;
  logic [3:0]       tail_steps;

  for (genvar step = 0; step < 4; step++) begin : fine
    assign fine_steps[step] = {16{fine_select_d7[step]}} & coarse_d7[step +: 16];
    assign top_steps[step] = fine_select_d7[step] & (&coarse_d7[18:15+step] | ~|coarse_d7[18:15+step]);
    if (step == 0) begin : whole
      assign tail_steps[step] = fine_select_d7[step];
    end else begin : part
      assign tail_steps[step] = fine_select_d7[step] & ~|coarse_d7[step-1:0];
    end
  end

  logic [15:0] shifted;

  assign shifted = fine_steps[0] | fine_steps[1] | fine_steps[2] | fine_steps[3];

  // Test the low 8 and 9 bits of each fine step for zero
  logic [3:0] low_zero_steps;
  logic [3:0] edge_zero_steps;

  for (genvar step = 0; step < 4; step++) begin : zero_tests
    assign low_zero_steps[step] = fine_select_d7[step] & ~|coarse_d7[step +: 8];
    assign edge_zero_steps[step] = fine_select_d7[step] & ~|coarse_d7[step +: 9];
  end

  // Clamp to 16 bits and find the negative ties
  // A borrow never comes with an overflow, so the zero tests can use the
  // value before the clamp.
  logic overflow;
  logic at_minimum;
  logic tie;
  logic borrow;
  logic edge_borrow;

  assign overflow = ~(upper_fits_d7 & |top_steps);
  assign at_minimum = sign_d7 & (overflow | ~|shifted[14:0]);
  assign tie = round_d7 & lower_zero_d7 & |tail_steps & (sign_d7 | product_zero_d7);
  assign borrow = tie & ~at_minimum;
  assign edge_borrow = borrow & |edge_zero_steps;

  // Place the value against the grid of the level {at least 3, 2, 1}
  // A clamped value lies above the grid when positive and below it when
  // negative, so the flags of the unclamped value only need that override.
  // A borrow that reaches bit 9 moves a value on the lower bound below it.
  logic above;
  logic negative_inside;
  logic at_bound;
  logic below;

  assign above = ~shifted[15] & (|shifted[14:12] | (~level_d7[2] & shifted[11]) | (~level_d7[1] & shifted[10])
                                 | (~level_d7[0] & shifted[9]));
  assign negative_inside = &shifted[14:12] & (level_d7[2] | shifted[11]) & (level_d7[1] | shifted[10])
                         & (level_d7[0] | shifted[9]);
  assign at_bound = shifted[15] & &shifted[14:12] & (shifted[11] ^ level_d7[2]) & (shifted[10] ^ level_d7[1])
                  & (shifted[9] ^ level_d7[0]);
  assign below = (shifted[15] & ~negative_inside) | (edge_borrow & at_bound);

  always_ff @(posedge clk) begin
    shifted_d8 <= overflow ? {sign_d7, {15{~sign_d7}}} : shifted;
    borrow_d8 <= borrow;
    low_borrow_d8 <= borrow & |low_zero_steps;
    above_d8 <= overflow ? ~sign_d7 : above;
    below_d8 <= overflow ? sign_d7 : below;
  end

endmodule
