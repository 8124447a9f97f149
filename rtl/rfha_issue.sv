// PRB admission, issue and decompression
module rfha_issue #(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  output logic                                  clear_done,
  input  logic                                  prb_valid,
  output logic                                  prb_ready,
  input  logic [47:0][7:0]                      prb_bytes,
  input  logic [2:0]                            prb_format,
  input  logic [10:0]                           prb_scale,
  input  logic [12:0]                           prb_triple,
  input  logic [8:0]                            prb_index,
  input  logic                                  prb_first,
  input  logic                                  prb_last,
  input  rfha_pkg::section_tag_t                prb_tag,
  input  logic [7:0]                            prb_frame,
  output logic [2:0]                            hold_query_stream,
  output logic [8:0]                            hold_query_prb,
  input  logic                                  hold_query_hit,
  input  logic                                  scoreboard_full,
  output logic                                  sweep_request,
  output logic [12:0]                           sweep_slot_key,
  input  logic                                  sweep_done,
  input  logic                                  close_request,
  output logic                                  close_done,
  input  logic                                  symbol_records_idle,
  output rfha_pkg::beat_tag_t                   d0_tag,
  output rfha_pkg::tag_copy_t [1:0]             d0_tag_copy,
  output logic [LANES-1:0][31:0]                d0_samples,
  output rfha_pkg::close_marker_t               d0_marker,
  output logic                                  count_late_sections,
  output logic                                  count_late_slot_sections,
  output logic                                  count_duplicate_prbs,
  output logic [4:0]                            count_skipped_symbols,
  output logic                                  count_tracker_restarts
);

  // Items in the check stages and the issue queue together never exceed the queue depth.
  localparam int QUEUE_DEPTH = 3;
  localparam int SLOTS = 3;

  // Register the reset once per block
  // Each copy has its own kept process so that synthesis does not merge them.
  logic rst_tracker;
  logic rst_check;
  logic rst_counts;
  logic rst_sequencer;
  logic rst_decompressor;

  (* keep *) always_ff @(posedge clk) rst_tracker <= rst;
  (* keep *) always_ff @(posedge clk) rst_check <= rst;
  (* keep *) always_ff @(posedge clk) rst_counts <= rst;
  (* keep *) always_ff @(posedge clk) rst_sequencer <= rst;
  (* keep *) always_ff @(posedge clk) rst_decompressor <= rst;

  logic [16:0]      head_symbol_key;
  logic [12:0]      head_slot_key;
  logic [17:0]      head_symbol_distance;
  logic [13:0]      head_slot_distance;
  logic [7:0][16:0] newest_key;
  logic [12:0]      current_slot;
  logic [2:0][7:0]  admit_select;

  logic        slot_available;
  logic [1:0]  free_slot;
  logic        credit_available;
  logic        store_enable;
  logic [16:0] store_symbol_key;
  logic [12:0] store_slot_key;
  logic        drop_release_valid;
  logic [1:0]  drop_release_slot;
  logic [2:0]  duplicate_release;

  logic        item_valid;
  logic        item_close;
  logic        item_command;
  logic [2:0]  item_stream;
  logic        item_buffer;
  logic        item_reference;
  logic [1:0]  item_slot;
  logic [8:0]  item_prb;
  logic        item_out_of_order;
  logic [16:0] item_symbol_key;
  logic [8:0]  item_expected;

  logic        check_busy;
  logic        queue_pop;
  logic        push_valid;
  logic        push_close;
  logic        push_command;
  logic [2:0]  push_stream;
  logic        push_buffer;
  logic        push_reference;
  logic [1:0]  push_slot;
  logic [8:0]  push_prb;
  logic [16:0] push_symbol_key;
  logic [8:0]  push_received;
  logic [8:0]  push_expected;
  logic [8:0]  push_duplicates;
  logic [8:0]  push_out_of_order;
  logic        sequencer_idle;
  logic        downstream_idle;

  assign downstream_idle = ~check_busy & sequencer_idle;

  rfha_section_keys u_keys (
    .clk             (clk),
    .tag_stream      (prb_tag.stream),
    .tag_frame       (prb_tag.frame),
    .tag_frame_copy  (prb_frame),
    .tag_subframe    (prb_tag.subframe),
    .tag_slot        (prb_tag.slot),
    .tag_symbol      (prb_tag.symbol),
    .newest_key      (newest_key),
    .current_slot    (current_slot),
    .symbol_key      (head_symbol_key),
    .slot_key        (head_slot_key),
    .symbol_distance (head_symbol_distance),
    .slot_distance   (head_slot_distance),
    .admit_select    (admit_select)
  );

  rfha_tracker u_tracker (
    .clk                      (clk),
    .rst                      (rst_tracker),
    .clear_done               (clear_done),
    .prb_valid                (prb_valid),
    .prb_ready                (prb_ready),
    .prb_index                (prb_index),
    .prb_first                (prb_first),
    .prb_last                 (prb_last),
    .tag_stream               (prb_tag.stream),
    .tag_start_prb            (prb_tag.start_prb),
    .tag_num_prbs             (prb_tag.num_prbs),
    .tag_expected_prbs        (prb_tag.expected_prbs),
    .tag_reference            (prb_tag.reference),
    .admit_select             (admit_select),
    .head_symbol_key          (head_symbol_key),
    .head_slot_key            (head_slot_key),
    .head_symbol_distance     (head_symbol_distance),
    .head_slot_distance       (head_slot_distance),
    .newest_key               (newest_key),
    .current_slot             (current_slot),
    .slot_available           (slot_available),
    .free_slot                (free_slot),
    .credit_available         (credit_available),
    .store_enable             (store_enable),
    .store_symbol_key         (store_symbol_key),
    .store_slot_key           (store_slot_key),
    .release_valid            (drop_release_valid),
    .release_slot             (drop_release_slot),
    .item_valid               (item_valid),
    .item_close               (item_close),
    .item_command             (item_command),
    .item_stream              (item_stream),
    .item_buffer              (item_buffer),
    .item_reference           (item_reference),
    .item_slot                (item_slot),
    .item_prb                 (item_prb),
    .item_out_of_order        (item_out_of_order),
    .item_symbol_key          (item_symbol_key),
    .item_expected            (item_expected),
    .downstream_idle          (downstream_idle),
    .sweep_request            (sweep_request),
    .sweep_slot_key           (sweep_slot_key),
    .sweep_done               (sweep_done),
    .close_request            (close_request),
    .close_done               (close_done),
    .count_late_sections      (count_late_sections),
    .count_late_slot_sections (count_late_slot_sections),
    .count_skipped_symbols    (count_skipped_symbols),
    .count_tracker_restarts   (count_tracker_restarts)
  );

  rfha_arrival_check #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_check (
    .clk                  (clk),
    .rst                  (rst_check),
    .rst_counts           (rst_counts),
    .clear_done           (clear_done),
    .item_valid           (item_valid),
    .item_close           (item_close),
    .item_command         (item_command),
    .item_stream          (item_stream),
    .item_buffer          (item_buffer),
    .item_reference       (item_reference),
    .item_slot            (item_slot),
    .item_prb             (item_prb),
    .item_out_of_order    (item_out_of_order),
    .item_symbol_key      (item_symbol_key),
    .item_expected        (item_expected),
    .queue_pop            (queue_pop),
    .credit_available     (credit_available),
    .busy                 (check_busy),
    .release_slots        (duplicate_release),
    .push_valid           (push_valid),
    .push_close           (push_close),
    .push_command         (push_command),
    .push_stream          (push_stream),
    .push_buffer          (push_buffer),
    .push_reference       (push_reference),
    .push_slot            (push_slot),
    .push_prb             (push_prb),
    .push_symbol_key      (push_symbol_key),
    .push_received        (push_received),
    .push_expected        (push_expected),
    .push_duplicates      (push_duplicates),
    .push_out_of_order    (push_out_of_order),
    .count_duplicate_prbs (count_duplicate_prbs)
  );

  logic [SLOTS-1:0][47:0][7:0] slot_bytes;
  logic [SLOTS-1:0][7:0]       slot_format_hot;
  logic [SLOTS-1:0][10:0]      slot_scale;
  logic [SLOTS-1:0][12:0]      slot_triple;
  logic [SLOTS-1:0]            head_slot_next;
  logic                        issue_beat;
  logic                        advance;
  rfha_pkg::beat_tag_t         issue_tag;
  rfha_pkg::close_marker_t     issue_marker;

  rfha_beat_sequencer #(
    .LANES (LANES),
    .DEPTH (QUEUE_DEPTH),
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk                     (clk),
    .rst                     (rst_sequencer),
    .scan_en                 (scan_en),
    .store_enable            (store_enable),
    .store_bytes             (prb_bytes),
    .store_format            (prb_format),
    .store_scale             (prb_scale),
    .store_triple            (prb_triple),
    .store_symbol            (prb_tag.symbol),
    .store_modulation        (prb_tag.modulation),
    .store_gain_mant         (prb_tag.gain_mant),
    .store_gain_exp          (prb_tag.gain_exp),
    .store_err_shift         (prb_tag.err_shift),
    .store_pwr_shift         (prb_tag.pwr_shift),
    .store_symbol_key        (store_symbol_key),
    .store_slot_key          (store_slot_key),
    .slot_available          (slot_available),
    .free_slot               (free_slot),
    .drop_release_valid      (drop_release_valid),
    .drop_release_slot       (drop_release_slot),
    .duplicate_release       (duplicate_release),
    .push_valid              (push_valid),
    .push_close              (push_close),
    .push_command            (push_command),
    .push_stream             (push_stream),
    .push_buffer             (push_buffer),
    .push_reference          (push_reference),
    .push_slot               (push_slot),
    .push_prb                (push_prb),
    .push_symbol_key         (push_symbol_key),
    .push_received           (push_received),
    .push_expected           (push_expected),
    .push_duplicates         (push_duplicates),
    .push_out_of_order       (push_out_of_order),
    .queue_pop               (queue_pop),
    .idle                    (sequencer_idle),
    .symbol_records_idle     (symbol_records_idle),
    .hold_query_stream       (hold_query_stream),
    .hold_query_prb          (hold_query_prb),
    .hold_query_hit          (hold_query_hit),
    .scoreboard_full         (scoreboard_full),
    .sweep_request           (sweep_request),
    .slot_bytes              (slot_bytes),
    .slot_format_hot         (slot_format_hot),
    .slot_scale              (slot_scale),
    .slot_triple             (slot_triple),
    .head_slot_next          (head_slot_next),
    .issue_beat              (issue_beat),
    .advance                 (advance),
    .issue_tag               (issue_tag),
    .issue_marker            (issue_marker),
    .d0_tag                  (d0_tag),
    .d0_marker_valid         (d0_marker.valid)
  );

  rfha_decompressor #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_decompressor (
    .clk             (clk),
    .rst             (rst_decompressor),
    .scan_en         (scan_en),
    .slot_bytes      (slot_bytes),
    .slot_format_hot (slot_format_hot),
    .slot_scale      (slot_scale),
    .slot_triple     (slot_triple),
    .head_slot_next  (head_slot_next),
    .issue_beat      (issue_beat),
    .advance         (advance),
    .issue_tag       (issue_tag),
    .issue_marker    (issue_marker),
    .d0_tag          (d0_tag),
    .d0_tag_copy     (d0_tag_copy),
    .d0_samples      (d0_samples),
    .d0_marker       (d0_marker)
  );

endmodule
