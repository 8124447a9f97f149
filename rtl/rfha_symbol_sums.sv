// Per-symbol timing-slope and phase-drift sums
module rfha_symbol_sums #(
  parameter int BEATS = 4,
  parameter int INDEX_WIDTH = 4,
  parameter int PRB_LATENCY = 21
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  rfha_pkg::close_marker_t d0_marker,
  input  logic                    coef_valid,
  input  logic                    coef_valid_copy,
  input  logic [INDEX_WIDTH-1:0]  coef_index,
  input  logic [30:0]             coef,
  output logic [INDEX_WIDTH-1:0]  entry_index,
  input  logic [2:0]              entry_stream,
  input  logic [8:0]              entry_prb,
  input  logic                    entry_buffer,
  input  logic signed [20:0]      entry_sum_re,
  input  logic signed [20:0]      entry_sum_im,
  input  logic [30:0]             entry_old_coef,
  output logic                    release_entry,
  output logic                    symbol_record_valid,
  output logic [191:0]            symbol_record
);

  // A PRB's coefficient word appears PRB_LATENCY cycles after its beat 0 left d0.
  // Every close marker follows the same schedule, so it forgets the stream's
  // previous PRB, and reads its sums, exactly after the PRBs ahead of it.
  localparam int FORGET_STAGE = PRB_LATENCY - 1;
  localparam int READ_STAGE = PRB_LATENCY + 3;
  localparam int OUTPUT_STAGE = PRB_LATENCY + 4;

  // A marker's fields wait in the FIFO for WINDOW cycles. Markers come at most
  // two in a row, each pair followed by a PRB of BEATS cycles, and a close
  // command has one marker in flight at a time. One entry is spare.
  localparam int WINDOW = OUTPUT_STAGE + 1;
  localparam int PERIOD = BEATS + 2;
  localparam int TRAFFIC_MARKERS = 2 * (WINDOW / PERIOD) + (WINDOW % PERIOD < 2 ? WINDOW % PERIOD : 2);
  localparam int FIFO_DEPTH = TRAFFIC_MARKERS + 2;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);

  typedef struct packed {
    logic       recorded;
    logic [2:0] stream;
    logic       buffer;
  } marker_route_t;

  typedef struct packed {
    logic        reference_symbol;
    logic [16:0] symbol_key;
    logic [8:0]  received;
    logic [8:0]  missing;
    logic [8:0]  duplicates;
    logic [8:0]  out_of_order;
  } record_fields_t;

  // Store the record fields of each marker in arrival order
  logic                     fifo_write;
  logic                     fifo_read;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH:0]   fifo_count;
  record_fields_t           fifo_entries [FIFO_DEPTH];

  assign fifo_write = d0_marker.valid && fifo_count < (POINTER_WIDTH+1)'(FIFO_DEPTH);

  always_comb begin
    read_pointer_next = read_pointer;
    if (fifo_read) begin
      read_pointer_next = read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      fifo_count <= fifo_count + (POINTER_WIDTH+1)'(fifo_write) - (POINTER_WIDTH+1)'(fifo_read);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic           entry_clock;
    record_fields_t fields_q;

    rfha_clock_gate u_gate (.clk(clk), .enable(fifo_write && write_pointer == POINTER_WIDTH'(entry)), .test_enable(scan_en),
                            .gated_clk(entry_clock));

    always_ff @(posedge entry_clock) begin
      fields_q <= '{
        reference_symbol: d0_marker.reference,
        symbol_key:       d0_marker.symbol_key,
        received:         d0_marker.received,
        missing:          d0_marker.missing,
        duplicates:       d0_marker.duplicates,
        out_of_order:     d0_marker.out_of_order
      };
    end

    assign fifo_entries[entry] = fields_q;
  end

  // Decode the read pointer, one copy for each slice of 18 field bits
  localparam int FIELD_BITS = $bits(record_fields_t);
  localparam int FIELD_SLICE = 18;
  localparam int FIELD_SLICES = (FIELD_BITS + FIELD_SLICE - 1) / FIELD_SLICE;

  logic [FIELD_SLICES-1:0][FIFO_DEPTH-1:0] read_pointer_select;
  logic [FIELD_BITS-1:0]                   head_fields;

  for (genvar slice = 0; slice < FIELD_SLICES; slice++) begin : g_read_pointer_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer_select[slice] <= FIFO_DEPTH'(1);
      end else begin
        read_pointer_select[slice] <= FIFO_DEPTH'(1) << read_pointer_next;
      end
    end
  end

  always_comb begin
    head_fields = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      for (int bit_index = 0; bit_index < FIELD_BITS; bit_index++) begin
        head_fields[bit_index] |= fifo_entries[entry][bit_index] & read_pointer_select[bit_index / FIELD_SLICE][entry];
      end
    end
  end

  // Delay the marker's stream and buffer
  logic [OUTPUT_STAGE:0] marker_valid;
  marker_route_t         marker [OUTPUT_STAGE+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_valid <= '0;
    end else begin
      marker_valid <= {marker_valid[OUTPUT_STAGE-1:0], d0_marker.valid};
    end
  end

  always_ff @(posedge clk) begin
    marker[0] <= '{recorded: fifo_write, stream: d0_marker.stream, buffer: d0_marker.buffer};
    for (int stage = 1; stage <= OUTPUT_STAGE; stage++) begin
      marker[stage] <= marker[stage-1];
    end
  end

  // Check that the issue unit keeps to the marker rate that sizes the FIFO
  assert property (@(posedge clk) disable iff (rst) d0_marker.valid |-> fifo_write);

  // Keep the previous reference PRB of each stream
  typedef struct packed {
    logic        valid;
    logic        buffer;
    logic [8:0]  prb;
    logic [30:0] coef;
  } previous_t;

  // A packed array: read every cycle through the one-hot select copies,
  // an unpacked one is inferred as a memory and its flops are named after
  // the memory's merged words, which differ between two readings of the RTL
  previous_t [7:0] previous;
  previous_t  last;
  logic       slope_enable;
  logic       second;
  logic [2:0] stream_q;
  logic       buffer_q;
  logic [8:0] prb_q;

  assign entry_index = coef_index;

  // Register the PRB's fields while the index leads the word by a cycle
  always_ff @(posedge clk) begin
    stream_q <= entry_stream;
    buffer_q <= entry_buffer;
    prb_q <= entry_prb;
  end

  // Decode the stream, one copy for each slice of 14 bits of the previous PRB
  localparam int PREVIOUS_BITS = $bits(previous_t);
  localparam int PREVIOUS_SLICE = 14;
  localparam int PREVIOUS_SLICES = (PREVIOUS_BITS + PREVIOUS_SLICE - 1) / PREVIOUS_SLICE;

  logic [PREVIOUS_SLICES-1:0][7:0] stream_select;
  logic [PREVIOUS_BITS-1:0]        last_bits;

  for (genvar slice = 0; slice < PREVIOUS_SLICES; slice++) begin : g_stream_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stream_select[slice] <= 8'(1) << entry_stream;
    end
  end

  always_comb begin
    last_bits = '0;
    for (int stream = 0; stream < 8; stream++) begin
      for (int bit_index = 0; bit_index < PREVIOUS_BITS; bit_index++) begin
        last_bits[bit_index] |= previous[stream][bit_index] & stream_select[bit_index / PREVIOUS_SLICE][stream];
      end
    end
  end

  assign last = last_bits;
  assign slope_enable = last.valid && last.buffer == buffer_q && 10'(last.prb) + 10'd1 == 10'(prb_q) && last.coef[30];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 8; stream++) begin
      if (rst) begin
        previous[stream].valid <= 1'b0;
      end else if (coef_valid && stream_q == 3'(stream)) begin
        previous[stream] <= '{valid: 1'b1, buffer: buffer_q, prb: prb_q, coef: coef};
      end else if (marker_valid[FORGET_STAGE] && marker[FORGET_STAGE].stream == 3'(stream)
                   && marker[FORGET_STAGE].buffer == previous[stream].buffer) begin
        previous[stream].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= coef_valid;
    end
  end

  assign release_entry = second;

  // Take the previous coefficient for slope and the old one for drift
  // The operand select has one copy of second for each byte.
  logic [3:0]  second_copy;
  logic [30:0] operand;
  logic        operand_enable;

  for (genvar slice = 0; slice < 4; slice++) begin : g_second_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        second_copy[slice] <= 1'b0;
      end else begin
        second_copy[slice] <= coef_valid_copy;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      operand[bit_index] = second_copy[bit_index / 8] ? entry_old_coef[bit_index] : last.coef[bit_index];
    end
  end
  assign operand_enable = second ? entry_old_coef[30] : slope_enable;

  typedef struct packed {
    logic       drift;
    logic       enable;
    logic [3:0] set;
  } term_control_t;

  logic          valid_e0, valid_e1, valid_e2, valid_e3, valid_e4, valid_e5;
  term_control_t control_e0, control_e1, control_e2, control_e3, control_e4, control_e5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_e0 <= 1'b0;
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e0 <= coef_valid || second;
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  // Register the operands with the Booth digits of q already decoded
  // Each part of H has one copy per product, and each digit has one copy
  // per product and half row, because every digit steers a whole row.
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  function automatic digit_t booth_digit(input logic [11:0] q, input int position);
    logic [2:0] bits;
    digit_t     digit;
    bits = {q[2 * position + 1], q[2 * position], position == 0 ? 1'b0 : q[2 * position - 1]};
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    digit.negative = bits[2];
    return digit;
  endfunction

  logic [5:0]        exponent_e0;
  digit_t [5:0]      digit_i;
  digit_t [5:0]      digit_q;
  logic [1:0][20:0]  re_e0;
  logic [1:0][20:0]  im_e0;
  digit_t [3:0][5:0] digit_i_e0;
  digit_t [3:0][5:0] digit_q_e0;
  logic              clock_e0;

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      digit_i[position] = booth_digit(operand[11:0], position);
      digit_q[position] = booth_digit(operand[23:12], position);
    end
  end

  rfha_clock_gate u_gate_e0 (.clk(clk), .enable(coef_valid || second), .test_enable(scan_en), .gated_clk(clock_e0));

  always_ff @(posedge clock_e0) begin
    control_e0 <= '{drift: second, enable: operand_enable, set: {stream_q, buffer_q}};
    exponent_e0 <= operand[29:24];
  end

  for (genvar product = 0; product < 2; product++) begin : g_part_copy
    (* keep *)
    always_ff @(posedge clock_e0) begin
      re_e0[product] <= entry_sum_re;
      im_e0[product] <= entry_sum_im;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_digit_copy
    (* keep *)
    always_ff @(posedge clock_e0) begin
      digit_i_e0[copy] <= digit_i;
      digit_q_e0[copy] <= digit_q;
    end
  end

  // Form the Booth rows of P_I = re q_I - im q_Q and P_Q = re q_Q + im q_I
  // Negating q_Q only flips the sign of each of its digits.
  function automatic logic [34:0] booth_row(input logic signed [20:0] value, input digit_t digit, input logic flip,
                                            input int position);
    logic [34:0] multiple;
    multiple = digit.one ? 35'(value) : (digit.two ? 35'(value) <<< 1 : 35'd0);
    return ((digit.negative ^ flip) ? ~multiple : multiple) << (2 * position);
  endfunction

  // Take the low bits of a row from one digit copy and the rest from another
  function automatic logic [34:0] join_row(input logic [34:0] low, input logic [34:0] high, input int position);
    logic [34:0] low_mask;
    low_mask = (35'd1 << (2 * position + 11)) - 35'd1;
    return (low & low_mask) | (high & ~low_mask);
  endfunction

  function automatic logic [34:0] csa_sum(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [34:0] csa_carry(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [34:0] rows_i [13];
  logic [34:0] rows_q [13];
  logic [34:0] level1_i [9];
  logic [34:0] level1_q [9];
  logic [34:0] level2_i [6];
  logic [34:0] level2_q [6];
  logic [34:0] level3_i [4];
  logic [34:0] level3_q [4];

  always_comb begin
    rows_i[12] = '0;
    rows_q[12] = '0;
    for (int position = 0; position < 6; position++) begin
      logic negative_i;
      logic negative_q;
      negative_i = digit_i_e0[0][position].negative;
      negative_q = digit_q_e0[0][position].negative;
      rows_i[2 * position] = join_row(booth_row(re_e0[0], digit_i_e0[0][position], 1'b0, position),
                                      booth_row(re_e0[0], digit_i_e0[1][position], 1'b0, position), position);
      rows_i[2 * position + 1] = join_row(booth_row(im_e0[0], digit_q_e0[0][position], 1'b1, position),
                                          booth_row(im_e0[0], digit_q_e0[1][position], 1'b1, position), position);
      rows_q[2 * position] = join_row(booth_row(re_e0[1], digit_q_e0[2][position], 1'b0, position),
                                      booth_row(re_e0[1], digit_q_e0[3][position], 1'b0, position), position);
      rows_q[2 * position + 1] = join_row(booth_row(im_e0[1], digit_i_e0[2][position], 1'b0, position),
                                          booth_row(im_e0[1], digit_i_e0[3][position], 1'b0, position), position);

      // Add the ones of both negative digits of a weight as a two-bit sum
      rows_i[12][2 * position] = negative_i ^ !negative_q;
      rows_i[12][2 * position + 1] = negative_i & !negative_q;
      rows_q[12][2 * position] = negative_q ^ negative_i;
      rows_q[12][2 * position + 1] = negative_q & negative_i;
    end

    for (int group = 0; group < 4; group++) begin
      level1_i[2 * group] = csa_sum(rows_i[3 * group], rows_i[3 * group + 1], rows_i[3 * group + 2]);
      level1_i[2 * group + 1] = csa_carry(rows_i[3 * group], rows_i[3 * group + 1], rows_i[3 * group + 2]);
      level1_q[2 * group] = csa_sum(rows_q[3 * group], rows_q[3 * group + 1], rows_q[3 * group + 2]);
      level1_q[2 * group + 1] = csa_carry(rows_q[3 * group], rows_q[3 * group + 1], rows_q[3 * group + 2]);
    end
    level1_i[8] = rows_i[12];
    level1_q[8] = rows_q[12];

    for (int group = 0; group < 3; group++) begin
      level2_i[2 * group] = csa_sum(level1_i[3 * group], level1_i[3 * group + 1], level1_i[3 * group + 2]);
      level2_i[2 * group + 1] = csa_carry(level1_i[3 * group], level1_i[3 * group + 1], level1_i[3 * group + 2]);
      level2_q[2 * group] = csa_sum(level1_q[3 * group], level1_q[3 * group + 1], level1_q[3 * group + 2]);
      level2_q[2 * group + 1] = csa_carry(level1_q[3 * group], level1_q[3 * group + 1], level1_q[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level3_i[2 * group] = csa_sum(level2_i[3 * group], level2_i[3 * group + 1], level2_i[3 * group + 2]);
      level3_i[2 * group + 1] = csa_carry(level2_i[3 * group], level2_i[3 * group + 1], level2_i[3 * group + 2]);
      level3_q[2 * group] = csa_sum(level2_q[3 * group], level2_q[3 * group + 1], level2_q[3 * group + 2]);
      level3_q[2 * group + 1] = csa_carry(level2_q[3 * group], level2_q[3 * group + 1], level2_q[3 * group + 2]);
    end
  end

  logic [34:0] rows_i_e1 [4];
  logic [34:0] rows_q_e1 [4];
  logic [5:0]  exponent_e1;
  logic [1:0][5:0] exponent_copy_e1;
  logic        clock_e1;

  rfha_clock_gate u_gate_e1 (.clk(clk), .enable(valid_e0), .test_enable(scan_en), .gated_clk(clock_e1));

  always_ff @(posedge clock_e1) begin
    control_e1 <= control_e0;
    rows_i_e1 <= level3_i;
    rows_q_e1 <= level3_q;
  end

  // Copy the exponent for the rounding mask
  (* keep *)
  always_ff @(posedge clock_e1) begin
    exponent_e1 <= exponent_e0;
  end

  for (genvar half_index = 0; half_index < 2; half_index++) begin : g_exponent_copy
    (* keep *)
    always_ff @(posedge clock_e1) begin
      exponent_copy_e1[half_index] <= exponent_e0;
    end
  end

  // Finish the complex product P
  logic [34:0] level4_i [3];
  logic [34:0] level4_q [3];
  logic [34:0] level5_i [2];
  logic [34:0] level5_q [2];

  always_comb begin
    level4_i[0] = csa_sum(rows_i_e1[0], rows_i_e1[1], rows_i_e1[2]);
    level4_i[1] = csa_carry(rows_i_e1[0], rows_i_e1[1], rows_i_e1[2]);
    level4_i[2] = rows_i_e1[3];
    level4_q[0] = csa_sum(rows_q_e1[0], rows_q_e1[1], rows_q_e1[2]);
    level4_q[1] = csa_carry(rows_q_e1[0], rows_q_e1[1], rows_q_e1[2]);
    level4_q[2] = rows_q_e1[3];
    level5_i[0] = csa_sum(level4_i[0], level4_i[1], level4_i[2]);
    level5_i[1] = csa_carry(level4_i[0], level4_i[1], level4_i[2]);
    level5_q[0] = csa_sum(level4_q[0], level4_q[1], level4_q[2]);
    level5_q[1] = csa_carry(level4_q[0], level4_q[1], level4_q[2]);
  end

  // Decode the rounding shift k = x - 8 for x > 8, and the left shift 8 - x otherwise
  // Shifts past 34 bits round every P to zero, so k is clamped there.
  localparam int SHIFT_SLICE = 9;
  localparam int BIAS_SLICES = 6;

  logic signed [34:0]           product_i_e2;
  logic signed [34:0]           product_q_e2;
  logic [1:0][BIAS_SLICES-1:0]  negative_copy_e2;
  logic                         shift_right_e2;
  logic [3:0]                   shift_right_copy_e2;
  logic [5:0]                   right_amount_e2;
  logic [3:0]                   left_amount_e2;
  logic [35:0]                  below_half_e2;
  logic [5:0]                   right_amount;
  logic [1:0][5:0]              mask_amount;
  logic [1:0][35:0]             below_half;
  logic [34:0]                  product_i;
  logic [34:0]                  product_q;
  logic                         clock_e2;

  rfha_carry_add #(.WIDTH(35)) u_product_i_add (.a(level5_i[0]), .b(level5_i[1]), .sum(product_i));
  rfha_carry_add #(.WIDTH(35)) u_product_q_add (.a(level5_q[0]), .b(level5_q[1]), .sum(product_q));

  assign right_amount = exponent_e1 > 6'd42 ? 6'd34 : exponent_e1 - 6'd8;
  always_comb begin
    for (int half_index = 0; half_index < 2; half_index++) begin
      mask_amount[half_index] = exponent_copy_e1[half_index] > 6'd42 ? 6'd34 : exponent_copy_e1[half_index] - 6'd8;
      below_half[half_index] = exponent_copy_e1[half_index] > 6'd8 ? ~({36{1'b1}} << (mask_amount[half_index] - 6'd1))
                                                                   : 36'd0;
    end
  end

  rfha_clock_gate u_gate_e2 (.clk(clk), .enable(valid_e1), .test_enable(scan_en), .gated_clk(clock_e2));

  always_ff @(posedge clock_e2) begin
    control_e2 <= control_e1;
    product_i_e2 <= product_i;
    product_q_e2 <= product_q;
    right_amount_e2 <= right_amount;
    left_amount_e2 <= 4'(6'd8 - exponent_e1);
    below_half_e2 <= {below_half[1][35:18], below_half[0][17:0]};
  end

  // Copy the sign of P and the shift direction for each slice of the rounding bias
  for (genvar slice = 0; slice < BIAS_SLICES; slice++) begin : g_negative_copy
    (* keep *)
    always_ff @(posedge clock_e2) begin
      negative_copy_e2[0][slice] <= product_i[34];
      negative_copy_e2[1][slice] <= product_q[34];
    end
  end

  (* keep *)
  always_ff @(posedge clock_e2) begin
    shift_right_e2 <= exponent_e1 > 6'd8;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_shift_right_copy
    (* keep *)
    always_ff @(posedge clock_e2) begin
      shift_right_copy_e2[slice] <= exponent_e1 > 6'd8;
    end
  end

  // Add the rounding bias 2^(k-1), less one for a negative P
  localparam int RIGHT_SLICES = (36 + SHIFT_SLICE - 1) / SHIFT_SLICE;
  localparam int LEFT_SLICES = (44 + SHIFT_SLICE - 1) / SHIFT_SLICE;

  logic [35:0]                                 half;
  logic [35:0]                                 bias_i;
  logic [35:0]                                 bias_q;
  logic signed [35:0]                          biased_i_e3;
  logic signed [35:0]                          biased_q_e3;
  logic [1:0]                                  sign_copy_e3;
  logic [1:0][LEFT_SLICES-1:0]                 shift_right_e3;
  logic [1:0][RIGHT_SLICES-1:0][5:0]           right_amount_e3;
  logic [1:0][LEFT_SLICES-1:0][3:0]            left_amount_e3;
  logic                                        clock_e3;

  always_comb begin
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      half[bit_index] = shift_right_copy_e2[bit_index / 9] && !below_half_e2[bit_index]
                        && (bit_index == 0 || below_half_e2[bit_index - 1]);
      bias_i[bit_index] = negative_copy_e2[0][bit_index / 6] ? below_half_e2[bit_index] : half[bit_index];
      bias_q[bit_index] = negative_copy_e2[1][bit_index / 6] ? below_half_e2[bit_index] : half[bit_index];
    end
  end

  rfha_clock_gate u_gate_e3 (.clk(clk), .enable(valid_e2), .test_enable(scan_en), .gated_clk(clock_e3));

  logic [35:0] biased_i;
  logic [35:0] biased_q;

  assign biased_i = 36'(product_i_e2) + $signed(bias_i);
  assign biased_q = 36'(product_q_e2) + $signed(bias_q);

  always_ff @(posedge clock_e3) begin
    control_e3 <= control_e2;
    biased_i_e3 <= biased_i;
    biased_q_e3 <= biased_q;
  end

  // Copy the sign of each biased part for the left shifter
  for (genvar part = 0; part < 2; part++) begin : g_sign_copy
    (* keep *)
    always_ff @(posedge clock_e3) begin
      sign_copy_e3[part] <= part == 0 ? biased_i[35] : biased_q[35];
    end
  end

  // Copy the shift controls for each part and each slice of the shifters
  for (genvar part = 0; part < 2; part++) begin : g_shift_copy
    for (genvar slice = 0; slice < RIGHT_SLICES; slice++) begin : g_right
      (* keep *)
      always_ff @(posedge clock_e3) begin
        right_amount_e3[part][slice] <= right_amount_e2;
      end
    end

    for (genvar slice = 0; slice < LEFT_SLICES; slice++) begin : g_left
      (* keep *)
      always_ff @(posedge clock_e3) begin
        left_amount_e3[part][slice] <= left_amount_e2;
        shift_right_e3[part][slice] <= shift_right_e2;
      end
    end
  end

  // Shift and saturate each part to 32 bits
  // The shifters are written level by level so that every slice of a level
  // takes its select from its own copy.
  function automatic logic signed [31:0] saturate(input logic signed [43:0] value);
    if (value > 44'sh0007FFFFFFF) begin
      return 32'sh7FFFFFFF;
    end else if (value < -44'sh00080000000) begin
      return -32'sh80000000;
    end
    return value[31:0];
  endfunction

  function automatic logic [43:0] shift_part(input logic [35:0] value, input logic sign, input logic [LEFT_SLICES-1:0] right_select,
                                             input logic [RIGHT_SLICES-1:0][5:0] right_shift,
                                             input logic [LEFT_SLICES-1:0][3:0] left_shift);
    logic [35:0] right_level [7];
    logic [43:0] left_level [5];
    logic [43:0] result;
    right_level[0] = value;
    for (int level = 0; level < 6; level++) begin
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        logic shifted_bit;
        shifted_bit = bit_index + (1 << level) < 36 ? right_level[level][bit_index + (1 << level)] : right_level[level][35];
        right_level[level + 1][bit_index] = right_shift[bit_index / SHIFT_SLICE][level] ? shifted_bit
                                                                                         : right_level[level][bit_index];
      end
    end
    left_level[0] = {{8{sign}}, value};
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 44; bit_index++) begin
        logic shifted_bit;
        shifted_bit = bit_index >= (1 << level) ? left_level[level][bit_index - (1 << level)] : 1'b0;
        left_level[level + 1][bit_index] = left_shift[bit_index / SHIFT_SLICE][level] ? shifted_bit
                                                                                       : left_level[level][bit_index];
      end
    end
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      result[bit_index] = right_select[bit_index / SHIFT_SLICE] ? (bit_index < 36 ? right_level[6][bit_index] : right_level[6][35])
                                                               : left_level[4][bit_index];
    end
    return result;
  endfunction

  logic signed [43:0] shifted_i;
  logic signed [43:0] shifted_q;
  logic signed [31:0] term_i_e4;
  logic signed [31:0] term_q_e4;
  logic               clock_e4;

  assign shifted_i = shift_part(biased_i_e3, sign_copy_e3[0], shift_right_e3[0], right_amount_e3[0], left_amount_e3[0]);
  assign shifted_q = shift_part(biased_q_e3, sign_copy_e3[1], shift_right_e3[1], right_amount_e3[1], left_amount_e3[1]);

  rfha_clock_gate u_gate_e4 (.clk(clk), .enable(valid_e3), .test_enable(scan_en), .gated_clk(clock_e4));

  always_ff @(posedge clock_e4) begin
    control_e4 <= control_e3;
    term_i_e4 <= saturate(shifted_i);
    term_q_e4 <= saturate(shifted_q);
  end

  // Keep the sums of each stream and buffer, slope in 63:0 and drift in 127:64
  // A closed set is marked stale instead of cleared, and reads as zero until
  // its next term, so that a clear never competes with a term write.
  localparam int SUM_SLICE = 16;

  logic [15:0][127:0]           sums;
  logic [15:0][1:0]             stale;
  logic [63:0]                  pair_q;
  logic [127:0]                 read_q;
  logic [3:0]                   read_set_next;
  logic [3:0]                   read_set;
  logic [128/SUM_SLICE-1:0][15:0] read_set_select;
  logic [7:0]                   read_drift;
  logic                         marker_read;
  logic [1:0][63:0]             total_e5;

  assign marker_read = marker_valid[READ_STAGE];

  // Choose the set to read a cycle ahead
  assign read_set_next = marker_valid[READ_STAGE-1] ? {marker[READ_STAGE-1].stream, marker[READ_STAGE-1].buffer}
                                                    : control_e2.set;

  always_ff @(posedge clk) begin
    read_set <= read_set_next;
  end

  // Decode the set, one copy for each slice of 16 sum bits
  for (genvar slice = 0; slice < 128 / SUM_SLICE; slice++) begin : g_read_set_copy
    (* keep *)
    always_ff @(posedge clk) begin
      read_set_select[slice] <= 16'(1) << read_set_next;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_read_drift_copy
    (* keep *)
    always_ff @(posedge clk) begin
      read_drift[slice] <= control_e2.drift;
    end
  end

  // Decide a cycle ahead whether the record takes a half from the add stage
  // A term reaches e5 only when valid_e4 is set, so comparing the e4 fields
  // with the next read set gives the same answer as comparing at e5.
  logic [1:0][7:0] forward;

  for (genvar half_index = 0; half_index < 2; half_index++) begin : g_forward_copy
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          forward[half_index][slice] <= 1'b0;
        end else begin
          forward[half_index][slice] <= valid_e4 && control_e4.enable && control_e4.set == read_set_next
                                        && 32'(control_e4.drift) == half_index;
        end
      end
    end
  end

  // Read a term's pair, or both pairs of a closing set
  // The drift term of a PRB three cycles ahead of the marker is still in the
  // add stage, so the record takes that sum from there.
  logic [127:0]     read_sums;
  logic [1:0]       read_stale;
  logic [1:0][63:0] read_pairs;
  logic [1:0][63:0] record_pairs;

  always_comb begin
    read_sums = '0;
    for (int set = 0; set < 16; set++) begin
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        read_sums[bit_index] |= sums[set][bit_index] & read_set_select[bit_index / SUM_SLICE][set];
      end
    end
  end

  // Read the stale bits through the decoded set of each half
  always_comb begin
    read_stale = '0;
    for (int set = 0; set < 16; set++) begin
      read_stale[0] |= stale[set][0] & read_set_select[0][set];
      read_stale[1] |= stale[set][1] & read_set_select[64 / SUM_SLICE][set];
    end
  end

  always_comb begin
    for (int half_index = 0; half_index < 2; half_index++) begin
      read_pairs[half_index] = read_stale[half_index] ? 64'd0 : read_sums[64 * half_index +: 64];
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        record_pairs[half_index][bit_index] = forward[half_index][bit_index / 8] ? total_e5[half_index][bit_index]
                                                                                : read_pairs[half_index][bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_q <= record_pairs;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      pair_q[bit_index] <= read_drift[bit_index / 8] ? read_pairs[1][bit_index] : read_pairs[0][bit_index];
    end
  end

  // Add a term with saturation
  function automatic logic [31:0] saturate_total(input logic [32:0] total);
    if (total[32] != total[31]) begin
      return {total[32], {31{!total[32]}}};
    end
    return total[31:0];
  endfunction

  logic [32:0] total_i;
  logic [32:0] total_q;
  logic        clock_e5;

  rfha_carry_add #(.WIDTH(33)) u_total_i_add (.a({pair_q[63], pair_q[63:32]}), .b({term_i_e4[31], term_i_e4}), .sum(total_i));
  rfha_carry_add #(.WIDTH(33)) u_total_q_add (.a({pair_q[31], pair_q[31:0]}), .b({term_q_e4[31], term_q_e4}), .sum(total_q));

  rfha_clock_gate u_gate_e5 (.clk(clk), .enable(valid_e4), .test_enable(scan_en), .gated_clk(clock_e5));

  always_ff @(posedge clock_e5) begin
    control_e5 <= control_e4;
  end

  // Copy the total, one for the slope pairs and one for the drift pairs
  for (genvar half_index = 0; half_index < 2; half_index++) begin : g_total_copy
    (* keep *)
    always_ff @(posedge clock_e5) begin
      total_e5[half_index] <= {saturate_total(total_i), saturate_total(total_q)};
    end
  end

  // Write the sum back
  logic term_write;

  assign term_write = valid_e5 && control_e5.enable;

  for (genvar set = 0; set < 16; set++) begin : g_set
    logic slope_clock;
    logic drift_clock;
    logic slope_write;
    logic drift_write;
    logic closing;

    assign slope_write = term_write && !control_e5.drift && control_e5.set == 4'(set);
    assign drift_write = term_write && control_e5.drift && control_e5.set == 4'(set);
    assign closing = marker_read && read_set == 4'(set);

    rfha_clock_gate u_gate_slope (.clk(clk), .enable(slope_write), .test_enable(scan_en), .gated_clk(slope_clock));
    rfha_clock_gate u_gate_drift (.clk(clk), .enable(drift_write), .test_enable(scan_en), .gated_clk(drift_clock));

    logic [63:0] slope_q;
    logic [63:0] drift_q;

    always_ff @(posedge slope_clock) begin
      slope_q <= total_e5[0];
    end

    always_ff @(posedge drift_clock) begin
      drift_q <= total_e5[1];
    end

    assign sums[set] = {drift_q, slope_q};

    // Mark a closing set stale; a marker wins over a term of the closed symbol
    always_ff @(posedge clk) begin
      if (rst || closing) begin
        stale[set] <= 2'b11;
      end else begin
        if (slope_write) begin
          stale[set][0] <= 1'b0;
        end
        if (drift_write) begin
          stale[set][1] <= 1'b0;
        end
      end
    end
  end

  // Build the record from the marker and the sums
  marker_route_t  closed_route;
  record_fields_t closed;

  assign closed_route = marker[OUTPUT_STAGE];
  assign closed = head_fields;
  assign fifo_read = marker_valid[OUTPUT_STAGE] && closed_route.recorded;
  assign symbol_record_valid = fifo_read;
  assign symbol_record[63:0] = {4'd2, closed_route.stream, closed.reference_symbol, 1'b0, closed.symbol_key, 2'b00,
                                closed.received, closed.missing, closed.duplicates, closed.out_of_order};
  assign symbol_record[191:64] = read_q;

endmodule
