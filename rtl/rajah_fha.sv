// Rajah-FHA block top
module rajah_fha #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [63:0]  ingest_tdata,
  input  logic [7:0]   ingest_tkeep,
  input  logic         ingest_tlast,
  input  logic         ingest_tuser,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  output logic [63:0]  record_tdata,
  output logic         record_tlast,
  output logic         record_tvalid,
  input  logic         record_tready,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic [255:0] pass_in_data,
  input  logic [31:0]  pass_in_ctrl,
  output logic [255:0] pass_out_data,
  output logic [31:0]  pass_out_ctrl,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import rfha_pkg::*;

  // Synchronize the reset pins
  logic core_rst_sync;
  logic ring_rst_sync;

  rfha_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst_sync)
  );

  rfha_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst_sync)
  );

  // Give every unit its own reset register
  // Each unit registers its reset once more, so the core is in reset for
  // four cycles after core_rst_n rises and the ring node for three.
  logic front_rst;
  logic issue_rst;
  logic datapath_rst;
  logic record_out_rst;
  logic control_core_rst;
  logic control_ring_rst;

  (* keep *) always_ff @(posedge core_clk) front_rst <= core_rst_sync;
  (* keep *) always_ff @(posedge core_clk) issue_rst <= core_rst_sync;
  (* keep *) always_ff @(posedge core_clk) datapath_rst <= core_rst_sync;
  (* keep *) always_ff @(posedge core_clk) record_out_rst <= core_rst_sync;
  (* keep *) always_ff @(posedge core_clk) control_core_rst <= core_rst_sync;

  (* keep *) always_ff @(posedge ring_clk) control_ring_rst <= ring_rst_sync;

  // Unit connections
  selector_t [7:0]          selectors;
  stream_settings_t [7:0]   stream_settings;
  global_settings_t         global_settings;
  logic                     packet_boundary;
  logic                     clear_done;
  logic                     issue_clear_done;
  logic                     datapath_clear_done;

  logic                     prb_valid;
  logic                     prb_ready;
  logic [47:0][7:0]         prb_bytes;
  logic [2:0]               prb_format;
  logic [10:0]              prb_scale;
  logic [12:0]              prb_triple;
  logic [8:0]               prb_index;
  logic                     prb_first;
  logic                     prb_last;
  section_tag_t             prb_tag;
  logic [7:0]               prb_frame;

  logic [2:0]               hold_query_stream;
  logic [8:0]               hold_query_prb;
  logic                     hold_query_hit;
  logic                     scoreboard_full;
  logic                     sweep_request;
  logic [12:0]              sweep_slot_key;
  logic                     sweep_done;
  logic                     close_request;
  logic                     close_done;
  logic                     symbol_fifo_empty;
  beat_tag_t                d0_tag;
  tag_copy_t [1:0]          d0_tag_copy;
  logic [LANES-1:0][31:0]   d0_samples;
  close_marker_t            d0_marker;

  logic                     pattern_write_valid;
  logic                     pattern_write_ready;
  logic [7:0]               pattern_write_addr;
  logic [63:0]              pattern_write_data;

  logic                     slot_word_valid;
  logic                     slot_word_ready;
  logic [7:0]               slot_part_ready;
  logic [63:0]              slot_word;
  logic                     slot_word_last;
  logic                     symbol_record_valid;
  logic [191:0]             symbol_record;

  logic                     count_packets_accepted;
  logic                     count_drop_ethertype;
  logic                     count_drop_ecpri;
  logic                     count_drop_unselected;
  logic                     count_drop_malformed;
  logic                     count_mac_errors;
  logic                     count_resync_beats;
  logic                     count_late_sections;
  logic                     count_late_slot_sections;
  logic                     count_duplicate_prbs;
  logic [4:0]               count_skipped_symbols;
  logic                     count_tracker_restarts;
  logic                     count_reference_prbs;
  logic                     count_measured_prbs;
  logic                     count_stale_coefficient_prbs;
  logic                     count_slot_records;
  logic                     count_symbol_records;
  logic                     count_symbol_records_dropped;
  logic [COUNTERS-1:0][4:0] counter_increments;

  // Let the front end start when both memories are clear
  assign clear_done = issue_clear_done & datapath_clear_done;

  rfha_front #(
    .LANES (LANES)
  ) u_front (
    .clk                    (core_clk),
    .rst                    (front_rst),
    .scan_en                (scan_en),
    .ingest_tdata           (ingest_tdata),
    .ingest_tkeep           (ingest_tkeep),
    .ingest_tlast           (ingest_tlast),
    .ingest_tuser           (ingest_tuser),
    .ingest_tvalid          (ingest_tvalid),
    .ingest_tready          (ingest_tready),
    .clear_done             (clear_done),
    .selectors              (selectors),
    .stream_settings        (stream_settings),
    .global_settings        (global_settings),
    .packet_boundary        (packet_boundary),
    .prb_valid              (prb_valid),
    .prb_ready              (prb_ready),
    .prb_bytes              (prb_bytes),
    .prb_format             (prb_format),
    .prb_scale              (prb_scale),
    .prb_triple             (prb_triple),
    .prb_index              (prb_index),
    .prb_first              (prb_first),
    .prb_last               (prb_last),
    .prb_tag                (prb_tag),
    .prb_frame              (prb_frame),
    .count_packets_accepted (count_packets_accepted),
    .count_drop_ethertype   (count_drop_ethertype),
    .count_drop_ecpri       (count_drop_ecpri),
    .count_drop_unselected  (count_drop_unselected),
    .count_drop_malformed   (count_drop_malformed),
    .count_mac_errors       (count_mac_errors),
    .count_resync_beats     (count_resync_beats)
  );

  rfha_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                      (core_clk),
    .rst                      (issue_rst),
    .scan_en                  (scan_en),
    .clear_done               (issue_clear_done),
    .prb_valid                (prb_valid),
    .prb_ready                (prb_ready),
    .prb_bytes                (prb_bytes),
    .prb_format               (prb_format),
    .prb_scale                (prb_scale),
    .prb_triple               (prb_triple),
    .prb_index                (prb_index),
    .prb_first                (prb_first),
    .prb_last                 (prb_last),
    .prb_tag                  (prb_tag),
    .prb_frame                (prb_frame),
    .hold_query_stream        (hold_query_stream),
    .hold_query_prb           (hold_query_prb),
    .hold_query_hit           (hold_query_hit),
    .scoreboard_full          (scoreboard_full),
    .sweep_request            (sweep_request),
    .sweep_slot_key           (sweep_slot_key),
    .sweep_done               (sweep_done),
    .close_request            (close_request),
    .close_done               (close_done),
    .symbol_records_idle      (symbol_fifo_empty),
    .d0_tag                   (d0_tag),
    .d0_tag_copy              (d0_tag_copy),
    .d0_samples               (d0_samples),
    .d0_marker                (d0_marker),
    .count_late_sections      (count_late_sections),
    .count_late_slot_sections (count_late_slot_sections),
    .count_duplicate_prbs     (count_duplicate_prbs),
    .count_skipped_symbols    (count_skipped_symbols),
    .count_tracker_restarts   (count_tracker_restarts)
  );

  rfha_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk                          (core_clk),
    .rst                          (datapath_rst),
    .scan_en                      (scan_en),
    .clear_done                   (datapath_clear_done),
    .d0_tag                       (d0_tag),
    .d0_tag_copy                  (d0_tag_copy),
    .d0_samples                   (d0_samples),
    .d0_marker                    (d0_marker),
    .hold_query_stream            (hold_query_stream),
    .hold_query_prb               (hold_query_prb),
    .hold_query_hit               (hold_query_hit),
    .scoreboard_full              (scoreboard_full),
    .sweep_request                (sweep_request),
    .sweep_slot_key               (sweep_slot_key),
    .sweep_done                   (sweep_done),
    .pattern_write_valid          (pattern_write_valid),
    .pattern_write_ready          (pattern_write_ready),
    .pattern_write_addr           (pattern_write_addr),
    .pattern_write_data           (pattern_write_data),
    .slot_word_valid              (slot_word_valid),
    .slot_word_ready              (slot_word_ready),
    .slot_part_ready              (slot_part_ready),
    .slot_word                    (slot_word),
    .slot_word_last               (slot_word_last),
    .symbol_record_valid          (symbol_record_valid),
    .symbol_record                (symbol_record),
    .count_reference_prbs         (count_reference_prbs),
    .count_measured_prbs          (count_measured_prbs),
    .count_stale_coefficient_prbs (count_stale_coefficient_prbs),
    .count_slot_records           (count_slot_records)
  );

  rfha_record_out u_record_out (
    .clk                          (core_clk),
    .rst                          (record_out_rst),
    .scan_en                      (scan_en),
    .slot_word_valid              (slot_word_valid),
    .slot_word_ready              (slot_word_ready),
    .slot_part_ready              (slot_part_ready),
    .slot_word                    (slot_word),
    .slot_word_last               (slot_word_last),
    .symbol_record_valid          (symbol_record_valid),
    .symbol_record                (symbol_record),
    .record_tdata                 (record_tdata),
    .record_tlast                 (record_tlast),
    .record_tvalid                (record_tvalid),
    .record_tready                (record_tready),
    .count_symbol_records         (count_symbol_records),
    .count_symbol_records_dropped (count_symbol_records_dropped),
    .symbol_fifo_empty            (symbol_fifo_empty)
  );

  // Gather the counter events in counter order
  always_comb begin
    counter_increments = '0;
    counter_increments[CNT_PACKETS_ACCEPTED] = 5'(count_packets_accepted);
    counter_increments[CNT_DROP_ETHERTYPE] = 5'(count_drop_ethertype);
    counter_increments[CNT_DROP_ECPRI] = 5'(count_drop_ecpri);
    counter_increments[CNT_DROP_UNSELECTED] = 5'(count_drop_unselected);
    counter_increments[CNT_DROP_MALFORMED] = 5'(count_drop_malformed);
    counter_increments[CNT_MAC_ERRORS] = 5'(count_mac_errors);
    counter_increments[CNT_RESYNC_BEATS] = 5'(count_resync_beats);
    counter_increments[CNT_LATE_SECTIONS] = 5'(count_late_sections);
    counter_increments[CNT_LATE_SLOT_SECTIONS] = 5'(count_late_slot_sections);
    counter_increments[CNT_DUPLICATE_PRBS] = 5'(count_duplicate_prbs);
    counter_increments[CNT_SKIPPED_SYMBOLS] = count_skipped_symbols;
    counter_increments[CNT_TRACKER_RESTARTS] = 5'(count_tracker_restarts);
    counter_increments[CNT_REFERENCE_PRBS] = 5'(count_reference_prbs);
    counter_increments[CNT_MEASURED_PRBS] = 5'(count_measured_prbs);
    counter_increments[CNT_STALE_COEFFICIENT_PRBS] = 5'(count_stale_coefficient_prbs);
    counter_increments[CNT_SLOT_RECORDS] = 5'(count_slot_records);
    counter_increments[CNT_SYMBOL_RECORDS] = 5'(count_symbol_records);
    counter_increments[CNT_SYMBOL_RECORDS_DROPPED] = 5'(count_symbol_records_dropped);
  end

  rfha_control u_control (
    .core_clk            (core_clk),
    .core_rst            (control_core_rst),
    .ring_clk            (ring_clk),
    .ring_rst            (control_ring_rst),
    .scan_en             (scan_en),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .selectors           (selectors),
    .stream_settings     (stream_settings),
    .global_settings     (global_settings),
    .packet_boundary     (packet_boundary),
    .pattern_write_valid (pattern_write_valid),
    .pattern_write_ready (pattern_write_ready),
    .pattern_write_addr  (pattern_write_addr),
    .pattern_write_data  (pattern_write_data),
    .close_request       (close_request),
    .close_done          (close_done),
    .counter_increments  (counter_increments)
  );

  rfha_pass_through u_pass_through (
    .clk           (core_clk),
    .pass_in_data  (pass_in_data),
    .pass_in_ctrl  (pass_in_ctrl),
    .pass_out_data (pass_out_data),
    .pass_out_ctrl (pass_out_ctrl)
  );

  // Tie the scan outputs low until the chains are stitched
  // scan_in is read only by the inserted chains.
  assign scan_out = '0;

endmodule
