// Ingest front end

/* verilator lint_off UNUSEDPARAM */
module rfha_front #(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [63:0]                           ingest_tdata,
  input  logic [7:0]                            ingest_tkeep,
  input  logic                                  ingest_tlast,
  input  logic                                  ingest_tuser,
  input  logic                                  ingest_tvalid,
  output logic                                  ingest_tready,
  input  logic                                  clear_done,
  input  rfha_pkg::selector_t [7:0]             selectors,
  input  rfha_pkg::stream_settings_t [7:0]      stream_settings,
  input  rfha_pkg::global_settings_t            global_settings,
  output logic                                  packet_boundary,
  output logic                                  prb_valid,
  input  logic                                  prb_ready,
  output logic [47:0][7:0]                      prb_bytes,
  output logic [2:0]                            prb_format,
  output logic [10:0]                           prb_scale,
  output logic [12:0]                           prb_triple,
  output logic [8:0]                            prb_index,
  output logic                                  prb_first,
  output logic                                  prb_last,
  output rfha_pkg::section_tag_t                prb_tag,
  output logic [7:0]                            prb_frame,
  output logic                                  count_packets_accepted,
  output logic                                  count_drop_ethertype,
  output logic                                  count_drop_ecpri,
  output logic                                  count_drop_unselected,
  output logic                                  count_drop_malformed,
  output logic                                  count_mac_errors,
  output logic                                  count_resync_beats
);
/* verilator lint_on UNUSEDPARAM */

  // LANES is unused here: the PRB handshake paces the front end at either issue rate.

  import rfha_pkg::*;

  // Raw beat skid, payload words and section tags
  localparam int BEAT_DEPTH = 2;
  localparam int WORD_DEPTH = 16;
  localparam int SECTION_DEPTH = 8;

  logic rst_input;
  logic rst_parser;
  logic rst_assembly;

  // Register the reset once per block
  always_ff @(posedge clk) begin
    rst_input <= rst;
    rst_parser <= rst;
    rst_assembly <= rst;
  end

  //--------------------------------------------------------------------------
  // Ready, resynchronization and the raw beat skid
  //--------------------------------------------------------------------------

  logic        ready;
  logic        accept;
  logic        resync;
  logic        beat_push;
  logic [1:0]  beat_count;
  logic [3:0]  keep_bytes;
  logic [69:0] beat_head;
  logic        beat_valid;
  logic        beat_pop;
  logic        beat_full_next;

  assign ingest_tready = ready && !rst_input;
  assign accept = ingest_tvalid && ingest_tready;
  assign beat_push = accept && !resync;

  always_comb begin
    keep_bytes = 4'd0;
    for (int j = 0; j < 8; j++) begin
      if (ingest_tkeep[j]) begin
        keep_bytes = 4'(j + 1);
      end
    end
  end

  // Keep ready high while the skid drains as fast as it fills
  assign beat_full_next = !beat_pop && (beat_count == 2'd2 || (beat_count == 2'd1 && beat_push));

  always_ff @(posedge clk) begin
    if (rst_input) begin
      ready <= 1'b0;
      resync <= 1'b1;
      count_resync_beats <= 1'b0;
    end
    else begin
      ready <= clear_done && !beat_full_next;
      count_resync_beats <= accept && resync;
      if (accept && ingest_tlast) begin
        resync <= 1'b0;
      end
    end
  end

  rfha_ingest_fifo #(
    .WIDTH (70),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_fifo (
    .clk              (clk),
    .rst              (rst_input),
    .scan_en          (scan_en),
    .push             (beat_push),
    .push_data        ({ingest_tuser, ingest_tlast, keep_bytes, ingest_tdata}),
    .push_second      (1'b0),
    .push_second_data ('0),
    .pop              (beat_pop),
    .head             (beat_head),
    .head_valid       (beat_valid),
    .count            (beat_count)
  );

  //--------------------------------------------------------------------------
  // Parser and packer, stalled together by the FIFO fill
  //--------------------------------------------------------------------------

  logic [$clog2(WORD_DEPTH):0]    word_count;
  logic [3:0]                     section_count;
  logic                           advance;
  logic                           pack_valid;
  logic [63:0]                    pack_data;
  logic [2:0]                     pack_a_lane;
  logic [3:0]                     pack_a_count;
  logic                           pack_a_end;
  logic                           pack_b_load;
  logic [3:0][7:0]                pack_b_lane;
  logic [3:0]                     pack_b_count;
  logic                           section_push;
  section_tag_t                   section_tag;
  logic [2:0]                     section_format;
  logic [10:0]                    section_mod_scale;

  assign advance = word_count <= ($clog2(WORD_DEPTH)+1)'(WORD_DEPTH - 2)
                   && section_count <= ($clog2(SECTION_DEPTH)+1)'(SECTION_DEPTH - 1);

  rfha_parser u_parser (
    .clk                    (clk),
    .rst                    (rst_parser),
    .scan_en                (scan_en),
    .advance                (advance),
    .beat_valid             (beat_valid),
    .beat_data              (beat_head[63:0]),
    .beat_bytes             (beat_head[67:64]),
    .beat_last              (beat_head[68]),
    .beat_user              (beat_head[69]),
    .beat_pop               (beat_pop),
    .selectors              (selectors),
    .stream_settings        (stream_settings),
    .global_settings        (global_settings),
    .packet_boundary        (packet_boundary),
    .pack_valid             (pack_valid),
    .pack_data              (pack_data),
    .pack_a_lane            (pack_a_lane),
    .pack_a_count           (pack_a_count),
    .pack_a_end             (pack_a_end),
    .pack_b_load            (pack_b_load),
    .pack_b_lane            (pack_b_lane),
    .pack_b_count           (pack_b_count),
    .section_push           (section_push),
    .section_tag            (section_tag),
    .section_format         (section_format),
    .section_mod_scale      (section_mod_scale),
    .count_packets_accepted (count_packets_accepted),
    .count_drop_ethertype   (count_drop_ethertype),
    .count_drop_ecpri       (count_drop_ecpri),
    .count_drop_unselected  (count_drop_unselected),
    .count_drop_malformed   (count_drop_malformed),
    .count_mac_errors       (count_mac_errors)
  );

  logic        word_push;
  logic [68:0] word_data;
  logic        word_second_push;
  logic [68:0] word_second_data;

  rfha_byte_packer u_packer (
    .clk              (clk),
    .rst              (rst_parser),
    .advance          (advance),
    .pack_valid       (pack_valid),
    .pack_data        (pack_data),
    .pack_a_lane      (pack_a_lane),
    .pack_a_count     (pack_a_count),
    .pack_a_end       (pack_a_end),
    .pack_b_load      (pack_b_load),
    .pack_b_lane      (pack_b_lane),
    .pack_b_count     (pack_b_count),
    .word_push        (word_push),
    .word_data        (word_data),
    .word_second_push (word_second_push),
    .word_second_data (word_second_data)
  );

  //--------------------------------------------------------------------------
  // Ingest FIFO of payload words
  //--------------------------------------------------------------------------

  logic [68:0]              word_fifo_head;
  logic                     word_fifo_valid;
  logic                     word_fifo_pop;

  rfha_ingest_fifo #(
    .WIDTH (69),
    .DEPTH (WORD_DEPTH)
  ) u_word_fifo (
    .clk              (clk),
    .rst              (rst_parser),
    .scan_en          (scan_en),
    .push             (word_push),
    .push_data        (word_data),
    .push_second      (word_second_push),
    .push_second_data (word_second_data),
    .pop              (word_fifo_pop),
    .head             (word_fifo_head),
    .head_valid       (word_fifo_valid),
    .count            (word_count)
  );

  //--------------------------------------------------------------------------
  // PRB assembly
  //--------------------------------------------------------------------------

  rfha_prb_assembly u_assembly (
    .clk               (clk),
    .rst               (rst_assembly),
    .scan_en           (scan_en),
    .fifo_valid        (word_fifo_valid),
    .fifo_head         (word_fifo_head),
    .fifo_pop          (word_fifo_pop),
    .section_push      (section_push && advance),
    .section_tag       (section_tag),
    .section_format    (section_format),
    .section_mod_scale (section_mod_scale),
    .section_count     (section_count),
    .prb_valid         (prb_valid),
    .prb_ready         (prb_ready),
    .prb_bytes         (prb_bytes),
    .prb_format        (prb_format),
    .prb_scale         (prb_scale),
    .prb_triple        (prb_triple),
    .prb_index         (prb_index),
    .prb_first         (prb_first),
    .prb_last          (prb_last),
    .prb_tag           (prb_tag),
    .prb_frame         (prb_frame)
  );

endmodule
