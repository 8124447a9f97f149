// U-plane header parser
module rfha_parser (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              advance,
  input  logic                              beat_valid,
  input  logic [63:0]                       beat_data,
  input  logic [3:0]                        beat_bytes,
  input  logic                              beat_last,
  input  logic                              beat_user,
  output logic                              beat_pop,
  input  rfha_pkg::selector_t [7:0]         selectors,
  input  rfha_pkg::stream_settings_t [7:0]  stream_settings,
  input  rfha_pkg::global_settings_t        global_settings,
  output logic                              packet_boundary,
  output logic                              pack_valid,
  output logic [63:0]                       pack_data,
  output logic [2:0]                        pack_a_lane,
  output logic [3:0]                        pack_a_count,
  output logic                              pack_a_end,
  output logic                              pack_b_load,
  output logic [3:0][7:0]                   pack_b_lane,
  output logic [3:0]                        pack_b_count,
  output logic                              section_push,
  output rfha_pkg::section_tag_t            section_tag,
  output logic [2:0]                        section_format,
  output logic [10:0]                       section_mod_scale,
  output logic                              count_packets_accepted,
  output logic                              count_drop_ethertype,
  output logic                              count_drop_ecpri,
  output logic                              count_drop_unselected,
  output logic                              count_drop_malformed,
  output logic                              count_mac_errors
);

  import rfha_pkg::*;

  // pass flags handed from stage to stage
  typedef struct packed {
    logic        valid;
    logic        sequence_bit;
    logic [7:0]  mask_a;
    logic [7:0]  mask_b;
    logic        end_a;
    logic        header;
    logic        replay;
    logic        header_overrun;
    logic        truncated;
    logic        packet_ok;
    logic        event_accept;
    logic        event_ethertype;
    logic        event_ecpri;
    logic        event_unselected;
    logic        event_malformed;
    logic        event_mac;
  } pass_t;

  // The sequence bit is read in stage 3 only.
  /* verilator lint_off UNUSEDSIGNAL */
  pass_t pass_d2;
  pass_t pass_d4;
  /* verilator lint_on UNUSEDSIGNAL */
  pass_t pass_d3;
  pass_t pass_next;

  // beat data of stages 3 and 4, section length and cursor bases
  logic [63:0] data_d3;
  logic [63:0] data_d4;
  logic [14:0] length_d3;
  logic [1:0][14:0] length_copy_d3;
  logic [16:0] room_d3;
  logic [17:0] header_room_d3;
  logic [16:0] last_base_d3;
  logic [16:0] header_base_d3;
  logic [16:0] payload_base_d3;
  logic        overrun_d4;

  // fields of the section header in flight, one at a time
  logic [8:0]  section_start;
  logic [8:0]  section_prbs;
  logic [2:0]  section_code;
  logic [5:0]  section_length;
  logic        section_fatal_held;
  logic        section_bad_held;

  // current beat and the one before it
  logic        current_valid;
  logic [63:0] current_data;
  logic [3:0]  current_bytes;
  logic        current_last;
  logic        current_user;
  logic [63:0] previous_data;

  // packet state
  logic [13:0] beat_number;
  logic        sequence_bit;
  logic        vlan;
  logic        packet_failed;
  logic        packet_accepted;
  logic        in_sections;
  logic [2:0]  stream;
  logic [1:0]  stream_method;
  logic [3:0]  stream_width;
  logic        header_six;
  logic [16:0] payload_end;
  logic [16:0] payload_last;
  logic        vlan_next;

  // copies of the packet state for the byte masks and header decode
  (* keep *) logic [13:0] beat_copy;
  (* keep *) logic        header_six_copy;
  (* keep *) logic [16:0] payload_end_copy;
  logic [1:0][16:0] payload_start_copy;
  logic [3:0]  fatal_copy;

  // section cursor
  logic [16:0] next_header;
  logic [16:0] header_end;
  logic [16:0] payload_start;
  logic [16:0] region_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] region_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        header_known;
  logic        header_inside;
  logic        region_valid;
  logic        waiting;
  logic        repeat_pass;
  logic [3:0]  low_lane;

  // packet settings snapshot for the section tags
  logic [2:0]  snap_stream;
  logic [7:0]  snap_frame;
  logic [3:0]  snap_subframe;
  logic        snap_slot;
  logic [3:0]  snap_symbol;
  logic [1:0]  snap_modulation;
  logic        snap_reference;
  logic [15:0] snap_gain_mant;
  logic [3:0]  snap_gain_exp;
  logic [10:0] snap_mod_scale;
  global_settings_t snap_global;

  logic        section_keep;
  logic        rest_dropped;

  // local reset
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  //--------------------------------------------------------------------------
  // Stage 1: one pass over the current beat
  //--------------------------------------------------------------------------

  logic [15:0][7:0] window;
  logic [16:0]      beat_base;
  logic             pass_active;
  logic             last_pass;
  logic [7:0]       lane_ok;

  assign window = {current_data, previous_data};
  assign beat_base = {beat_number, 3'b000};
  assign pass_active = advance && current_valid && !(waiting && !header_known);

  // Lanes of this beat below a position
  function automatic logic [7:0] below(input logic [16:0] position, input logic [13:0] beat);
    logic [7:0] mask;
    if (position[16:3] > beat) begin
      mask = 8'hff;
    end
    else if (position[16:3] == beat) begin
      mask = 8'((9'd1 << position[2:0]) - 9'd1);
    end
    else begin
      mask = 8'h00;
    end
    return mask;
  endfunction

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_ok[j] = 4'(j) >= low_lane && 4'(j) < current_bytes;
    end
  end

  // Pick the section header out of the two-beat window
  logic        header_in_current;
  logic [3:0]  header_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][7:0] header_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        header_here;

  // Decode the section header
  logic        field_rb;
  logic        field_sym_inc;
  logic [9:0]  field_start;
  logic [7:0]  field_count;
  logic [3:0]  comp_width;
  logic [3:0]  comp_method;
  logic        method_known;
  logic        format_ok;
  logic [2:0]  format_code;
  logic [4:0]  full_width;
  logic [5:0]  prb_length;
  logic        section_fatal;
  logic        section_bad;
  logic        section_short;
  logic [8:0]  effective_count;
  logic [10:0] section_stop;
  logic        replay;

  assign field_rb = header_byte[1][3];
  assign field_sym_inc = header_byte[1][2];
  assign field_start = {header_byte[1][1:0], header_byte[2]};
  assign field_count = header_byte[3];
  assign comp_width = header_six_copy ? header_byte[4][7:4] : stream_width;
  assign comp_method = header_six_copy ? header_byte[4][3:0]
                                  : (stream_method == 2'd2 ? 4'd4 : {2'b00, stream_method});

  always_comb begin
    format_ok = 1'b0;
    format_code = 3'd0;
    if (comp_method == 4'd0 && comp_width == 4'd0) begin
      format_ok = 1'b1;
      format_code = 3'd0;
    end
    else if (comp_method == 4'd1 && comp_width == 4'd9) begin
      format_ok = 1'b1;
      format_code = 3'd1;
    end
    else if (comp_method == 4'd1 && comp_width == 4'd12) begin
      format_ok = 1'b1;
      format_code = 3'd2;
    end
    else if (comp_method == 4'd1 && comp_width == 4'd14) begin
      format_ok = 1'b1;
      format_code = 3'd3;
    end
    else if (comp_method == 4'd4 && comp_width >= 4'd1 && comp_width <= 4'd4) begin
      format_ok = 1'b1;
      format_code = 3'd3 + comp_width[2:0];
    end
  end

  // Size the PRB of a known method even when its width is unsupported
  assign method_known = comp_method == 4'd0 || comp_method == 4'd1 || comp_method == 4'd4;
  assign full_width = comp_width == 4'd0 ? 5'd16 : {1'b0, comp_width};
  assign prb_length = 6'(3 * full_width) + {5'd0, comp_method == 4'd1};

  assign section_stop = {1'b0, field_start} + {3'b000, field_count};
  assign section_fatal = !method_known || (field_count == 8'd0 && field_start >= 10'd273);
  assign section_bad = field_rb || field_sym_inc || field_start >= 10'd273 || !format_ok
                       || (field_count != 8'd0 && section_stop > 11'd273);

  // Replay a section shorter than 24 bytes, which can end before its cursor is known.
  // Every width below 8 gives fewer than 24 bytes a PRB for every method, so the test
  // skips the method decode to stay off the beat load path.
  assign section_short = comp_width != 4'd0 && comp_width < 4'd8
                         && ((field_count != 8'd0 && field_count < 8'd8)
                             || (field_count == 8'd0 && field_start >= 10'd266));
  assign effective_count = field_count != 8'd0 ? {1'b0, field_count} : 9'(10'd273 - field_start);
  assign replay = header_here && (section_short || current_last);
  assign last_pass = current_last && !replay;
  assign beat_pop = advance && beat_valid && (!current_valid || (pass_active && !replay));

  // Check the packet header as its beats pass
  logic [7:0] byte_8_15 [8];
  logic       present [16];
  logic       fail_ethertype;
  logic       fail_ecpri;
  logic       fail_malformed;
  logic       fail_unselected;
  logic       fail_any;
  logic       short_header;
  logic [7:0]  match;
  logic [2:0]  match_stream;
  logic [15:0] field_size;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  byte_e10;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  byte_e11;
  logic [7:0]  byte_e12;
  logic [7:0]  byte_e13;
  logic        accept_now;
  logic        header_event;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_8_15[j] = current_data[8*j +: 8];
    end
    for (int j = 0; j < 16; j++) begin
      present[j] = j < 8 || 4'(j - 8) < current_bytes;
    end
  end

  // Copy the VLAN flag for the field and byte selects, which load it 16 bits at a time
  logic [5:0] vlan_copy;

  for (genvar g = 0; g < 6; g++) begin : g_vlan_copy
    (* keep *) always_ff @(posedge clk) vlan_copy[g] <= rst_local ? 1'b0 : vlan_next;
  end

  assign field_size[15:8] = vlan_copy[0] ? window[12] : window[8];
  assign field_size[7:0] = vlan_copy[1] ? window[13] : window[9];

  // Match both tag layouts and pick one late, off the VLAN flag fan-out
  logic [7:0] match_plain;
  logic [7:0] match_tagged;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      match_plain[k] = selectors[k].enable
                       && (({window[10], window[11]} ^ selectors[k].eaxc_id) & selectors[k].eaxc_mask) == 16'h0000;
      match_tagged[k] = selectors[k].enable
                        && (({window[14], window[15]} ^ selectors[k].eaxc_id) & selectors[k].eaxc_mask) == 16'h0000;
    end
    match = vlan_copy[2] ? match_tagged : match_plain;
    match_stream = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (match[k]) begin
        match_stream = 3'(k);
      end
    end
  end

  assign byte_e10 = vlan_copy[2] ? window[10] : window[6];
  assign byte_e11 = vlan_copy[3] ? window[11] : window[7];
  assign byte_e12 = vlan_copy[4] ? window[12] : window[8];
  assign byte_e13 = vlan_copy[5] ? window[13] : window[9];

  // Find the first failing field of this beat in byte order
  always_comb begin
    fail_ethertype = 1'b0;
    fail_ecpri = 1'b0;
    fail_malformed = 1'b0;
    fail_unselected = 1'b0;
    short_header = 1'b0;
    if (!packet_failed) begin
      case (beat_number)
        14'd0: begin
          short_header = current_last;
        end
        14'd1: begin
          if (!present[13]) begin
            short_header = 1'b1;
          end
          else if (byte_8_15[4] == 8'h81 && byte_8_15[5] == 8'h00) begin
            short_header = current_last;
          end
          else if ({byte_8_15[4], byte_8_15[5]} != 16'haefe) begin
            fail_ethertype = 1'b1;
          end
          else if (present[15] && (byte_8_15[6][7:4] != 4'd1 || byte_8_15[6][0] || byte_8_15[7] != 8'h00)) begin
            fail_ecpri = 1'b1;
          end
          else begin
            short_header = current_last;
          end
        end
        14'd2: begin
          if (vlan) begin
            if (!present[9]) begin
              short_header = 1'b1;
            end
            else if ({window[8], window[9]} != 16'haefe) begin
              fail_ethertype = 1'b1;
            end
            else if (!present[11]) begin
              short_header = 1'b1;
            end
            else if (window[10][7:4] != 4'd1 || window[10][0] || window[11] != 8'h00) begin
              fail_ecpri = 1'b1;
            end
            else if (!present[13]) begin
              short_header = 1'b1;
            end
            else if (field_size < 16'd8) begin
              fail_malformed = 1'b1;
            end
            else if (!present[15]) begin
              short_header = 1'b1;
            end
            else if (match == 8'h00) begin
              fail_unselected = 1'b1;
            end
            else begin
              short_header = current_last;
            end
          end
          else begin
            if (!present[9]) begin
              short_header = 1'b1;
            end
            else if (field_size < 16'd8) begin
              fail_malformed = 1'b1;
            end
            else if (!present[11]) begin
              short_header = 1'b1;
            end
            else if (match == 8'h00) begin
              fail_unselected = 1'b1;
            end
            else if (!present[14]) begin
              short_header = 1'b1;
            end
            else if (window[14][6:4] != 3'd1) begin
              fail_malformed = 1'b1;
            end
            else begin
              short_header = current_last;
            end
          end
        end
        14'd3: begin
          if (vlan && !present[10]) begin
            short_header = 1'b1;
          end
          else if (vlan && byte_e10[6:4] != 3'd1) begin
            fail_malformed = 1'b1;
          end
          else if (!present[vlan ? 13 : 9]) begin
            short_header = 1'b1;
          end
          else if (byte_e12[7:4] > 4'd9 || byte_e12[3:0] != 4'd0 || byte_e13[7] || byte_e13[5:0] > 6'd13) begin
            fail_malformed = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign fail_any = fail_ethertype || fail_ecpri || fail_malformed || fail_unselected || short_header;
  assign accept_now = beat_number == 14'd3 && !packet_failed && !fail_any;
  assign header_event = !repeat_pass;

  // Byte masks of this pass
  logic [7:0]  mask_a;
  logic [7:0]  mask_b;
  logic        end_a;
  logic        header_overrun;
  logic [16:0] beat_stop;
  logic        truncated;

  assign mask_a = {8{region_valid}} & lane_ok & below(region_end, beat_copy);
  assign mask_b = {8{header_here}} & lane_ok & ~below(payload_start_copy[0], beat_copy) & below(payload_end_copy, beat_copy);
  assign end_a = region_valid && (region_last[16:3] <= beat_number || last_pass);
  assign header_overrun = in_sections && header_known && next_header[16:3] == beat_number
                          && next_header < payload_end_copy && header_end >= payload_end_copy;
  assign beat_stop = beat_base + {13'd0, current_bytes};
  assign truncated = last_pass && beat_stop < payload_end_copy;

  always_comb begin
    pass_next = '0;
    pass_next.valid = pass_active;
    pass_next.sequence_bit = sequence_bit;
    pass_next.mask_a = mask_a;
    pass_next.mask_b = mask_b;
    pass_next.end_a = end_a;
    pass_next.header = header_here;
    pass_next.replay = replay;
    pass_next.header_overrun = header_overrun;
    pass_next.truncated = truncated && (beat_number > 14'd3 || accept_now);
    pass_next.packet_ok = beat_number == 14'd3 ? accept_now : packet_accepted;
    pass_next.event_accept = accept_now && header_event;
    pass_next.event_ethertype = fail_ethertype && header_event;
    pass_next.event_ecpri = fail_ecpri && header_event;
    pass_next.event_unselected = fail_unselected && header_event;
    pass_next.event_malformed = (fail_malformed || short_header) && header_event;
    pass_next.event_mac = last_pass && current_user;
  end

  // Load the next beat
  always_ff @(posedge clk) begin
    if (rst_local) begin
      current_valid <= 1'b0;
    end
    else if (advance && (!current_valid || (pass_active && !replay))) begin
      current_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      current_data <= beat_data;
      current_bytes <= beat_bytes;
      current_last <= beat_last;
      current_user <= beat_user;
    end
    if (pass_active && !replay) begin
      previous_data <= current_data;
    end
  end

  // Hold the fields of a section header until stage 4 has used them. The next header
  // waits for the stage 3 cursor, so one header at most is in stages 2 to 4.
  always_ff @(posedge clk) begin
    if (pass_active && header_here) begin
      section_start <= field_start[8:0];
      section_prbs <= effective_count;
      section_code <= format_code;
      section_length <= prb_length;
      section_fatal_held <= section_fatal;
      section_bad_held <= section_bad;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_fatal_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (pass_active && header_here) begin
        fatal_copy[g] <= section_fatal;
      end
    end
  end

  // Add in three 6-bit pieces, the upper two formed for both carries, to keep the carry chain short
  function automatic logic [18:0] split_sum(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
    logic [6:0] low;
    logic [6:0] middle_zero;
    logic [6:0] middle_one;
    logic [6:0] high_zero;
    logic [6:0] high_one;
    logic       middle_carry;
    low = {1'b0, a[5:0]} + {1'b0, b[5:0]} + {6'd0, carry_in};
    middle_zero = {1'b0, a[11:6]} + {1'b0, b[11:6]};
    middle_one = {1'b0, a[11:6]} + {1'b0, b[11:6]} + 7'd1;
    high_zero = {1'b0, a[17:12]} + {1'b0, b[17:12]};
    high_one = {1'b0, a[17:12]} + {1'b0, b[17:12]} + 7'd1;
    middle_carry = low[6] ? middle_one[6] : middle_zero[6];
    return {middle_carry ? high_one : high_zero, low[6] ? middle_one[5:0] : middle_zero[5:0], low[5:0]};
  endfunction

  // Stage 3 results for the section cursor, four adds side by side from bases formed in stage 2
  logic        cursor_update;
  logic [16:0] stop_position;
  logic [16:0] stop_last;
  logic [16:0] stop_header_end;
  logic [16:0] stop_payload_start;
  logic        stop_inside;
  logic        stop_header_inside;

  assign cursor_update = advance && pass_d3.valid && pass_d3.header && pass_d3.sequence_bit == sequence_bit;
  // Only the sum or only the carry of each result is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] sum_position;
  logic [18:0] sum_last;
  logic [18:0] sum_header_end;
  logic [18:0] sum_payload_start;
  logic [18:0] sum_inside;
  logic [18:0] sum_header_inside;
  logic [18:0] sum_overrun;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_position = split_sum({1'b0, payload_start}, {3'd0, length_d3}, 1'b0);
  assign sum_last = split_sum({1'b0, last_base_d3}, {3'd0, length_d3}, 1'b0);
  assign sum_header_end = split_sum({1'b0, header_base_d3}, {3'd0, length_d3}, 1'b0);
  assign sum_payload_start = split_sum({1'b0, payload_base_d3}, {3'd0, length_d3}, 1'b0);
  assign stop_position = sum_position[16:0];
  assign stop_last = sum_last[16:0];
  assign stop_header_end = sum_header_end[16:0];
  assign stop_payload_start = sum_payload_start[16:0];

  // Compare by the carry out of a subtraction: no carry means the length is below the room
  assign sum_inside = split_sum({3'd0, length_copy_d3[0]}, ~{1'b0, room_d3}, 1'b1);
  assign sum_header_inside = split_sum({3'd0, length_copy_d3[0]}, ~{1'b0, header_room_d3[16:0]}, 1'b1);
  assign sum_overrun = split_sum({1'b0, room_d3}, ~{3'd0, length_copy_d3[1]}, 1'b1);
  assign stop_inside = !sum_inside[18];
  assign stop_header_inside = !header_room_d3[17] && !sum_header_inside[18];

  // Follow the header position and width with one-hot copies, one per three header bytes
  logic [2:0]       header_lane_next;
  logic             header_six_next;
  logic [15:0]      header_hot_next;
  logic [1:0][15:0] header_hot;

  always_comb begin
    header_lane_next = next_header[2:0];
    header_six_next = header_six;
    if (cursor_update) begin
      header_lane_next = section_fatal_held ? payload_end[2:0] : stop_position[2:0];
    end
    if (pass_active && beat_number == 14'd2) begin
      header_lane_next = vlan ? 3'd6 : 3'd2;
      header_six_next = stream_settings[match_stream].comp_hdr_present;
    end
    header_in_current = {1'b0, header_lane_next} <= (header_six_next ? 4'd2 : 4'd4);
    header_index = {header_in_current, header_lane_next};
    header_hot_next = 16'd1 << header_index;
  end

  for (genvar c = 0; c < 2; c++) begin : g_header_hot
    (* keep *) always_ff @(posedge clk) header_hot[c] <= header_hot_next;
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header_byte[i] = '0;
      for (int k = 0; k < 16; k++) begin
        header_byte[i] = header_byte[i] | ({8{header_hot[i / 3][k]}} & window[(k + i) % 16]);
      end
    end
  end

  assign header_here = in_sections && header_known && header_end[16:3] == beat_number
                       && header_inside && {1'b0, header_end[2:0]} < current_bytes;

  // Packet and cursor state
  always_ff @(posedge clk) begin
    if (rst_local) begin
      beat_number <= '0;
      sequence_bit <= 1'b0;
      vlan <= 1'b0;
      packet_failed <= 1'b0;
      packet_accepted <= 1'b0;
      in_sections <= 1'b0;
      header_known <= 1'b0;
      header_inside <= 1'b0;
      region_valid <= 1'b0;
      waiting <= 1'b0;
      repeat_pass <= 1'b0;
      low_lane <= '0;
    end
    else begin
      if (cursor_update) begin
        header_known <= 1'b1;
        next_header[16:8] <= fatal_copy[0] ? payload_end[16:8] : stop_position[16:8];
        next_header[7:0] <= fatal_copy[3] ? payload_end[7:0] : stop_position[7:0];
        region_end <= (fatal_copy[1] || !stop_inside) ? payload_end : stop_position;
        region_last <= (fatal_copy[2] || !stop_inside) ? payload_last : stop_last;
        if (!section_fatal_held) begin
          header_end <= stop_header_end;
          header_inside <= stop_header_inside;
          payload_start <= stop_payload_start;
        end
        else begin
          // A section with no known length ends section parsing for the packet
          in_sections <= 1'b0;
        end
      end

      if (pass_active) begin
        waiting <= 1'b0;

        // Header fields by beat
        if (beat_number == 14'd1) begin
          vlan <= byte_8_15[4] == 8'h81 && byte_8_15[5] == 8'h00;
        end
        if (beat_number == 14'd2) begin
          stream <= match_stream;
          stream_method <= stream_settings[match_stream].comp_method;
          stream_width <= stream_settings[match_stream].iq_width;
          header_six <= stream_settings[match_stream].comp_hdr_present;
          payload_end <= (vlan ? 17'd22 : 17'd18) + {1'b0, field_size};
          payload_last <= (vlan ? 17'd21 : 17'd17) + {1'b0, field_size};
          next_header <= vlan ? 17'd30 : 17'd26;
          header_end <= (vlan ? 17'd33 : 17'd29) + (stream_settings[match_stream].comp_hdr_present ? 17'd2 : 17'd0);
          header_inside <= field_size > (stream_settings[match_stream].comp_hdr_present ? 16'd13 : 16'd11);
          payload_start <= (vlan ? 17'd34 : 17'd30) + (stream_settings[match_stream].comp_hdr_present ? 17'd2 : 17'd0);
          region_end <= vlan ? 17'd30 : 17'd26;
          region_last <= vlan ? 17'd29 : 17'd25;
          header_known <= 1'b1;
          in_sections <= !packet_failed && !fail_any;
        end
        if (beat_number == 14'd3) begin
          packet_accepted <= accept_now;
          if (fail_any) begin
            in_sections <= 1'b0;
          end
        end
        if (fail_any) begin
          packet_failed <= 1'b1;
        end

        // Section cursor
        if (header_here) begin
          header_known <= 1'b0;
          region_valid <= 1'b1;
          region_end <= payload_end;
          region_last <= payload_last;
        end
        else if (end_a) begin
          region_valid <= 1'b0;
        end
        if (header_overrun) begin
          in_sections <= 1'b0;
        end

        // Move on, hold for a replay, or close the packet
        repeat_pass <= replay;
        if (replay) begin
          low_lane <= {1'b0, header_end[2:0]} + 4'd1;
          waiting <= 1'b1;
        end
        else if (current_last) begin
          beat_number <= '0;
          sequence_bit <= !sequence_bit;
          vlan <= 1'b0;
          packet_failed <= 1'b0;
          packet_accepted <= 1'b0;
          in_sections <= 1'b0;
          header_known <= 1'b0;
          region_valid <= 1'b0;
          low_lane <= '0;
        end
        else begin
          if (beat_number != 14'h3fff) begin
            beat_number <= beat_number + 14'd1;
          end
          low_lane <= '0;
        end
      end
    end
  end

  assign packet_boundary = beat_number == 14'd0;

  // Follow the VLAN flag for its copies
  always_comb begin
    vlan_next = vlan;
    if (pass_active && beat_number == 14'd1) begin
      vlan_next = byte_8_15[4] == 8'h81 && byte_8_15[5] == 8'h00;
    end
    if (pass_active && !replay && current_last) begin
      vlan_next = 1'b0;
    end
  end

  // Copy the beat number and the payload bounds for the byte masks
  always_ff @(posedge clk) begin
    if (rst_local) begin
      beat_copy <= '0;
    end
    else if (pass_active && !replay) begin
      if (current_last) begin
        beat_copy <= '0;
      end
      else if (beat_copy != 14'h3fff) begin
        beat_copy <= beat_copy + 14'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local && pass_active && beat_number == 14'd2) begin
      header_six_copy <= stream_settings[match_stream].comp_hdr_present;
      payload_end_copy <= (vlan ? 17'd22 : 17'd18) + {1'b0, field_size};
    end
  end

  // Copy the payload start for the byte mask and for the stage 2 bases
  for (genvar g = 0; g < 2; g++) begin : g_payload_start_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_local && cursor_update && !section_fatal_held) begin
        payload_start_copy[g] <= stop_payload_start;
      end
      if (!rst_local && pass_active && beat_number == 14'd2) begin
        payload_start_copy[g] <= (vlan ? 17'd34 : 17'd30) + (stream_settings[match_stream].comp_hdr_present ? 17'd2 : 17'd0);
      end
    end
  end

  // Snapshot the settings that travel with the sections
  logic snapshot_clk;

  rfha_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (pass_active && beat_number == 14'd3),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // Decode the stream twice for the settings selects, about 17 loads a line
  logic [1:0][7:0] stream_select;

  for (genvar g = 0; g < 2; g++) begin : g_stream_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_local && pass_active && beat_number == 14'd2) begin
        stream_select[g] <= 8'd1 << match_stream;
      end
    end
  end

  // Pick each stream's reference bit by symbol before the stream select
  logic [7:0]  reference_bit;
  logic [1:0]  modulation_pick;
  logic        reference_pick;
  logic [15:0] gain_mant_pick;
  logic [3:0]  gain_exp_pick;
  logic [10:0] mod_scale_pick;

  always_comb begin
    modulation_pick = '0;
    reference_pick = 1'b0;
    gain_mant_pick = '0;
    gain_exp_pick = '0;
    mod_scale_pick = '0;
    for (int k = 0; k < 8; k++) begin
      reference_bit[k] = stream_settings[k].ref_mask[byte_e13[3:0]];
      reference_pick = reference_pick | (stream_select[0][k] & reference_bit[k]);
      gain_mant_pick = gain_mant_pick | ({16{stream_select[0][k]}} & stream_settings[k].gain_mant);
      modulation_pick = modulation_pick | ({2{stream_select[1][k]}} & stream_settings[k].modulation);
      gain_exp_pick = gain_exp_pick | ({4{stream_select[1][k]}} & stream_settings[k].gain_exp);
      mod_scale_pick = mod_scale_pick | ({11{stream_select[1][k]}} & stream_settings[k].mod_scale);
    end
  end

  always_ff @(posedge snapshot_clk) begin
    snap_stream <= stream;
    snap_frame <= byte_e11;
    snap_subframe <= byte_e12[7:4];
    snap_slot <= byte_e13[6];
    snap_symbol <= byte_e13[3:0];
    snap_modulation <= modulation_pick;
    snap_reference <= reference_pick;
    snap_gain_mant <= gain_mant_pick;
    snap_gain_exp <= gain_exp_pick;
    snap_mod_scale <= mod_scale_pick;
    snap_global <= global_settings;
  end

  //--------------------------------------------------------------------------
  // Stages 2 and 3: section length and end
  //--------------------------------------------------------------------------

  logic [14:0] length_d2;

  assign length_d2 = 15'(section_prbs) * 15'(section_length);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      pass_d2.valid <= 1'b0;
      pass_d3.valid <= 1'b0;
      pass_d4.valid <= 1'b0;
    end
    else if (advance) begin
      pass_d2 <= pass_next;
      pass_d3 <= pass_d2;
      pass_d4 <= pass_d3;
    end
  end

  // Copy the replay flag once per data byte
  logic [7:0] replay_copy_d2;

  for (genvar g = 0; g < 8; g++) begin : g_replay_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_local && advance) begin
        replay_copy_d2[g] <= pass_next.replay;
      end
    end
  end

  // Take the stage 2 beat from the beat registers: it is the previous beat, or the
  // current one after a replay, and neither changes before stage 2 moves on.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 8; j++) begin
        data_d3[8*j +: 8] <= replay_copy_d2[j] ? current_data[8*j +: 8] : previous_data[8*j +: 8];
      end
      data_d4 <= data_d3;
      length_d3 <= length_d2;
      overrun_d4 <= !sum_overrun[18];
    end
  end

  // Copy the length for the three compares
  for (genvar g = 0; g < 2; g++) begin : g_length_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance) begin
        length_copy_d3[g] <= length_d2;
      end
    end
  end

  // Form the cursor bases while the cursor holds still between a header and its stage 3
  logic [17:0] gap_offset;
  logic [17:0] gap_end;
  logic [17:0] gap_start;
  logic [17:0] gap_sum;
  logic [17:0] gap_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] sum_room;
  logic [18:0] sum_header_room;
  logic [18:0] sum_last_base;
  logic [18:0] sum_header_base;
  logic [18:0] sum_payload_base;
  /* verilator lint_on UNUSEDSIGNAL */

  // Subtract the start and the header length in one carry-save step
  assign gap_offset = header_six ? -18'd4 : -18'd2;
  assign gap_end = {1'b0, payload_end};
  assign gap_start = ~{1'b0, payload_start};
  assign gap_sum = gap_end ^ gap_start ^ gap_offset;
  assign gap_carry = {(gap_end[16:0] & gap_start[16:0]) | (gap_end[16:0] & gap_offset[16:0]) | (gap_start[16:0] & gap_offset[16:0]), 1'b0};
  assign sum_room = split_sum(gap_end, gap_start, 1'b1);
  assign sum_header_room = split_sum(gap_sum, gap_carry, 1'b0);
  assign sum_last_base = split_sum({1'b0, payload_start}, '1, 1'b0);
  assign sum_header_base = split_sum({1'b0, payload_start_copy[1]}, header_six ? 18'd5 : 18'd3, 1'b0);
  assign sum_payload_base = split_sum({1'b0, payload_start_copy[1]}, header_six ? 18'd6 : 18'd4, 1'b0);

  always_ff @(posedge clk) begin
    if (advance) begin
      room_d3 <= sum_room[16:0];
      header_room_d3 <= sum_header_room[17:0];
      last_base_d3 <= sum_last_base[16:0];
      header_base_d3 <= sum_header_base[16:0];
      payload_base_d3 <= sum_payload_base[16:0];
    end
  end

  //--------------------------------------------------------------------------
  // Stage 4: keep or drop bytes, push sections, count events
  //--------------------------------------------------------------------------

  logic       keep_b;
  logic [7:0] kept_a;
  logic [7:0] kept_b;
  logic       malformed_section;
  logic       drop_rest;
  logic       rest_before;

  assign rest_before = rest_dropped && !pass_d4.event_accept;

  assign keep_b = pass_d4.header && pass_d4.packet_ok && !section_fatal_held && !section_bad_held
                  && !overrun_d4 && !rest_before;
  assign kept_a = pass_d4.mask_a & {8{section_keep}};
  assign kept_b = pass_d4.mask_b & {8{keep_b && !pass_d4.replay}};
  assign drop_rest = pass_d4.packet_ok && !rest_before
                     && (pass_d4.header_overrun || (pass_d4.header && (section_fatal_held || overrun_d4)));
  assign malformed_section = drop_rest
                             || (pass_d4.packet_ok && !rest_before && pass_d4.header && section_bad_held)
                             || (pass_d4.packet_ok && !rest_before && pass_d4.truncated);

  // First lane and length of a contiguous run
  function automatic logic [2:0] first_lane(input logic [7:0] mask);
    logic [2:0] lane;
    lane = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (mask[j]) begin
        lane = 3'(j);
      end
    end
    return lane;
  endfunction

  function automatic logic [3:0] lane_count(input logic [7:0] mask);
    logic [3:0] total;
    total = 4'd0;
    for (int j = 0; j < 8; j++) begin
      total = total + {3'd0, mask[j]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_local) begin
      section_keep <= 1'b0;
      rest_dropped <= 1'b0;
      pack_valid <= 1'b0;
      section_push <= 1'b0;
      count_packets_accepted <= 1'b0;
      count_drop_ethertype <= 1'b0;
      count_drop_ecpri <= 1'b0;
      count_drop_unselected <= 1'b0;
      count_drop_malformed <= 1'b0;
      count_mac_errors <= 1'b0;
    end
    else begin
      count_packets_accepted <= 1'b0;
      count_drop_ethertype <= 1'b0;
      count_drop_ecpri <= 1'b0;
      count_drop_unselected <= 1'b0;
      count_drop_malformed <= 1'b0;
      count_mac_errors <= 1'b0;
      if (advance) begin
        pack_valid <= pass_d4.valid;
        section_push <= pass_d4.valid && keep_b;
      end
      if (advance && pass_d4.valid) begin
        if (pass_d4.header) begin
          section_keep <= keep_b;
        end
        else if (pass_d4.end_a) begin
          section_keep <= 1'b0;
        end
        rest_dropped <= rest_before || drop_rest;
        count_packets_accepted <= pass_d4.event_accept;
        count_drop_ethertype <= pass_d4.event_ethertype;
        count_drop_ecpri <= pass_d4.event_ecpri;
        count_drop_unselected <= pass_d4.event_unselected;
        count_drop_malformed <= pass_d4.event_malformed || malformed_section;
        count_mac_errors <= pass_d4.event_mac;
      end
    end
  end

  // Send the second lane one-hot, one copy per two bytes of the packer funnel
  for (genvar g = 0; g < 4; g++) begin : g_pack_b_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance) begin
        pack_b_lane[g] <= 8'd1 << first_lane(kept_b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pack_data <= data_d4;
      pack_a_lane <= first_lane(kept_a);
      pack_a_count <= lane_count(kept_a);
      pack_a_end <= pass_d4.valid && pass_d4.end_a && section_keep;
      pack_b_load <= pass_d4.valid && keep_b;
      pack_b_count <= lane_count(kept_b);
    end
    if (advance && keep_b) begin
      section_tag.stream <= snap_stream;
      section_tag.frame <= snap_frame;
      section_tag.subframe <= snap_subframe;
      section_tag.slot <= snap_slot;
      section_tag.symbol <= snap_symbol;
      section_tag.start_prb <= section_start;
      section_tag.num_prbs <= section_prbs;
      section_tag.modulation <= snap_modulation;
      section_tag.reference <= snap_reference;
      section_tag.gain_mant <= snap_gain_mant;
      section_tag.gain_exp <= snap_gain_exp;
      section_tag.err_shift <= snap_global.err_shift;
      section_tag.pwr_shift <= snap_global.pwr_shift;
      section_tag.expected_prbs <= snap_global.expected_prbs;
      section_format <= section_code;
      section_mod_scale <= snap_mod_scale;
    end
  end

endmodule
