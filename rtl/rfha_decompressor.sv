// Beat decompressor and d0 register
module rfha_decompressor #(
  parameter int LANES = 3,
  parameter int SLOTS = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [SLOTS-1:0][47:0][7:0]   slot_bytes,
  input  logic [SLOTS-1:0][7:0]         slot_format_hot,
  input  logic [SLOTS-1:0][10:0]        slot_scale,
  input  logic [SLOTS-1:0][12:0]        slot_triple,
  input  logic [SLOTS-1:0]              head_slot_next,
  input  logic                          issue_beat,
  input  logic                          advance,
  input  rfha_pkg::beat_tag_t           issue_tag,
  input  rfha_pkg::close_marker_t       issue_marker,
  output rfha_pkg::beat_tag_t           d0_tag,
  output rfha_pkg::tag_copy_t [1:0]     d0_tag_copy,
  output logic [LANES-1:0][31:0]        d0_samples,
  output rfha_pkg::close_marker_t       d0_marker
);

  localparam int BEATS = 12 / LANES;
  localparam int SAMPLES = 2 * LANES;

  // Format code to sample width and first bit
  localparam int WIDTH [8] = '{16, 9, 12, 14, 1, 2, 3, 4};
  localparam int OFFSET [8] = '{0, 8, 8, 8, 0, 0, 0, 0};

  // One slot select copy for every two payload bytes and one for each of bytes 44
  // to 46. Byte 47 feeds the most candidates and takes four copies.
  localparam int BYTE_GROUPS = 29;

  function automatic int select_group(input int byte_index, input int bit_index);
    if (byte_index < 44) begin
      return byte_index / 2;
    end
    else if (byte_index < 47) begin
      return byte_index - 22;
    end
    else begin
      return bit_index < 4 ? 25 : (bit_index < 6 ? 26 : bit_index + 21);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Selects for the PRB that the issue stage sends
  //--------------------------------------------------------------------------

  // Follow the queue head until a PRB starts, then hold it for its beats.
  // The beat and format lines are one-hot by beat and format, one copy per
  // sample, and move on by one beat as the PRB advances.
  logic [7:0] format_next;

  always_comb begin
    format_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      format_next = format_next | ({8{head_slot_next[k]}} & slot_format_hot[k]);
    end
  end

  logic [BYTE_GROUPS-1:0][SLOTS-1:0]        byte_select;
  logic [SLOTS-1:0]                         scale_select;
  logic [SLOTS-1:0]                         triple_select;
  logic [SAMPLES-1:0][BEATS-1:0][7:0]       beat_format;
  logic [3:0]                               format_hot;

  // Hold the slot selects through a clock gate while the PRB advances
  logic select_clk;

  rfha_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (!advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_byte_select
    (* keep *) always_ff @(posedge select_clk) byte_select[g] <= head_slot_next;
  end

  for (genvar s = 0; s < SAMPLES; s++) begin : g_beat_format
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance) begin
        beat_format[s] <= {beat_format[s][BEATS-2:0], 8'd0};
      end
      else begin
        beat_format[s] <= {{(BEATS-1){8'd0}}, format_next};
      end
    end
  end

  // Give the scaler and its triple their own select copies
  // Unkept, these merge with a byte select copy of the same input.
  (* keep *) always_ff @(posedge select_clk) scale_select <= head_slot_next;
  (* keep *) always_ff @(posedge select_clk) triple_select <= head_slot_next;

  always_ff @(posedge select_clk) begin
    format_hot <= format_next[3:0];
  end

  //--------------------------------------------------------------------------
  // Issue stage: pick the beat's samples out of the compressed PRB
  //--------------------------------------------------------------------------

  logic [47:0][7:0] chosen;
  logic [383:0]     stream;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      chosen[j] = '0;
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < SLOTS; k++) begin
          chosen[j][b] = chosen[j][b] | (byte_select[select_group(j, b)][k] & slot_bytes[k][j][b]);
        end
      end
    end
  end

  // Bit q of the stream is bit 7 - q % 8 of byte q / 8
  always_comb begin
    for (int q = 0; q < 384; q++) begin
      stream[383 - q] = chosen[q / 8][7 - q % 8];
    end
  end

  // Sign-extend sample 2 x LANES x beat + s of each format
  logic [SAMPLES-1:0][BEATS-1:0][7:0][15:0] candidate;

  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      for (genvar f = 0; f < 8; f++) begin : g_format
        localparam int FIRST = OFFSET[f] + WIDTH[f] * (SAMPLES * b + s);
        assign candidate[s][b][f] = {{(16 - WIDTH[f]){stream[383 - FIRST]}}, stream[383 - FIRST -: WIDTH[f]]};
      end
    end
  end

  // Select by beat and format. The final stage reads only bits 2:0 and the
  // sign of a modulation sample, so its other bits are left out.
  logic [SAMPLES-1:0][15:0] extracted;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      for (int k = 0; k < 16; k++) begin
        extracted[s][k] = 1'b0;
        for (int b = 0; b < BEATS; b++) begin
          for (int f = 0; f < 8; f++) begin
            if (f < 4 || k < 3 || k == 15) begin
              extracted[s][k] = extracted[s][k] | (beat_format[s][b][f] & candidate[s][b][f][k]);
            end
          end
        end
      end
    end
  end

  // Form the odd multiples of the modulation scaler and their negatives
  logic [10:0] scale;
  logic [12:0] triple;

  always_comb begin
    scale = '0;
    triple = '0;
    for (int k = 0; k < SLOTS; k++) begin
      scale = scale | ({11{scale_select[k]}} & slot_scale[k]);
      triple = triple | ({13{triple_select[k]}} & slot_triple[k]);
    end
  end

  logic [15:0] scale_wide;
  logic [15:0] triple_wide;

  assign scale_wide = 16'(scale);
  assign triple_wide = 16'(triple);

  //--------------------------------------------------------------------------
  // Issue stage registers
  //--------------------------------------------------------------------------

  logic                      issue_clk;
  logic [SAMPLES-1:0][15:0]  sample_s1;
  logic [SAMPLES-1:0][15:0]  shift_select_s1;
  logic [SAMPLES-1:0][3:0]   limit_s1;
  logic [SAMPLES-1:0]        clamp_sign_s1;
  logic [SAMPLES-1:0][1:0]   plain_s1;
  logic [SAMPLES-1:0][1:0]   float_s1;
  logic [SAMPLES-1:0][7:0]   negative_select_s1;
  logic [SAMPLES-1:0][7:0]   positive_select_s1;
  logic [7:0][14:0]         multiple_s1;
  logic [7:0][15:0]         negated_s1;

  rfha_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_beat),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Decode the exponent and the modulation level per sample, so that each select
  // line drives one gate per result bit rather than a mux tree
  logic [15:0] shift_select;

  assign shift_select = 16'd1 << chosen[0][3:0];

  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample_s1
    logic [2:0] magnitude;

    assign magnitude = extracted[s][2:0] ^ {3{extracted[s][15]}};

    (* keep *)
    always_ff @(posedge issue_clk) begin
      limit_s1[s] <= chosen[0][3:0];
      clamp_sign_s1[s] <= extracted[s][15];
      shift_select_s1[s] <= shift_select;
      negative_select_s1[s] <= extracted[s][15] ? 8'd1 << magnitude : 8'd0;
      positive_select_s1[s] <= extracted[s][15] ? 8'd0 : 8'd1 << magnitude;
    end

    // Copy the format class once per result byte
    for (genvar h = 0; h < 2; h++) begin : g_half
      (* keep *)
      always_ff @(posedge issue_clk) begin
        plain_s1[s][h] <= format_hot[0];
        float_s1[s][h] <= |format_hot[3:1];
      end
    end
  end

  always_ff @(posedge issue_clk) begin
    sample_s1 <= extracted;
    multiple_s1[0] <= 15'(scale);
    multiple_s1[1] <= 15'(triple);
    multiple_s1[2] <= 15'((scale_wide << 2) + scale_wide);
    multiple_s1[3] <= 15'((scale_wide << 3) - scale_wide);
    multiple_s1[4] <= 15'((scale_wide << 3) + scale_wide);
    multiple_s1[5] <= 15'((scale_wide << 3) + triple_wide);
    multiple_s1[6] <= 15'((scale_wide << 4) - triple_wide);
    multiple_s1[7] <= 15'((scale_wide << 4) - scale_wide);
    negated_s1[0] <= 16'd0 - scale_wide;
    negated_s1[1] <= 16'd0 - triple_wide;
    negated_s1[2] <= 16'd0 - (scale_wide << 2) - scale_wide;
    negated_s1[3] <= scale_wide - (scale_wide << 3);
    negated_s1[4] <= 16'd0 - (scale_wide << 3) - scale_wide;
    negated_s1[5] <= 16'd0 - (scale_wide << 3) - triple_wide;
    negated_s1[6] <= triple_wide - (scale_wide << 4);
    negated_s1[7] <= scale_wide - (scale_wide << 4);
  end

  //--------------------------------------------------------------------------
  // Final stage: exponent shift and clamp, or the signed scaler product
  //--------------------------------------------------------------------------

  logic [SAMPLES-1:0][15:0] result;

  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      logic [14:0] lost;
      logic [15:0] shifted;
      logic [15:0] clamped;
      logic [15:0] product;

      // Flag a shift that pushes a bit unlike the sign past bit 15
      for (int b = 0; b < 15; b++) begin
        lost[b] = (sample_s1[s][b] ^ sample_s1[s][15]) && limit_s1[s] >= 4'(15 - b);
      end

      // Shift by the decoded exponent
      shifted = '0;
      for (int e = 0; e < 16; e++) begin
        shifted = shifted | ({16{shift_select_s1[s][e]}} & (sample_s1[s] << e));
      end
      clamped = clamp_sign_s1[s] ? 16'h8000 : 16'h7fff;

      // Pick the signed scaler multiple by the decoded level
      product = '0;
      for (int m = 0; m < 8; m++) begin
        product = product | ({16{negative_select_s1[s][m]}} & negated_s1[m])
                          | ({16{positive_select_s1[s][m]}} & {1'b0, multiple_s1[m]});
      end

      // Form each result byte under its own format copies
      for (int h = 0; h < 2; h++) begin
        if (plain_s1[s][h]) begin
          result[s][8*h +: 8] = sample_s1[s][8*h +: 8];
        end
        else if (float_s1[s][h]) begin
          if (|lost) begin
            result[s][8*h +: 8] = clamped[8*h +: 8];
          end
          else begin
            result[s][8*h +: 8] = shifted[8*h +: 8];
          end
        end
        else begin
          result[s][8*h +: 8] = product[8*h +: 8];
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // d0 register, the start of the fixed-latency path
  //--------------------------------------------------------------------------

  logic sample_clk;

  rfha_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (issue_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int l = 0; l < LANES; l++) begin
      d0_samples[l] <= {result[2 * l], result[2 * l + 1]};
    end
  end

  // Keep the decoded fields apart from their copies below
  // stream is left out, because only the copies load it in the netlist.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      d0_tag.valid <= 1'b0;
      d0_marker.valid <= 1'b0;
    end
    else begin
      d0_tag.valid <= issue_tag.valid;
      d0_marker.valid <= issue_marker.valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    d0_tag.beat <= issue_tag.beat;
    d0_tag.prb <= issue_tag.prb;
    d0_tag.reference <= issue_tag.reference;
  end

  always_ff @(posedge clk) begin
    d0_tag.stream <= issue_tag.stream;
    d0_tag.last_beat <= issue_tag.last_beat;
    d0_tag.buffer <= issue_tag.buffer;
    d0_tag.symbol_key <= issue_tag.symbol_key;
    d0_tag.slot_key <= issue_tag.slot_key;
    d0_tag.modulation <= issue_tag.modulation;
    d0_tag.pattern_set <= issue_tag.pattern_set;
    d0_tag.gain_mant <= issue_tag.gain_mant;
    d0_tag.gain_exp <= issue_tag.gain_exp;
    d0_tag.err_shift <= issue_tag.err_shift;
    d0_tag.pwr_shift <= issue_tag.pwr_shift;
  end

  // Copy the decoded tag fields for the reference side
  // Each copy loads exactly as d0_tag does, so it equals d0_tag in every
  // cycle. The keep stops synthesis from merging a copy and d0_tag.
  for (genvar copy = 0; copy < 2; copy++) begin : g_tag_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        d0_tag_copy[copy].valid <= 1'b0;
      end
      else begin
        d0_tag_copy[copy].valid <= issue_tag.valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      d0_tag_copy[copy].beat <= issue_tag.beat;
      d0_tag_copy[copy].stream <= issue_tag.stream;
      d0_tag_copy[copy].prb <= issue_tag.prb;
      d0_tag_copy[copy].reference <= issue_tag.reference;
    end
  end

  always_ff @(posedge clk) begin
    d0_marker.stream <= issue_marker.stream;
    d0_marker.buffer <= issue_marker.buffer;
    d0_marker.reference <= issue_marker.reference;
    d0_marker.symbol_key <= issue_marker.symbol_key;
    d0_marker.received <= issue_marker.received;
    d0_marker.missing <= issue_marker.missing;
    d0_marker.duplicates <= issue_marker.duplicates;
    d0_marker.out_of_order <= issue_marker.out_of_order;
  end

endmodule
