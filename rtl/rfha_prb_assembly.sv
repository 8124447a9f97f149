// PRB assembly
module rfha_prb_assembly (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          fifo_valid,
  input  logic [68:0]                   fifo_head,
  output logic                          fifo_pop,
  input  logic                          section_push,
  input  rfha_pkg::section_tag_t        section_tag,
  input  logic [2:0]                    section_format,
  input  logic [10:0]                   section_mod_scale,
  output logic [3:0]                    section_count,
  output logic                          prb_valid,
  input  logic                          prb_ready,
  output logic [47:0][7:0]              prb_bytes,
  output logic [2:0]                    prb_format,
  output logic [10:0]                   prb_scale,
  output logic [12:0]                   prb_triple,
  output logic [8:0]                    prb_index,
  output logic                          prb_first,
  output logic                          prb_last,
  output rfha_pkg::section_tag_t        prb_tag,
  output logic [7:0]                    prb_frame
);

  import rfha_pkg::*;

  // Launch select copies: 24 for the buffer bytes and seven for the PRB fields
  localparam int SELECT_GROUPS = 24;
  localparam int FIELD_SELECTS = 7;

  // Bytes per PRB of each format code
  function automatic logic [5:0] format_bytes(input logic [2:0] format);
    logic [5:0] bytes;
    case (format)
      3'd0: bytes = 6'd48;
      3'd1: bytes = 6'd28;
      3'd2: bytes = 6'd37;
      3'd3: bytes = 6'd43;
      3'd4: bytes = 6'd3;
      3'd5: bytes = 6'd6;
      3'd6: bytes = 6'd9;
      default: bytes = 6'd12;
    endcase
    return bytes;
  endfunction

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Section store: an entry lives until the last PRB of its section leaves
  section_tag_t [7:0] store_tag;
  logic [7:0][2:0]    store_format;
  logic [7:0][10:0]   store_scale;
  logic [7:0]         store_done;
  logic [2:0]         write_slot;
  logic [2:0]         load_slot;
  logic [2:0]         free_slot;
  logic [3:0]         waiting;
  logic               section_valid;
  logic               mark_empty;
  logic               mark_taken;
  logic [2:0]         taken_slot;

  // current section
  logic          section_active;
  logic [2:0]    current_slot;
  logic [2:0]    current_format;
  logic [10:0]   current_scale;
  logic [12:0]   current_triple;
  logic [5:0]    current_bytes;
  logic          bytes_three;
  logic          bytes_six;

  // assembly cursor
  logic [2:0]    lane;
  logic [7:0][2:0] lane_copy;
  logic [3:0][2:0] need_copy;
  logic [1:0][5:0] fill_copy;
  logic [1:0][3:0] available_copy;
  logic [11:0]     target_copy;
  logic [3:0]    available;
  logic [5:0]    fill;
  logic [5:0]    need;
  logic          target;
  logic [8:0]    index;
  logic          first;

  // two PRB buffers
  logic [1:0][47:0][7:0] buffer;
  logic [1:0][2:0]       buffer_rotate;
  logic [1:0]            held;
  logic [1:0][4:0]       held_copy;
  logic [1:0]            releasable;
  logic [1:0]            buffer_last;
  logic [1:0]            buffer_first;
  logic [1:0][8:0]       buffer_index;
  logic [1:0][2:0]       buffer_slot;
  logic [1:0][2:0]       buffer_format;
  logic [1:0][10:0]      buffer_scale;
  logic [1:0][12:0]      buffer_triple;
  logic                  oldest;

  //--------------------------------------------------------------------------
  // Word skid: head and spare, refilled from the FIFO on registered state
  //--------------------------------------------------------------------------

  logic [64:0]     head_word;
  logic            head_valid;
  logic [68:0]     spare_word;
  logic            spare_valid;
  logic            head_load;
  logic            spare_load;
  logic [7:0][7:0] word_bytes;
  logic            word_end;
  logic [3:0]      next_count;

  // Copy the spare flag once per head byte and once for the end and count
  logic [8:0] spare_copy;

  assign fifo_pop = fifo_valid && !(head_valid && spare_valid);
  assign word_bytes = head_word[63:0];
  assign word_end = head_word[64];
  assign next_count = spare_copy[8] ? spare_word[67:64] : fifo_head[67:64];

  //--------------------------------------------------------------------------
  // Decide this cycle's moves
  //--------------------------------------------------------------------------

  logic       word_ok;
  logic       fits;
  logic       exact;
  logic [3:0] rest;
  logic       room;
  logic       complete;
  logic       other;
  logic       release_now;
  logic       release_pending;
  logic       credit;
  logic       output_free;
  logic       launch;
  logic       free_now;
  logic       free_on_complete;
  logic       second_piece;
  logic       word_done;
  logic       stay;
  logic       section_done;
  logic       load_section;
  logic [2:0] rotate_second;

  // Compare the head word with the PRB from registers alone
  assign word_ok = head_valid && section_active && !held[target];
  assign fits = need[5:4] == 2'b00 && available >= need[3:0];
  assign exact = need[5:4] == 2'b00 && available == need[3:0];
  assign rest = available - need[3:0];

  // Only the 3- and 6-byte formats can leave a whole PRB in the rest of a word
  assign room = bytes_three ? rest < 4'd3 : (bytes_six ? rest < 4'd6 : 1'b1);

  // Release the oldest buffer now, or when the target completes behind it
  assign other = !target;
  assign release_now = held[oldest] && releasable[oldest];
  assign release_pending = held[oldest] && !releasable[oldest] && oldest == other;
  assign complete = word_ok && fits;
  assign launch = credit && (release_now || (complete && release_pending));

  // Start the next PRB in the same word when the other buffer is free by then
  // Only an empty output register counts here, so the issue unit's ready
  // stays out of the word logic.
  assign free_now = !held[other] || (output_free && release_now && oldest == other);
  assign free_on_complete = output_free && release_pending;
  assign second_piece = complete && !exact && room && (free_now || free_on_complete);
  assign word_done = word_ok && (!fits || exact || second_piece);
  assign stay = complete && !word_done;
  assign section_done = word_done && word_end;
  assign load_section = section_valid && (!section_active || section_done);
  assign rotate_second = lane + need[2:0];

  //--------------------------------------------------------------------------
  // Skid registers
  //--------------------------------------------------------------------------

  assign head_load = !head_valid || word_done;
  assign spare_load = fifo_pop && head_valid && !word_done;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (head_load) begin
        head_valid <= spare_valid || fifo_pop;
      end
      spare_valid <= spare_valid ? !word_done : spare_load;
    end
  end

  for (genvar g = 0; g < 9; g++) begin : g_spare_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        spare_copy[g] <= 1'b0;
      end
      else begin
        spare_copy[g] <= spare_copy[g] ? !word_done : spare_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int j = 0; j < 8; j++) begin
        head_word[8*j +: 8] <= spare_copy[j] ? spare_word[8*j +: 8] : fifo_head[8*j +: 8];
      end
      head_word[64] <= spare_copy[8] ? spare_word[68] : fifo_head[68];
    end
    if (spare_load) begin
      spare_word <= fifo_head;
    end
  end

  //--------------------------------------------------------------------------
  // Write the word into the buffers
  //--------------------------------------------------------------------------

  // Decode the eight bytes behind the fill from the register alone
  logic [47:0] fill_window;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      fill_window[j] = 6'(j) >= fill_copy[j / 24] && 7'(j) < {1'b0, fill_copy[j / 24]} + 7'd8;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [7:0][7:0] rotated;
    logic            write_first;
    logic            write_second;

    assign write_first = word_ok && target_copy[b] == 1'(b);
    assign write_second = second_piece && target_copy[2 + b] != 1'(b);

    // Rotate each pair of bytes by its own lane and target copies
    // The buffer takes the first piece only as the target and the second
    // only as the other buffer, so the target copy alone picks the rotation
    // and the rotator selects come from registers.
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] pair_lane;
        logic [2:0] pair_first;
        logic [2:0] pair_second;
        pair_lane = lane_copy[4 * b + i / 2];
        pair_first = fill == 6'd0 ? pair_lane : buffer_rotate[target_copy[b]];
        pair_second = pair_lane + need_copy[2 * b + i / 4];
        rotated[i] = word_bytes[3'(i) + (target_copy[4 + 4 * b + i / 2] == 1'(b) ? pair_first : pair_second)];
      end
    end

    for (genvar j = 0; j < 48; j++) begin : g_byte
      logic hit;

      assign hit = (write_first && fill_window[j]) || (write_second && j < 8);

      always_ff @(posedge clk) begin
        if (hit) begin
          buffer[b][j] <= rotated[j % 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_first && fill == 6'd0) begin
        buffer_rotate[b] <= lane;
        buffer_index[b] <= index;
        buffer_first[b] <= first;
      end
      if (write_second) begin
        buffer_rotate[b] <= rotate_second;
        buffer_index[b] <= index + 9'd1;
        buffer_first[b] <= 1'b0;
      end
    end

    // Follow the section while the buffer is not held, so a held buffer keeps its own
    always_ff @(posedge clk) begin
      if (!held_copy[b][0]) begin
        buffer_slot[b] <= current_slot;
        buffer_format[b] <= current_format;
      end
      if (!held_copy[b][1]) begin
        buffer_scale[b][5:0] <= current_scale[5:0];
      end
      if (!held_copy[b][2]) begin
        buffer_scale[b][10:6] <= current_scale[10:6];
      end
      if (!held_copy[b][3]) begin
        buffer_triple[b][6:0] <= current_triple[6:0];
      end
      if (!held_copy[b][4]) begin
        buffer_triple[b][12:7] <= current_triple[12:7];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Buffer states
  //--------------------------------------------------------------------------

  logic [1:0] held_next;
  logic [1:0] releasable_next;
  logic [1:0] last_next;
  logic       oldest_next;

  always_comb begin
    held_next = held;
    releasable_next = releasable;
    last_next = buffer_last;
    if (launch) begin
      held_next[oldest] = 1'b0;
      releasable_next[oldest] = 1'b0;
    end
    if (complete) begin
      held_next[target] = 1'b1;
      releasable_next[target] = section_done;
      last_next[target] = section_done;
      if (held[other] && !(launch && oldest == other)) begin
        releasable_next[other] = 1'b1;
      end
    end

    // Section end: a PRB left open was cut short by the packet end
    if (section_done && !complete) begin
      for (int b = 0; b < 2; b++) begin
        if (held[b] && !releasable[b] && !(launch && oldest == 1'(b))) begin
          releasable_next[b] = 1'b1;
          last_next[b] = 1'b1;
        end
      end
    end

    // The oldest changes only at a launch, or when a buffer fills while none is held
    oldest_next = launch ? !oldest : (held != 2'b00 ? oldest : target);
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      held <= '0;
      releasable <= '0;
      buffer_last <= '0;
      oldest <= 1'b0;
    end
    else begin
      held <= held_next;
      releasable <= releasable_next;
      buffer_last <= last_next;
      oldest <= oldest_next;
    end
  end

  // Copy the held flags for the buffer field enables
  for (genvar b = 0; b < 2; b++) begin : g_held_copy
    for (genvar c = 0; c < 5; c++) begin : g_copy
      (* keep *) always_ff @(posedge clk) held_copy[b][c] <= rst_local ? 1'b0 : held_next[b];
    end
  end

  // Copy the launch select once per group of buffer bytes, one-hot by buffer
  logic [SELECT_GROUPS-1:0][1:0] select_copy;

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    (* keep *) always_ff @(posedge clk) select_copy[g] <= rst_local ? 2'b00 : {oldest_next, !oldest_next};
  end

  logic [FIELD_SELECTS-1:0] field_select;

  for (genvar g = 0; g < FIELD_SELECTS; g++) begin : g_field_select
    (* keep *) always_ff @(posedge clk) field_select[g] <= rst_local ? 1'b0 : oldest_next;
  end

  //--------------------------------------------------------------------------
  // Cursor and section
  //--------------------------------------------------------------------------

  // Copy the load slot one-hot, once for the format and start and once for the scaler
  logic [1:0][7:0] load_select;
  logic [2:0]      load_format;
  logic [8:0]      load_start;
  logic [10:0]     load_scale;
  logic [5:0]      load_bytes;

  for (genvar g = 0; g < 2; g++) begin : g_load_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        load_select[g] <= 8'd1;
      end
      else if (load_section) begin
        load_select[g] <= {load_select[g][6:0], load_select[g][7]};
      end
    end
  end

  always_comb begin
    load_format = '0;
    load_start = '0;
    load_scale = '0;
    for (int e = 0; e < 8; e++) begin
      load_format = load_format | ({3{load_select[0][e]}} & store_format[e]);
      load_start = load_start | ({9{load_select[0][e]}} & store_tag[e].start_prb);
      load_scale = load_scale | ({11{load_select[1][e]}} & store_scale[e]);
    end
  end

  assign load_bytes = format_bytes(load_format);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      section_active <= 1'b0;
      lane <= '0;
      available <= '0;
      fill <= '0;
      need <= 6'd1;
      target <= 1'b0;
      first <= 1'b1;
    end
    else begin
      if (head_load) begin
        lane <= '0;
        available <= next_count;
      end
      else if (stay) begin
        lane <= lane + need[2:0];
        available <= rest;
      end

      if (word_ok) begin
        if (complete) begin
          target <= other;
          index <= index + 9'd1;
          first <= 1'b0;
          if (second_piece) begin
            fill <= {2'b00, rest};
            need <= current_bytes - {2'b00, rest};
          end
          else begin
            fill <= '0;
            need <= current_bytes;
          end
        end
        else begin
          fill <= fill + {2'b00, available};
          need <= need - {2'b00, available};
        end
      end

      if (section_done) begin
        section_active <= 1'b0;
        fill <= '0;
      end

      if (load_section) begin
        section_active <= 1'b1;
        fill <= '0;
        need <= load_bytes;
        index <= load_start;
        first <= 1'b1;
      end
    end
  end

  // Copy the lane once per buffer and byte pair of the rotators, and the low
  // bits of the need once per two lane copies. The target takes a copy per
  // buffer for the first piece, one per buffer for the second piece and one
  // per lane copy for the rotators.
  for (genvar g = 0; g < 8; g++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local || head_load) begin
        lane_copy[g] <= '0;
      end
      else if (stay) begin
        lane_copy[g] <= lane_copy[g] + need_copy[g / 2];
      end
    end
  end

  for (genvar g = 0; g < 12; g++) begin : g_target_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        target_copy[g] <= 1'b0;
      end
      else if (complete) begin
        target_copy[g] <= !target_copy[g];
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_need_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        need_copy[g] <= 3'd1;
      end
      else if (load_section) begin
        need_copy[g] <= load_bytes[2:0];
      end
      else if (word_ok && complete) begin
        need_copy[g] <= second_piece ? current_bytes[2:0] - rest[2:0] : current_bytes[2:0];
      end
      else if (word_ok) begin
        need_copy[g] <= need_copy[g] - available_copy[0][2:0];
      end
    end
  end

  // Copy the fill once per half of the buffer bytes, and the word count for the copies' updates
  for (genvar g = 0; g < 2; g++) begin : g_fill_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local || load_section || section_done) begin
        fill_copy[g] <= '0;
      end
      else if (word_ok && complete) begin
        fill_copy[g] <= second_piece ? {2'b00, rest} : 6'd0;
      end
      else if (word_ok) begin
        fill_copy[g] <= fill_copy[g] + {2'b00, available_copy[1]};
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_available_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        available_copy[g] <= '0;
      end
      else if (head_load) begin
        available_copy[g] <= next_count;
      end
      else if (stay) begin
        available_copy[g] <= rest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_section) begin
      current_slot <= load_slot;
      current_format <= load_format;
      current_scale <= load_scale;
      current_triple <= {load_scale, 1'b0} + 12'(load_scale);
      current_bytes <= load_bytes;
      bytes_three <= load_format == 3'd4;
      bytes_six <= load_format == 3'd5;
    end
  end

  // Write store entries through their own clock gates
  for (genvar e = 0; e < 8; e++) begin : g_store
    logic entry_clk;

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (section_push && write_slot == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    section_tag_t tag;
    logic [2:0]   format;
    logic [10:0]  scale;

    always_ff @(posedge entry_clk) begin
      tag <= section_tag;
      format <= section_format;
      scale <= section_mod_scale;
    end

    assign store_tag[e] = tag;
    assign store_format[e] = format;
    assign store_scale[e] = scale;
  end

  // Free a section after its last PRB, or at its end when it gave none
  logic [3:0] waiting_kept;
  logic [3:0] waiting_loaded;

  assign mark_empty = section_done && first && !complete;
  assign section_valid = waiting != 4'd0;
  assign waiting_kept = waiting + {3'd0, section_push};
  assign waiting_loaded = waiting_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_slot <= '0;
      load_slot <= '0;
      free_slot <= '0;
      waiting <= '0;
      section_count <= '0;
      store_done <= '0;
    end
    else begin
      if (section_push) begin
        write_slot <= write_slot + 3'd1;
      end
      if (load_section) begin
        load_slot <= load_slot + 3'd1;
      end
      waiting <= load_section ? waiting_loaded : waiting_kept;
      section_count <= section_count + {3'd0, section_push} - {3'd0, store_done[free_slot]};
      for (int e = 0; e < 8; e++) begin
        if ((mark_empty && current_slot == 3'(e)) || (mark_taken && taken_slot == 3'(e))) begin
          store_done[e] <= 1'b1;
        end
      end
      if (store_done[free_slot]) begin
        store_done[free_slot] <= 1'b0;
        free_slot <= free_slot + 3'd1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Launch the oldest buffer into the output register
  //--------------------------------------------------------------------------

  logic [47:0][7:0] launch_bytes;
  logic [2:0]       launch_slot;

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      launch_bytes[j] = ({8{select_copy[j / 2][0]}} & buffer[0][j]) | ({8{select_copy[j / 2][1]}} & buffer[1][j]);
    end
  end

  assign launch_slot = field_select[4] ? buffer_slot[1] : buffer_slot[0];

  // Launch whenever the output register is empty or handing its PRB over
  logic       output_clk;
  logic [2:0] output_slot;

  assign credit = !prb_valid || prb_ready;
  assign output_free = !prb_valid;
  assign mark_taken = prb_valid && prb_ready && prb_last;
  assign taken_slot = output_slot;

  rfha_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    prb_bytes <= launch_bytes;
    prb_format <= field_select[0] ? buffer_format[1] : buffer_format[0];
    prb_scale[4:0] <= field_select[0] ? buffer_scale[1][4:0] : buffer_scale[0][4:0];
    prb_scale[10:5] <= field_select[1] ? buffer_scale[1][10:5] : buffer_scale[0][10:5];
    prb_triple[6:0] <= field_select[2] ? buffer_triple[1][6:0] : buffer_triple[0][6:0];
    prb_triple[12:7] <= field_select[3] ? buffer_triple[1][12:7] : buffer_triple[0][12:7];
    prb_index <= field_select[5] ? buffer_index[1] : buffer_index[0];
    prb_first <= field_select[6] ? buffer_first[1] : buffer_first[0];
    prb_last <= field_select[6] ? buffer_last[1] : buffer_last[0];
    output_slot <= launch_slot;
  end

  // Copy the frame of the tag for the frame-slot product of the section keys
  // Both are kept, so that synthesis does not merge the copy into the tag.
  (* keep *) always_ff @(posedge output_clk) prb_tag <= store_tag[launch_slot];
  (* keep *) always_ff @(posedge output_clk) prb_frame <= store_tag[launch_slot].frame;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      prb_valid <= 1'b0;
    end
    else begin
      prb_valid <= launch || (prb_valid && !prb_ready);
    end
  end

endmodule
