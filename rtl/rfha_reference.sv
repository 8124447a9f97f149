// Rajah-FHA reference side of the datapath
module rfha_reference #(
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
  input  logic                                  pattern_write_valid,
  output logic                                  pattern_write_ready,
  input  logic [7:0]                            pattern_write_addr,
  input  logic [63:0]                           pattern_write_data,
  output logic [38:0]                           coef_read_word,
  output logic                                  symbol_record_valid,
  output logic [191:0]                          symbol_record,
  output logic                                  count_reference_prbs
);

  // A reference PRB's H is complete BEATS + 5 cycles after its beat 0 is in d0,
  // and its coefficient word 20 cycles after that. Its scoreboard entry lives
  // until the drift operands are read, one cycle after the word.
  localparam int BEATS = 12 / LANES;
  localparam int SUM_LATENCY = BEATS + 5;
  localparam int WORD_LATENCY = 20;
  localparam int PRB_LATENCY = SUM_LATENCY + WORD_LATENCY;
  localparam int ENTRY_LIFE = PRB_LATENCY + 1;
  localparam int ENTRIES = (ENTRY_LIFE + BEATS - 1) / BEATS + 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int ENTRY_SELECTS = 6;
  localparam int ESTIMATE_SELECTS = 3;

  // Register the reset once per block
  (* keep *) logic rst_store;
  (* keep *) logic rst_correlator;
  (* keep *) logic rst_reciprocal;
  (* keep *) logic rst_scoreboard;
  (* keep *) logic rst_sums;

  always_ff @(posedge clk) begin
    rst_store <= rst;
    rst_correlator <= rst;
    rst_reciprocal <= rst;
    rst_scoreboard <= rst;
    rst_sums <= rst;
  end

  // Take the decoded fields from the copies of d0
  // The store reads its banks through copy 0. The scoreboard and the
  // correlator's pattern RAM side share copy 1, and the correlator's beat
  // controls take d0_tag itself.
  function automatic rfha_pkg::beat_tag_t with_copy(input rfha_pkg::beat_tag_t tag, input rfha_pkg::tag_copy_t copy);
    rfha_pkg::beat_tag_t result;
    result = tag;
    result.valid = copy.valid;
    result.beat = copy.beat;
    result.stream = copy.stream;
    result.prb = copy.prb;
    result.reference = copy.reference;
    return result;
  endfunction

  rfha_pkg::beat_tag_t store_tag;
  rfha_pkg::beat_tag_t scoreboard_tag;

  assign store_tag = with_copy(d0_tag, d0_tag_copy[0]);
  assign scoreboard_tag = with_copy(d0_tag, d0_tag_copy[1]);

  // Connect the blocks
  logic [INDEX_WIDTH-1:0] allocate_index;
  logic                   old_valid;
  logic [30:0]            old_coef;
  logic                   sum_valid;
  logic [INDEX_WIDTH-1:0] sum_index;
  logic signed [20:0]     sum_re;
  logic signed [20:0]     sum_im;
  logic [INDEX_WIDTH-1:0] estimate_index;
  logic signed [20:0]     estimate_re;
  logic signed [20:0]     estimate_im;
  logic [INDEX_WIDTH-1:0] gain_exp_index;
  logic [3:0]             gain_exp;
  logic [INDEX_WIDTH-1:0] gain_mant_index;
  logic [15:0]            gain_mant;
  logic                   coef_valid;
  logic                   coef_valid_copy;
  logic [5:0]             coef_present;
  logic [1:0][4:0]        sum_negative;
  logic [INDEX_WIDTH-1:0] coef_index;
  logic [30:0]            coef;
  logic [INDEX_WIDTH-1:0] entry_index;
  logic [ENTRY_SELECTS-1:0][ENTRIES-1:0]    entry_select;
  logic [ESTIMATE_SELECTS-1:0][ENTRIES-1:0] estimate_select;
  logic [ENTRIES-1:0]     gain_exp_select;
  logic [ENTRIES-1:0]     gain_mant_select;
  logic [2:0]             entry_stream;
  logic [8:0]             entry_prb;
  logic                   entry_buffer;
  logic [7:0]             entry_slot_tag;
  logic signed [20:0]     entry_sum_re;
  logic signed [20:0]     entry_sum_im;
  logic [30:0]            entry_old_coef;
  logic                   coef_written;
  logic                   release_entry;

  rfha_coef_store u_store (
    .clk            (clk),
    .rst            (rst_store),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .d0_tag         (store_tag),
    .coef_read_word (coef_read_word),
    .old_valid      (old_valid),
    .old_coef       (old_coef),
    .coef_valid     (coef_valid),
    .coef           (coef),
    .coef_present   (coef_present),
    .coef_slot_tag  (entry_slot_tag),
    .coef_stream    (entry_stream),
    .coef_prb       (entry_prb),
    .coef_written   (coef_written)
  );

  rfha_scoreboard #(.ENTRIES(ENTRIES), .INDEX_WIDTH(INDEX_WIDTH), .SELECT_READ(1'b1), .ENTRY_SELECTS(ENTRY_SELECTS),
                    .ESTIMATE_SELECTS(ESTIMATE_SELECTS)) u_scoreboard (
    .clk               (clk),
    .rst               (rst_scoreboard),
    .scan_en           (scan_en),
    .d0_tag            (scoreboard_tag),
    .hold_query_stream (hold_query_stream),
    .hold_query_prb    (hold_query_prb),
    .hold_query_hit    (hold_query_hit),
    .scoreboard_full   (scoreboard_full),
    .allocate_index    (allocate_index),
    .old_valid         (old_valid),
    .old_coef          (old_coef),
    .sum_valid         (sum_valid),
    .sum_index         (sum_index),
    .sum_re            (sum_re),
    .sum_im            (sum_im),
    .estimate_index    (estimate_index),
    .estimate_re       (estimate_re),
    .estimate_im       (estimate_im),
    .gain_exp_index    (gain_exp_index),
    .gain_exp          (gain_exp),
    .gain_mant_index   (gain_mant_index),
    .gain_mant         (gain_mant),
    .entry_index       (entry_index),
    .entry_select      (entry_select),
    .estimate_select   (estimate_select),
    .gain_exp_select   (gain_exp_select),
    .gain_mant_select  (gain_mant_select),
    .entry_stream      (entry_stream),
    .entry_prb         (entry_prb),
    .entry_buffer      (entry_buffer),
    .entry_slot_tag    (entry_slot_tag),
    .entry_sum_re      (entry_sum_re),
    .entry_sum_im      (entry_sum_im),
    .entry_old_coef    (entry_old_coef),
    .coef_written      (coef_written),
    .release_entry     (release_entry)
  );

  rfha_correlator #(.LANES(LANES), .INDEX_WIDTH(INDEX_WIDTH)) u_correlator (
    .clk                 (clk),
    .rst                 (rst_correlator),
    .scan_en             (scan_en),
    .d0_tag              (scoreboard_tag),
    .d0_control_tag      (d0_tag),
    .d0_samples          (d0_samples),
    .entry_index         (allocate_index),
    .pattern_write_valid (pattern_write_valid),
    .pattern_write_ready (pattern_write_ready),
    .pattern_write_addr  (pattern_write_addr),
    .pattern_write_data  (pattern_write_data),
    .sum_valid           (sum_valid),
    .sum_index           (sum_index),
    .sum_re              (sum_re),
    .sum_im              (sum_im),
    .sum_negative        (sum_negative)
  );

  rfha_reciprocal #(.INDEX_WIDTH(INDEX_WIDTH), .ENTRIES(ENTRIES), .ENTRY_SELECTS(ENTRY_SELECTS),
                    .ESTIMATE_SELECTS(ESTIMATE_SELECTS)) u_reciprocal (
    .clk             (clk),
    .rst             (rst_reciprocal),
    .scan_en         (scan_en),
    .sum_valid       (sum_valid),
    .sum_index       (sum_index),
    .sum_re          (sum_re),
    .sum_im          (sum_im),
    .sum_negative    (sum_negative),
    .estimate_index  (estimate_index),
    .estimate_select (estimate_select),
    .estimate_re     (estimate_re),
    .estimate_im     (estimate_im),
    .gain_exp_index  (gain_exp_index),
    .gain_exp_select (gain_exp_select),
    .gain_exp        (gain_exp),
    .gain_mant_index (gain_mant_index),
    .gain_mant_select(gain_mant_select),
    .gain_mant       (gain_mant),
    .coef_valid      (coef_valid),
    .coef_valid_copy (coef_valid_copy),
    .coef_index      (coef_index),
    .entry_select    (entry_select),
    .coef            (coef),
    .coef_present    (coef_present)
  );

  rfha_symbol_sums #(.BEATS(BEATS), .INDEX_WIDTH(INDEX_WIDTH), .PRB_LATENCY(PRB_LATENCY)) u_sums (
    .clk                 (clk),
    .rst                 (rst_sums),
    .scan_en             (scan_en),
    .d0_marker           (d0_marker),
    .coef_valid          (coef_valid),
    .coef_valid_copy     (coef_valid_copy),
    .coef_index          (coef_index),
    .coef                (coef),
    .entry_index         (entry_index),
    .entry_stream        (entry_stream),
    .entry_prb           (entry_prb),
    .entry_buffer        (entry_buffer),
    .entry_sum_re        (entry_sum_re),
    .entry_sum_im        (entry_sum_im),
    .entry_old_coef      (entry_old_coef),
    .release_entry       (release_entry),
    .symbol_record_valid (symbol_record_valid),
    .symbol_record       (symbol_record)
  );

  assign count_reference_prbs = coef_valid;

endmodule
