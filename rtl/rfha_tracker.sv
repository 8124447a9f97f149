// Slot check and section tracker
module rfha_tracker (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clear_done,
  input  logic                   prb_valid,
  output logic                   prb_ready,
  input  logic [8:0]             prb_index,
  input  logic                   prb_first,
  input  logic                   prb_last,
  input  logic [2:0]             tag_stream,
  input  logic [8:0]             tag_start_prb,
  input  logic [8:0]             tag_num_prbs,
  input  logic [8:0]             tag_expected_prbs,
  input  logic                   tag_reference,
  input  logic [2:0][7:0]        admit_select,
  input  logic [16:0]            head_symbol_key,
  input  logic [12:0]            head_slot_key,
  input  logic [17:0]            head_symbol_distance,
  input  logic [13:0]            head_slot_distance,
  output logic [7:0][16:0]       newest_key,
  output logic [12:0]            current_slot,
  input  logic                   slot_available,
  input  logic [1:0]             free_slot,
  input  logic                   credit_available,
  output logic                   store_enable,
  output logic [16:0]            store_symbol_key,
  output logic [12:0]            store_slot_key,
  output logic                   release_valid,
  output logic [1:0]             release_slot,
  output logic                   item_valid,
  output logic                   item_close,
  output logic                   item_command,
  output logic [2:0]             item_stream,
  output logic                   item_buffer,
  output logic                   item_reference,
  output logic [1:0]             item_slot,
  output logic [8:0]             item_prb,
  output logic                   item_out_of_order,
  output logic [16:0]            item_symbol_key,
  output logic [8:0]             item_expected,
  input  logic                   downstream_idle,
  output logic                   sweep_request,
  output logic [12:0]            sweep_slot_key,
  input  logic                   sweep_done,
  input  logic                   close_request,
  output logic                   close_done,
  output logic                   count_late_sections,
  output logic                   count_late_slot_sections,
  output logic [4:0]             count_skipped_symbols,
  output logic                   count_tracker_restarts
);

  localparam logic [16:0] LAST_SYMBOL_KEY = 17'(rfha_pkg::SYMBOL_KEYS - 1);

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    EMIT,
    SCAN,
    FINISH
  } admit_state_t;

  admit_state_t admit_state;

  // head keys
  logic tag_seen;
  logic keys_ready;

  // section under decision
  logic [2:0]  admit_stream;
  logic [1:0][2:0] admit_stream_copy;
  logic [1:0]  admit_slot;
  logic [8:0]  admit_prb;
  logic [8:0]  admit_start;
  logic [8:0]  admit_end;
  logic [8:0]  admit_expected;
  logic        admit_reference;
  logic        admit_last;
  logic [16:0] admit_symbol_key;
  logic [12:0] admit_slot_key;
  logic [4:0]  admit_skipped;
  logic [1:0]  admit_count;
  logic        admit_newest;
  logic [2:0]  admit_newest_copy;
  logic [16:0] admit_newest_key;
  logic [1:0]  admit_references;
  logic [8:0]  admit_end_newest;
  logic [8:0]  admit_end_older;
  logic        slot_same;
  logic        slot_behind;
  logic        symbol_same;
  logic        symbol_next;
  logic        symbol_jump;
  logic        symbol_behind;
  logic        symbol_previous;

  // pending work of the decided section
  logic        emit_older;
  logic        emit_newer;
  logic        emit_sweep;
  logic        emit_prb;
  logic [16:0] closing_key;
  logic        closing_buffer;
  logic [1:0]  closing_reference;
  logic        place_buffer;
  logic        place_out_of_order;

  // section that the following PRBs belong to
  logic        section_drop;
  logic        in_section;
  logic [2:0]  section_stream;
  logic        section_buffer;
  logic        section_reference;
  logic [16:0] section_symbol_key;
  logic [12:0] section_slot_key;

  // open symbols of each stream
  logic [7:0][1:0]      open_count;
  logic [7:0]           newest_buffer;
  logic [7:0][1:0]      buffer_reference;
  logic [7:0][1:0][8:0] buffer_end;

  // slot and close command
  logic       slot_current;
  logic       command_active;
  logic [3:0] command_stream;
  logic [1:0] command_count;
  logic       close_served;
  logic [8:0] last_expected;

  // admission
  logic admit_idle;
  logic close_wanted;
  logic first_ok;
  logic next_ok;
  logic accept;
  logic accept_first;
  logic accept_next;
  logic [8:0] section_end;

  assign admit_idle = admit_state == IDLE;
  assign close_wanted = close_request & ~close_served;
  assign first_ok = keys_ready & admit_idle & slot_available & ~close_wanted;
  assign next_ok = section_drop | (admit_idle & slot_available & credit_available);
  assign prb_ready = clear_done & ~rst & (prb_first ? first_ok : next_ok);
  assign accept = prb_valid & prb_ready;
  assign accept_first = accept & prb_first;
  assign accept_next = accept & ~prb_first & ~section_drop;
  assign store_enable = accept_first | accept_next;
  // Steer the stored keys by the accept, which matches the first flag whenever the
  // slot stores, to keep the 30 key selects off the first flag.
  assign store_symbol_key = accept_first ? head_symbol_key : section_symbol_key;
  assign store_slot_key = accept_first ? head_slot_key : section_slot_key;
  assign section_end = (tag_num_prbs == 9'd0) ? 9'(rfha_pkg::PRBS) : tag_start_prb + tag_num_prbs;

  // Classify the head's distances before it is taken
  // A slot distance of -1 or -2 can also show as 5119 or 5118 after the frame number
  // wraps, and every symbol class has such a wrapped twin.
  logic head_slot_same;
  logic head_slot_behind;
  logic head_symbol_same;
  logic head_symbol_next;
  logic head_symbol_jump;
  logic head_symbol_behind;
  logic head_symbol_previous;

  assign head_slot_same = head_slot_distance == 14'd0;
  assign head_slot_behind = head_slot_distance == 14'h3fff
                          | head_slot_distance == 14'h3ffe
                          | head_slot_distance == 14'd5119
                          | head_slot_distance == 14'd5118;

  always_comb begin
    logic signed [17:0] distance;
    distance = $signed(head_symbol_distance);
    head_symbol_same = distance == 18'sd0;
    head_symbol_next = distance == 18'sd1 || distance == -18'sd71679;
    head_symbol_jump = (distance >= 18'sd2 && distance <= 18'sd28)
                     || (distance >= -18'sd71678 && distance <= -18'sd71652);
    head_symbol_behind = (distance >= -18'sd28 && distance <= -18'sd1)
                       || (distance >= 18'sd71652 && distance <= 18'sd71679);
    head_symbol_previous = distance == -18'sd1 || distance == 18'sd71679;
  end

  // decision
  logic [1:0] count_now;
  logic       newest_now;
  logic       tracking;
  logic       slot_late;
  logic       slot_newer;
  logic       place_older;
  logic       track_late;
  logic       opens;
  logic       jump;
  logic       restart;
  logic       drop;
  logic       decide_buffer;
  logic [8:0] decide_end;

  assign count_now = admit_count;
  assign newest_now = admit_newest;
  assign tracking = count_now != 2'd0;
  assign slot_late = slot_current & slot_behind;
  assign slot_newer = slot_current & ~slot_same & ~slot_behind;

  assign place_older = tracking & symbol_previous & (count_now == 2'd2);
  assign track_late = tracking & symbol_behind & ~place_older;
  assign opens = ~tracking | ~(symbol_same | symbol_behind);
  assign jump = tracking & symbol_jump;
  assign restart = tracking & ~symbol_same & ~symbol_behind & ~symbol_next & ~symbol_jump;
  assign drop = slot_late | track_late;
  assign decide_buffer = (opens | place_older) ? ~newest_now : newest_now;
  assign decide_end = (opens | place_older) ? admit_end_older : admit_end_newest;

  // emission order: older close, newer close, sweep, PRB
  logic emitting;
  logic emitting_older;
  logic emitting_newer;
  logic waiting_sweep;
  logic emitting_prb;
  logic emit_fire;
  logic emit_finished;
  logic sweep_finished;
  logic want_sweep;
  logic scan_capture;
  logic state_change;
  logic [16:0] older_key;

  assign emitting = admit_state == EMIT;
  assign emitting_older = emitting & emit_older;
  assign emitting_newer = emitting & ~emit_older & emit_newer;
  assign waiting_sweep = emitting & ~emit_older & ~emit_newer & emit_sweep;
  assign emitting_prb = emitting & ~emit_older & ~emit_newer & ~emit_sweep & emit_prb;
  assign emit_fire = (emitting_older | emitting_newer | emitting_prb) & credit_available;
  assign sweep_finished = sweep_request & sweep_done;
  assign want_sweep = waiting_sweep | ((admit_state == FINISH) & slot_current);
  assign older_key = (closing_key == 17'd0) ? LAST_SYMBOL_KEY : closing_key - 17'd1;

  // Leave the emit state with its last item
  always_comb begin
    emit_finished = 1'b0;
    if (emitting_prb) begin
      emit_finished = credit_available;
    end
    else if (emitting_newer) begin
      emit_finished = credit_available & ~emit_sweep & ~emit_prb;
    end
    else if (emitting_older) begin
      emit_finished = credit_available & ~emit_newer & ~emit_sweep & ~emit_prb;
    end
    else if (waiting_sweep) begin
      emit_finished = sweep_finished & ~emit_prb;
    end
  end

  assign scan_capture = (admit_state == SCAN) & ~command_stream[3] & (command_count != 2'd0);
  assign state_change = (admit_state == DECIDE) | scan_capture | sweep_finished;

  // Drive items to the arrival check
  // A PRB that continues a section goes straight in when nothing waits in the decision stage.
  assign item_valid = emit_fire | accept_next;
  assign item_close = ~accept_next & ~emitting_prb;
  assign item_command = command_active & ~accept_next;
  assign item_stream = accept_next ? section_stream : admit_stream;
  assign item_buffer = accept_next ? section_buffer
                     : emitting_prb ? place_buffer
                     : emitting_older ? ~closing_buffer
                     : closing_buffer;
  assign item_reference = accept_next ? section_reference
                        : emitting_prb ? admit_reference
                        : emitting_older ? closing_reference[~closing_buffer]
                        : closing_reference[closing_buffer];
  assign item_slot = accept_next ? free_slot : admit_slot;
  assign item_prb = accept_next ? prb_index : admit_prb;
  assign item_out_of_order = ~accept_next & place_out_of_order;
  assign item_symbol_key = emitting_older ? older_key : closing_key;
  assign item_expected = admit_expected;

  assign release_valid = (admit_state == DECIDE) & drop;
  assign release_slot = admit_slot;
  assign sweep_slot_key = current_slot;

  // Track whether the key pipeline holds the presented PRB
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_seen <= 1'b0;
      keys_ready <= 1'b0;
    end
    else begin
      tag_seen <= prb_valid & ~accept;
      keys_ready <= tag_seen & prb_valid & ~accept & ~state_change;
    end
  end

  // Read the stream tables for a section's first PRB with the decoded stream
  // The key stage decodes the stream from the tag one cycle early. The tag holds
  // still from then on, because a first PRB waits for its keys unaccepted.
  logic [1:0]  admit_count_pick;
  logic        admit_newest_pick;
  logic [16:0] admit_newest_key_pick;
  logic [1:0]  admit_references_pick;
  logic [8:0]  admit_end_zero_pick;
  logic [8:0]  admit_end_one_pick;

  always_comb begin
    admit_count_pick = '0;
    admit_newest_pick = 1'b0;
    admit_newest_key_pick = '0;
    admit_references_pick = '0;
    admit_end_zero_pick = '0;
    admit_end_one_pick = '0;
    for (int k = 0; k < 8; k++) begin
      admit_newest_key_pick = admit_newest_key_pick | ({17{admit_select[0][k]}} & newest_key[k]);
      admit_count_pick = admit_count_pick | ({2{admit_select[1][k]}} & open_count[k]);
      admit_newest_pick = admit_newest_pick | (admit_select[1][k] & newest_buffer[k]);
      admit_references_pick = admit_references_pick | ({2{admit_select[1][k]}} & buffer_reference[k]);
      admit_end_zero_pick = admit_end_zero_pick | ({9{admit_select[1][k]}} & buffer_end[k][0]);
      admit_end_one_pick = admit_end_one_pick | ({9{admit_select[2][k]}} & buffer_end[k][1]);
    end
  end

  // Read the stream tables for a close command with the command's own one-hot copies
  logic [1:0][7:0] command_select;
  logic            command_start;
  logic            command_step;
  logic [16:0]     command_newest_key;
  logic            command_newest;
  logic [1:0]      command_references;

  assign command_start = (admit_state == IDLE) && !accept_first && close_wanted && !in_section && !command_active;
  assign command_step = (admit_state == SCAN) && !command_stream[3];

  // Decode the next command stream, whose logic the counter shares
  logic [2:0] command_stream_next;

  assign command_stream_next = command_start ? 3'd0 : (command_step ? command_stream[2:0] + 3'd1 : command_stream[2:0]);

  for (genvar g = 0; g < 2; g++) begin : g_command_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        command_select[g] <= 8'd1;
      end
      else begin
        command_select[g] <= 8'd1 << command_stream_next;
      end
    end
  end

  always_comb begin
    command_count = '0;
    command_newest_key = '0;
    command_newest = 1'b0;
    command_references = '0;
    for (int k = 0; k < 8; k++) begin
      command_newest_key = command_newest_key | ({17{command_select[0][k]}} & newest_key[k]);
      command_count = command_count | ({2{command_select[1][k]}} & open_count[k]);
      command_newest = command_newest | (command_select[1][k] & newest_buffer[k]);
      command_references = command_references | ({2{command_select[1][k]}} & buffer_reference[k]);
    end
  end

  // Copy the stream and newest buffer of the decision for the table writes
  for (genvar g = 0; g < 2; g++) begin : g_admit_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (accept_first) begin
        admit_stream_copy[g] <= tag_stream;
      end
      else if (scan_capture) begin
        admit_stream_copy[g] <= command_stream[2:0];
      end
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_newest_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (accept_first) begin
        admit_newest_copy[g] <= admit_newest_pick;
      end
    end
  end

  // Capture a section's first PRB

  always_ff @(posedge clk) begin
    if (accept_first) begin
      admit_stream <= tag_stream;
      admit_slot <= free_slot;
      admit_prb <= prb_index;
      admit_start <= tag_start_prb;
      admit_end <= section_end;
      admit_expected <= tag_expected_prbs;
      admit_reference <= tag_reference;
      admit_last <= prb_last;
      admit_symbol_key <= head_symbol_key;
      admit_slot_key <= head_slot_key;
      admit_skipped <= head_symbol_distance[4:0] - 5'd1;
      admit_count <= admit_count_pick;
      admit_newest <= admit_newest_pick;
      admit_newest_key <= admit_newest_key_pick;
      admit_references <= admit_references_pick;
      admit_end_newest <= admit_newest_pick ? admit_end_one_pick : admit_end_zero_pick;
      admit_end_older <= admit_newest_pick ? admit_end_zero_pick : admit_end_one_pick;
      slot_same <= head_slot_same;
      slot_behind <= head_slot_behind;
      symbol_same <= head_symbol_same;
      symbol_next <= head_symbol_next;
      symbol_jump <= head_symbol_jump;
      symbol_behind <= head_symbol_behind;
      symbol_previous <= head_symbol_previous;
      section_stream <= tag_stream;
      section_reference <= tag_reference;
      section_symbol_key <= head_symbol_key;
      section_slot_key <= head_slot_key;
      last_expected <= tag_expected_prbs;
    end
    else if (scan_capture) begin
      admit_stream <= command_stream[2:0];
      admit_expected <= last_expected;
    end
  end

  // Record the decision and the symbols that it closes
  always_ff @(posedge clk) begin
    if ((admit_state == DECIDE) && !drop) begin
      closing_key <= admit_newest_key;
      closing_buffer <= newest_now;
      closing_reference <= admit_references;
      place_buffer <= decide_buffer;
      place_out_of_order <= ~opens & (admit_start < decide_end);
      section_buffer <= decide_buffer;
    end
    else if (scan_capture) begin
      closing_key <= command_newest_key;
      closing_buffer <= command_newest;
      closing_reference <= command_references;
    end
  end

  // Update the open symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end
    else if ((admit_state == DECIDE) && !drop && opens) begin
      open_count[admit_stream] <= (tracking && symbol_next) ? 2'd2 : 2'd1;
    end
    else if (scan_capture) begin
      for (int k = 0; k < 8; k++) begin
        if (command_select[1][k]) begin
          open_count[k] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((admit_state == DECIDE) && !drop) begin
      buffer_end[admit_stream_copy[0]][decide_buffer] <= admit_end;
      if (opens) begin
        newest_key[admit_stream_copy[1]] <= admit_symbol_key;
        for (int b = 0; b < 2; b++) begin
          if (admit_newest_copy[b] != 1'(b)) begin
            buffer_reference[admit_stream][b] <= admit_reference;
          end
        end
      end
    end
  end

  // Start every stream in buffer 1 after a reset, so the outputs do not depend on the power-up state
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_buffer <= '0;
    end
    else if ((admit_state == DECIDE) && !drop && opens) begin
      newest_buffer[admit_stream] <= ~admit_newest_copy[2];
    end
  end

  // Step through the admission states
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_state <= IDLE;
      emit_older <= 1'b0;
      emit_newer <= 1'b0;
      emit_sweep <= 1'b0;
      emit_prb <= 1'b0;
      section_drop <= 1'b0;
      in_section <= 1'b0;
      command_active <= 1'b0;
      command_stream <= 4'd0;
      close_served <= 1'b0;
      close_done <= 1'b0;
    end
    else begin
      close_done <= 1'b0;
      if (!close_request) begin
        close_served <= 1'b0;
      end
      if (accept) begin
        in_section <= ~prb_last & (prb_first | in_section);
      end
      if (accept_first) begin
        section_drop <= 1'b0;
      end

      case (admit_state)
        IDLE: begin
          if (accept_first) begin
            admit_state <= DECIDE;
          end
          else if (close_wanted && !in_section && !command_active) begin
            command_active <= 1'b1;
            command_stream <= 4'd0;
            admit_state <= SCAN;
          end
        end

        DECIDE: begin
          // Sweep before dropping a late section of a newer slot, because the slot check comes first.
          if (drop) begin
            section_drop <= ~admit_last;
            emit_older <= 1'b0;
            emit_newer <= 1'b0;
            emit_sweep <= slot_newer;
            emit_prb <= 1'b0;
            admit_state <= slot_newer ? EMIT : IDLE;
          end
          else begin
            emit_older <= tracking & opens & (count_now == 2'd2);
            emit_newer <= tracking & opens & ~symbol_next;
            emit_sweep <= slot_newer;
            emit_prb <= 1'b1;
            admit_state <= EMIT;
          end
        end

        EMIT: begin
          if (emit_fire && emitting_older) begin
            emit_older <= 1'b0;
          end
          if (emit_fire && emitting_newer) begin
            emit_newer <= 1'b0;
          end
          if (emit_fire && emitting_prb) begin
            emit_prb <= 1'b0;
          end
          if (waiting_sweep && sweep_finished) begin
            emit_sweep <= 1'b0;
          end
          if (emit_finished) begin
            admit_state <= command_active ? SCAN : IDLE;
          end
        end

        SCAN: begin
          if (command_stream[3]) begin
            admit_state <= FINISH;
          end
          else begin
            command_stream <= command_stream + 4'd1;
            if (scan_capture) begin
              emit_older <= command_count == 2'd2;
              emit_newer <= 1'b1;
              emit_sweep <= 1'b0;
              emit_prb <= 1'b0;
              admit_state <= EMIT;
            end
          end
        end

        FINISH: begin
          if (!slot_current && !sweep_request) begin
            close_done <= 1'b1;
            close_served <= 1'b1;
            command_active <= 1'b0;
            admit_state <= IDLE;
          end
        end

        default: begin
          admit_state <= IDLE;
        end
      endcase
    end
  end

  // Keep the current slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_current <= 1'b0;
    end
    else if ((admit_state == DECIDE) && !slot_current) begin
      slot_current <= 1'b1;
    end
    else if ((admit_state == FINISH) && sweep_finished) begin
      slot_current <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((admit_state == DECIDE) && !slot_current) begin
      current_slot <= admit_slot_key;
    end
    else if (waiting_sweep && sweep_finished) begin
      current_slot <= admit_slot_key;
    end
  end

  // Request a sweep once everything ahead has left d0
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_request <= 1'b0;
    end
    else if (sweep_finished) begin
      sweep_request <= 1'b0;
    end
    else if (want_sweep && downstream_idle) begin
      sweep_request <= 1'b1;
    end
  end

  // Count admission events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_late_sections <= 1'b0;
      count_late_slot_sections <= 1'b0;
      count_skipped_symbols <= 5'd0;
      count_tracker_restarts <= 1'b0;
    end
    else begin
      count_late_slot_sections <= (admit_state == DECIDE) & slot_late;
      count_late_sections <= (admit_state == DECIDE) & ~slot_late & track_late;
      count_skipped_symbols <= ((admit_state == DECIDE) && !drop && jump) ? admit_skipped : 5'd0;
      count_tracker_restarts <= (admit_state == DECIDE) & ~drop & restart;
    end
  end

endmodule
