// Exponent shift of the equalizer product
module rfha_lane_shift (
  input  logic        clk,
  input  logic [29:0] product_d5,
  input  logic [2:0]  sign_d5,
  input  logic [15:0] coarse_select_d5,
  input  logic [3:0]  fine_select_d5,
  input  logic [3:0]  fine_select_upper_d5,
  input  logic        round_d5,
  input  logic [2:0]  level_d5,
  output logic [15:0] shifted_d6,
  output logic        borrow_d6,
  output logic        low_borrow_d6,
  output logic        above_d6,
  output logic        below_d6,
  output logic [7:0]  upper_above_d6,
  output logic [7:0]  upper_below_d6,
  output logic [7:0]  upper_below_borrow_d6
);

  // The product already holds the rounding constant 2^(x-9), so the value
  // is the product times 2^8, shifted right by x with the sign filled in.
  // Three copies of the product's sign fill the low and the high bits of
  // the coarse step and drive the clamp and the flags.
  // A negative tie rounds one too high here. The borrow flag marks it, and
  // the slicer takes it off. The low borrow flag tells the slicer whether
  // the borrow reaches bit 8 of the value, and the grid flags whether the
  // value lies above or below the grid of the level. The slicer's upper
  // byte is also formed here for each case.
  logic [37:0] scaled;
  logic [78:0] extended_low;
  logic [78:0] extended_high;

  assign scaled = {product_d5, 8'd0};
  assign extended_low = {{41{sign_d5[0]}}, scaled};
  assign extended_high = {{41{sign_d5[1]}}, scaled};

  // Shift by x[5:2] in steps of four, keeping the 19 bits that the last step needs
  logic [18:0] coarse;

  always_comb begin
    coarse = '0;
    for (int step = 0; step < 16; step++) begin
      coarse = coarse | ({19{coarse_select_d5[step]}}
                         & {extended_high[4*step+10 +: 9], extended_low[4*step +: 10]});
    end
  end

  // Flags of the bits that this step drops: the upper ones all copies of the
  // sign, and the lower ones all zero
  logic [15:0] upper_steps;
  logic [15:0] lower_steps;

  for (genvar step = 0; step < 16; step++) begin : steps
    if (10 + 4 * step <= 29) begin : upper_part
      assign upper_steps[step] = &product_d5[29:10+4*step] | ~|product_d5[29:10+4*step];
    end else begin : upper_none
      assign upper_steps[step] = 1'b1;
    end
    if (step < 3) begin : lower_none
      assign lower_steps[step] = 1'b1;
    end else if (4 * step - 9 <= 29) begin : lower_part
      assign lower_steps[step] = ~|product_d5[4*step-9:0];
    end else begin : lower_all
      assign lower_steps[step] = ~|product_d5;
    end
  end

  // Range flags of the coarse step, found from the product beside it
  logic        sign;
  logic        upper_fits;
  logic        lower_zero;
  logic        product_zero;

  assign sign = sign_d5[2];
  assign upper_fits = ~|(coarse_select_d5 & ~upper_steps);
  assign lower_zero = ~|(coarse_select_d5 & ~lower_steps);
  assign product_zero = ~|product_d5;

  // Shift by x[1:0], the upper byte steered by its own select copy
  logic [3:0][15:0] fine_steps;
  logic [3:0]       top_steps;
  logic [3:0]       tail_steps;

  for (genvar step = 0; step < 4; step++) begin : fine
    assign fine_steps[step] = {{8{fine_select_upper_d5[step]}} & coarse[step+8 +: 8],
                               {8{fine_select_d5[step]}} & coarse[step +: 8]};
    assign top_steps[step] = fine_select_d5[step] & (&coarse[18:15+step] | ~|coarse[18:15+step]);
    if (step == 0) begin : whole
      assign tail_steps[step] = fine_select_d5[step];
    end else begin : part
      assign tail_steps[step] = fine_select_d5[step] & ~|coarse[step-1:0];
    end
  end

  logic [15:0] shifted;

  assign shifted = fine_steps[0] | fine_steps[1] | fine_steps[2] | fine_steps[3];

  // Test the low 8 and 9 bits of each fine step for zero
  logic [3:0] low_zero_steps;
  logic [3:0] edge_zero_steps;

  for (genvar step = 0; step < 4; step++) begin : zero_tests
    assign low_zero_steps[step] = fine_select_d5[step] & ~|coarse[step +: 8];
    assign edge_zero_steps[step] = fine_select_d5[step] & ~|coarse[step +: 9];
  end

  // Clamp to 16 bits and find the negative ties
  // A borrow never comes with an overflow, so the zero tests can use the
  // value before the clamp.
  logic overflow;
  logic at_minimum;
  logic tie;
  logic borrow;
  logic edge_borrow;

  assign overflow = ~(upper_fits & |top_steps);
  assign at_minimum = sign & (overflow | ~|shifted[14:0]);
  assign tie = round_d5 & lower_zero & |tail_steps & (sign | product_zero);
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

  assign above = ~shifted[15] & (|shifted[14:12] | (~level_d5[2] & shifted[11]) | (~level_d5[1] & shifted[10])
                                 | (~level_d5[0] & shifted[9]));
  assign negative_inside = &shifted[14:12] & (level_d5[2] | shifted[11]) & (level_d5[1] | shifted[10])
                         & (level_d5[0] | shifted[9]);
  assign at_bound = shifted[15] & &shifted[14:12] & (shifted[11] ^ level_d5[2]) & (shifted[10] ^ level_d5[1])
                  & (shifted[9] ^ level_d5[0]);
  assign below = (shifted[15] & ~negative_inside) | (edge_borrow & at_bound);

  // Form the upper byte of the error above and below the grid
  // The sums are taken on the unclamped value beside the clamp. A clamped
  // value has no borrow, and its upper byte is 8'h7f above the grid or
  // 8'h80 below it.
  logic [7:0] bound;
  logic [7:0] upper_above;
  logic [7:0] upper_below;
  logic [7:0] upper_below_borrow;

  assign bound = {4'd0, level_d5, 1'b1};
  assign upper_above = overflow ? 8'h7f - bound : shifted[15:8] - bound;
  assign upper_below = overflow ? 8'h80 + bound : shifted[15:8] + bound;
  assign upper_below_borrow = shifted[15:8] + {4'd0, level_d5, 1'b0};

  always_ff @(posedge clk) begin
    upper_above_d6 <= upper_above;
    upper_below_d6 <= upper_below;
    upper_below_borrow_d6 <= upper_below_borrow;
  end

  always_ff @(posedge clk) begin
    shifted_d6 <= overflow ? {sign, {15{~sign}}} : shifted;
    borrow_d6 <= borrow;
    low_borrow_d6 <= borrow & |low_zero_steps;
    above_d6 <= overflow ? ~sign : above;
    below_d6 <= overflow ? sign : below;
  end

endmodule
