// Reference PRBs in flight and their coefficient writes
module rfha_scoreboard #(
  parameter int ENTRIES = 8,
  parameter int INDEX_WIDTH = 4,
  parameter bit SELECT_READ = 1'b0,
  parameter int ENTRY_SELECTS = 6,
  parameter int ESTIMATE_SELECTS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  rfha_pkg::beat_tag_t    d0_tag,
  input  logic [2:0]             hold_query_stream,
  input  logic [8:0]             hold_query_prb,
  output logic                   hold_query_hit,
  output logic                   scoreboard_full,
  output logic [INDEX_WIDTH-1:0] allocate_index,
  input  logic                   old_valid,
  input  logic [30:0]            old_coef,
  input  logic                   sum_valid,
  input  logic [INDEX_WIDTH-1:0] sum_index,
  input  logic signed [20:0]     sum_re,
  input  logic signed [20:0]     sum_im,
  input  logic [INDEX_WIDTH-1:0] estimate_index,
  output logic signed [20:0]     estimate_re,
  output logic signed [20:0]     estimate_im,
  input  logic [INDEX_WIDTH-1:0] gain_exp_index,
  output logic [3:0]             gain_exp,
  input  logic [INDEX_WIDTH-1:0] gain_mant_index,
  output logic [15:0]            gain_mant,
  input  logic [INDEX_WIDTH-1:0] entry_index,
  input  logic [ENTRY_SELECTS-1:0][ENTRIES-1:0]    entry_select,
  input  logic [ESTIMATE_SELECTS-1:0][ENTRIES-1:0] estimate_select,
  input  logic [ENTRIES-1:0]     gain_exp_select,
  input  logic [ENTRIES-1:0]     gain_mant_select,
  output logic [2:0]             entry_stream,
  output logic [8:0]             entry_prb,
  output logic                   entry_buffer,
  output logic [7:0]             entry_slot_tag,
  output logic signed [20:0]     entry_sum_re,
  output logic signed [20:0]     entry_sum_im,
  output logic [30:0]            entry_old_coef,
  input  logic                   coef_written,
  input  logic                   release_entry
);

  typedef struct packed {
    logic [2:0]  stream;
    logic [8:0]  prb;
    logic        buffer;
    logic [7:0]  slot_tag;
    logic [15:0] gain_mant;
    logic [3:0]  gain_exp;
  } prb_fields_t;

  // Allocate an entry as beat 0 of a reference PRB leaves d0
  logic allocate;
  logic [INDEX_WIDTH-1:0] allocate_pointer;
  logic [INDEX_WIDTH:0]   live_count;
  logic [INDEX_WIDTH:0]   live_count_next;

  assign allocate = d0_tag.valid && d0_tag.reference && d0_tag.beat == 2'd0;
  assign allocate_index = allocate_pointer;
  assign live_count_next = live_count + (INDEX_WIDTH+1)'(allocate) - (INDEX_WIDTH+1)'(release_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= '0;
      live_count <= '0;
    end else begin
      if (allocate) begin
        allocate_pointer <= allocate_pointer == INDEX_WIDTH'(ENTRIES - 1) ? '0 : allocate_pointer + 1'b1;
      end
      live_count <= live_count_next;
    end
  end

  // Track the entry of the old word three cycles later
  logic [INDEX_WIDTH-1:0] old_index_q1;
  logic [INDEX_WIDTH-1:0] old_index_q2;
  logic [INDEX_WIDTH-1:0] old_index_q3;

  always_ff @(posedge clk) begin
    old_index_q1 <= allocate_pointer;
    old_index_q2 <= old_index_q1;
    old_index_q3 <= old_index_q2;
  end

  // Store the fields of each entry
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] written;
  prb_fields_t        fields [ENTRIES];
  logic [30:0]        old_coefs [ENTRIES];
  logic signed [20:0] sums_re [ENTRIES];
  logic signed [20:0] sums_im [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic fields_clock;
    logic old_clock;
    logic sum_clock;
    logic take_fields;
    logic take_old;
    logic take_sum;

    assign take_fields = allocate && allocate_pointer == INDEX_WIDTH'(entry);
    assign take_old = old_valid && old_index_q3 == INDEX_WIDTH'(entry);
    assign take_sum = sum_valid && sum_index == INDEX_WIDTH'(entry);

    rfha_clock_gate u_gate_fields (.clk(clk), .enable(take_fields), .test_enable(scan_en), .gated_clk(fields_clock));
    rfha_clock_gate u_gate_old (.clk(clk), .enable(take_old), .test_enable(scan_en), .gated_clk(old_clock));
    rfha_clock_gate u_gate_sum (.clk(clk), .enable(take_sum), .test_enable(scan_en), .gated_clk(sum_clock));

    prb_fields_t        fields_q;
    logic [30:0]        old_coef_q;
    logic signed [20:0] sum_re_q;
    logic signed [20:0] sum_im_q;

    always_ff @(posedge fields_clock) begin
      fields_q <= '{
        stream:    d0_tag.stream,
        prb:       d0_tag.prb,
        buffer:    d0_tag.buffer,
        slot_tag:  d0_tag.slot_key[7:0],
        gain_mant: d0_tag.gain_mant,
        gain_exp:  d0_tag.gain_exp
      };
    end

    always_ff @(posedge old_clock) begin
      old_coef_q <= old_coef;
    end

    always_ff @(posedge sum_clock) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
    end

    assign fields[entry] = fields_q;
    assign old_coefs[entry] = old_coef_q;
    assign sums_re[entry] = sum_re_q;
    assign sums_im[entry] = sum_im_q;

    // Mark the entry pending until its write
    // The write arrives late from the coefficient store, so it is registered
    // and clears the flag a cycle later. The hit masks the flag with the
    // registered write, so the entry stops counting in the cycle after its
    // write as before. An allocation in the cycle of the write would be lost,
    // but allocation follows the release by two cycles and the release never
    // comes before the write.
    always_ff @(posedge clk) begin
      if (rst) begin
        written[entry] <= 1'b0;
        pending[entry] <= 1'b0;
      end else begin
        written[entry] <= coef_written && entry_index == INDEX_WIDTH'(entry);
        pending[entry] <= take_fields || (pending[entry] && !written[entry]);
      end
    end

    // Check that no entry is allocated in the cycle of its write
    assert property (@(posedge clk) disable iff (rst) !(take_fields && coef_written && entry_index == INDEX_WIDTH'(entry)));
  end

  // Answer the hold query in the next cycle
  // The answer reflects the entries of the query cycle. It misses an entry
  // written in that cycle, which only holds a PRB for one more cycle, and one
  // entered from d0 in that cycle, which the issue unit compares itself
  // because its PRB may already have left the issue stage. The full flag is
  // exact.
  logic [ENTRIES-1:0] entry_hit;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_hit[entry] = pending[entry] && !written[entry] && fields[entry].stream == hold_query_stream && fields[entry].prb == hold_query_prb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_query_hit <= 1'b0;
      scoreboard_full <= 1'b0;
    end else begin
      hold_query_hit <= |entry_hit;
      scoreboard_full <= live_count_next >= (INDEX_WIDTH+1)'(ENTRIES);
    end
  end

  // Read the entries
  localparam int ENTRY_BITS = 94;
  localparam int ESTIMATE_BITS = 42;

  logic [ENTRY_BITS-1:0]    entry_words [ENTRIES];
  logic [ESTIMATE_BITS-1:0] estimate_words [ENTRIES];
  logic [ENTRY_BITS-1:0]    entry_read;
  logic [ESTIMATE_BITS-1:0] estimate_read;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_word
    assign entry_words[entry] = {fields[entry].stream, fields[entry].prb, fields[entry].buffer, fields[entry].slot_tag,
                                 sums_re[entry], sums_im[entry], old_coefs[entry]};
    assign estimate_words[entry] = {sums_re[entry], sums_im[entry]};
  end

  // Take each group of read bits from its own one-hot select copy, so that
  // no index register drives the whole read multiplexer
  if (SELECT_READ) begin : g_select_read
    always_comb begin
      entry_read = '0;
      estimate_read = '0;
      gain_exp = '0;
      gain_mant = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
          entry_read[bit_index] |= entry_select[bit_index * ENTRY_SELECTS / ENTRY_BITS][entry] && entry_words[entry][bit_index];
        end
        for (int bit_index = 0; bit_index < ESTIMATE_BITS; bit_index++) begin
          estimate_read[bit_index] |= estimate_select[bit_index * ESTIMATE_SELECTS / ESTIMATE_BITS][entry]
                                      && estimate_words[entry][bit_index];
        end
        gain_exp |= gain_exp_select[entry] ? fields[entry].gain_exp : 4'd0;
        gain_mant |= gain_mant_select[entry] ? fields[entry].gain_mant : 16'd0;
      end
    end
  end else begin : g_index_read
    assign gain_exp = fields[gain_exp_index].gain_exp;
    assign gain_mant = fields[gain_mant_index].gain_mant;
    assign entry_read = entry_words[entry_index];
    assign estimate_read = estimate_words[estimate_index];
  end

  assign {entry_stream, entry_prb, entry_buffer, entry_slot_tag, entry_sum_re, entry_sum_im, entry_old_coef} = entry_read;
  assign {estimate_re, estimate_im} = estimate_read;

endmodule
