// Reference PRB correlation with the stored pattern
module rfha_correlator #(
  parameter int LANES = 3,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  rfha_pkg::beat_tag_t           d0_tag,
  input  rfha_pkg::beat_tag_t           d0_control_tag,
  input  logic [LANES-1:0][31:0]        d0_samples,
  input  logic [INDEX_WIDTH-1:0]        entry_index,
  input  logic                          pattern_write_valid,
  output logic                          pattern_write_ready,
  input  logic [7:0]                    pattern_write_addr,
  input  logic [63:0]                   pattern_write_data,
  output logic                          sum_valid,
  output logic [INDEX_WIDTH-1:0]        sum_index,
  output logic signed [20:0]            sum_re,
  output logic signed [20:0]            sum_im,
  output logic [1:0][4:0]               sum_negative
);

  localparam int BEAT_BITS = 2 * LANES;

  // Find reference beats in d0, for the pattern RAM from d0_tag and for the
  // beat controls from d0_control_tag
  // Both carry the same d0 fields from separate register copies, which
  // share out the loads of the beat decode.
  logic reference_beat;
  logic first_beat;
  logic second_beat;
  logic control_beat;
  logic control_first;

  assign reference_beat = d0_tag.valid && d0_tag.reference;
  assign first_beat = reference_beat && d0_tag.beat == 2'd0;
  assign second_beat = reference_beat && d0_tag.beat == 2'd1;
  assign control_beat = d0_control_tag.valid && d0_control_tag.reference;
  assign control_first = control_beat && d0_control_tag.beat == 2'd0;

  // Locate the PRB's pattern bits (word 3p/8, byte 3p mod 8)
  logic [9:0]  prb_times_three;
  logic [2:0]  byte_times_three;
  logic [6:0]  window_position;

  assign prb_times_three = {d0_tag.prb, 1'b0} + {1'b0, d0_tag.prb};
  assign byte_times_three = {d0_control_tag.prb[1:0], 1'b0} + d0_control_tag.prb[2:0];
  assign window_position = {1'b0, byte_times_three, 3'b000} + 7'(BEAT_BITS * d0_control_tag.beat);

  // Read two pattern words per reference PRB and write in free cycles
  logic        pattern_enable;
  logic        pattern_write;
  logic [7:0]  pattern_address;
  logic [63:0] pattern_data;
  logic [63:0] pattern_read_data;
  logic        pattern_accept;

  assign pattern_write_ready = !rst && !first_beat && !second_beat;
  assign pattern_accept = pattern_write_valid && pattern_write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_enable <= 1'b0;
      pattern_write <= 1'b0;
    end else begin
      pattern_enable <= first_beat || second_beat || pattern_accept;
      pattern_write <= pattern_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      pattern_address <= {d0_tag.pattern_set, prb_times_three[9:3]};
    end else if (second_beat) begin
      pattern_address <= pattern_address + 8'd1;
    end else if (pattern_accept) begin
      pattern_address <= pattern_write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (pattern_accept) begin
      pattern_data <= pattern_write_data;
    end
  end

  rfha_sram_256x64 u_pattern (
    .clk        (clk),
    .enable     (pattern_enable),
    .write      (pattern_write),
    .address    (pattern_address),
    .write_data (pattern_data),
    .read_data  (pattern_read_data)
  );

  // Register both pattern words
  logic        low_read_q1;
  logic        low_read_q2;
  logic        high_read_q1;
  logic        high_read_q2;
  logic [63:0] pattern_low;
  logic [15:0] pattern_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_read_q1 <= 1'b0;
      low_read_q2 <= 1'b0;
      high_read_q1 <= 1'b0;
      high_read_q2 <= 1'b0;
    end else begin
      low_read_q1 <= first_beat;
      low_read_q2 <= low_read_q1;
      high_read_q1 <= second_beat;
      high_read_q2 <= high_read_q1;
    end
  end

  // Copy the load enables, one for each byte of the pattern words
  logic [7:0] low_read_copy_q2;
  logic [1:0] high_read_copy_q2;

  for (genvar part = 0; part < 8; part++) begin : g_low_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        low_read_copy_q2[part] <= 1'b0;
      end else begin
        low_read_copy_q2[part] <= low_read_q1;
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_high_read_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        high_read_copy_q2[part] <= 1'b0;
      end else begin
        high_read_copy_q2[part] <= high_read_q1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      if (low_read_copy_q2[part]) begin
        pattern_low[8 * part +: 8] <= pattern_read_data[8 * part +: 8];
      end
    end
    for (int part = 0; part < 2; part++) begin
      if (high_read_copy_q2[part]) begin
        pattern_high[8 * part +: 8] <= pattern_read_data[8 * part +: 8];
      end
    end
  end

  // Carry the beat controls down the pipeline
  typedef struct packed {
    logic                   first;
    logic                   last;
    logic [6:0]             position;
    logic [INDEX_WIDTH-1:0] index;
  } beat_control_t;

  logic          valid_r1, valid_r2, valid_r3, valid_r4, valid_r5;
  beat_control_t control_r1, control_r2, control_r3, control_r4, control_r5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_r1 <= 1'b0;
      valid_r2 <= 1'b0;
      valid_r3 <= 1'b0;
      valid_r4 <= 1'b0;
      valid_r5 <= 1'b0;
    end else begin
      valid_r1 <= control_beat;
      valid_r2 <= valid_r1;
      valid_r3 <= valid_r2;
      valid_r4 <= valid_r3;
      valid_r5 <= valid_r4;
    end
  end

  always_ff @(posedge clk) begin
    if (control_beat) begin
      control_r1.first <= control_first;
      control_r1.last <= d0_control_tag.last_beat;
      control_r1.position <= window_position;
      control_r1.index <= control_first ? entry_index : control_r1.index;
    end
    control_r2 <= control_r1;
    control_r3 <= control_r2;
    control_r4 <= control_r3;
    control_r5 <= control_r4;
  end

  // Delay the samples until the pattern words are in
  logic                       clock_r1, clock_r2, clock_r3, clock_r4;
  logic [LANES-1:0][31:0]     samples_r1;
  logic [LANES-1:0][31:0]     samples_r2;
  logic signed [16:0]         plus_r3 [LANES];
  logic signed [16:0]         minus_r3 [LANES];

  rfha_clock_gate u_gate_r1 (.clk(clk), .enable(control_beat), .test_enable(scan_en), .gated_clk(clock_r1));
  rfha_clock_gate u_gate_r2 (.clk(clk), .enable(valid_r1), .test_enable(scan_en), .gated_clk(clock_r2));
  rfha_clock_gate u_gate_r3 (.clk(clk), .enable(valid_r2), .test_enable(scan_en), .gated_clk(clock_r3));
  rfha_clock_gate u_gate_r4 (.clk(clk), .enable(valid_r3), .test_enable(scan_en), .gated_clk(clock_r4));

  always_ff @(posedge clock_r1) begin
    samples_r1 <= d0_samples;
  end

  always_ff @(posedge clock_r2) begin
    samples_r2 <= samples_r1;
  end

  // Form I + Q and I - Q of every RE
  always_ff @(posedge clock_r3) begin
    for (int lane = 0; lane < LANES; lane++) begin
      plus_r3[lane] <= 17'($signed(samples_r2[lane][31:16])) + 17'($signed(samples_r2[lane][15:0]));
      minus_r3[lane] <= 17'($signed(samples_r2[lane][31:16])) - 17'($signed(samples_r2[lane][15:0]));
    end
  end

  // Pick the beat's pattern bits
  // The shifter is written level by level, and each group of 8 bits of a
  // level takes its select from its own copy of the position.
  logic [79:0]          pattern_window;
  logic [BEAT_BITS-1:0] pattern_bits;
  logic [9:0][6:0]      position_copy_r3;
  logic [79:0]          window_level [8];

  for (genvar slice = 0; slice < 10; slice++) begin : g_position_copy
    (* keep *)
    always_ff @(posedge clk) begin
      position_copy_r3[slice] <= control_r2.position;
    end
  end

  assign pattern_window = {pattern_high, pattern_low};

  always_comb begin
    window_level[0] = pattern_window;
    for (int level = 0; level < 7; level++) begin
      for (int bit_index = 0; bit_index < 80; bit_index++) begin
        logic shifted_bit;
        shifted_bit = bit_index + (1 << level) < 80 ? window_level[level][bit_index + (1 << level)] : 1'b0;
        window_level[level + 1][bit_index] = position_copy_r3[bit_index / 8][level] ? shifted_bit
                                                                                     : window_level[level][bit_index];
      end
    end
  end

  assign pattern_bits = window_level[7][BEAT_BITS-1:0];

  // Multiply by the conjugate pattern, which adds +-(I+Q) or +-(I-Q) to each part
  logic [16:0]      term_re [LANES];
  logic [16:0]      term_im [LANES];
  logic [LANES-1:0] negate_re;
  logic [LANES-1:0] negate_im;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      negate_re[lane] = pattern_bits[2 * lane];
      negate_im[lane] = !pattern_bits[2 * lane + 1];
      if (pattern_bits[2 * lane] == pattern_bits[2 * lane + 1]) begin
        term_re[lane] = plus_r3[lane] ^ {17{negate_re[lane]}};
        term_im[lane] = minus_r3[lane] ^ {17{negate_im[lane]}};
      end else begin
        term_re[lane] = minus_r3[lane] ^ {17{negate_re[lane]}};
        term_im[lane] = plus_r3[lane] ^ {17{negate_im[lane]}};
      end
    end
  end

  logic [16:0]      term_re_r4 [LANES];
  logic [16:0]      term_im_r4 [LANES];
  logic [LANES-1:0] negate_re_r4;
  logic [LANES-1:0] negate_im_r4;

  always_ff @(posedge clock_r4) begin
    term_re_r4 <= term_re;
    term_im_r4 <= term_im;
    negate_re_r4 <= negate_re;
    negate_im_r4 <= negate_im;
  end

  // Sum the beat, adding the bits that complete each two's complement
  logic signed [19:0] beat_re;
  logic signed [19:0] beat_im;
  logic signed [19:0] beat_re_r5;
  logic signed [19:0] beat_im_r5;

  always_comb begin
    beat_re = '0;
    beat_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_re = beat_re + 20'($signed(term_re_r4[lane])) + 20'(negate_re_r4[lane]);
      beat_im = beat_im + 20'($signed(term_im_r4[lane])) + 20'(negate_im_r4[lane]);
    end
  end

  logic clock_r5;

  rfha_clock_gate u_gate_r5 (.clk(clk), .enable(valid_r4), .test_enable(scan_en), .gated_clk(clock_r5));

  always_ff @(posedge clock_r5) begin
    beat_re_r5 <= beat_re;
    beat_im_r5 <= beat_im;
  end

  // Sum the PRB
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_r5 && control_r5.last;
    end
  end

  logic clock_sum;

  rfha_clock_gate u_gate_sum (.clk(clk), .enable(valid_r5), .test_enable(scan_en), .gated_clk(clock_sum));

  // Copy the first-beat flag, one for each group of 7 sum bits
  logic [1:0][2:0] first_copy_r5;

  for (genvar part = 0; part < 2; part++) begin : g_first_copy
    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      (* keep *)
      always_ff @(posedge clk) begin
        first_copy_r5[part][slice] <= control_r4.first;
      end
    end
  end

  logic signed [20:0] running_re;
  logic signed [20:0] running_im;

  assign running_re = sum_re + 21'(beat_re_r5);
  assign running_im = sum_im + 21'(beat_im_r5);

  always_ff @(posedge clock_sum) begin
    for (int bit_index = 0; bit_index < 21; bit_index++) begin
      sum_re[bit_index] <= first_copy_r5[0][bit_index / 7] ? beat_re_r5[bit_index < 20 ? bit_index : 19] : running_re[bit_index];
      sum_im[bit_index] <= first_copy_r5[1][bit_index / 7] ? beat_im_r5[bit_index < 20 ? bit_index : 19] : running_im[bit_index];
    end
    sum_index <= control_r5.index;
  end

  // Copy the sign of each sum for the reciprocal, one for each group of 5 bits
  for (genvar slice = 0; slice < 5; slice++) begin : g_sign_copy
    (* keep *)
    always_ff @(posedge clock_sum) begin
      sum_negative[0][slice] <= first_copy_r5[0][2] ? beat_re_r5[19] : running_re[20];
      sum_negative[1][slice] <= first_copy_r5[1][2] ? beat_im_r5[19] : running_im[20];
    end
  end

endmodule
