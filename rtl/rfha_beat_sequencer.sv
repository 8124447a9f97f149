// PRB store, issue queue and issue stage
module rfha_beat_sequencer #(
  parameter int LANES = 3,
  parameter int DEPTH = 3,
  parameter int SLOTS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   store_enable,
  input  logic [47:0][7:0]       store_bytes,
  input  logic [2:0]             store_format,
  input  logic [10:0]            store_scale,
  input  logic [12:0]            store_triple,
  input  logic [3:0]             store_symbol,
  input  logic [1:0]             store_modulation,
  input  logic [15:0]            store_gain_mant,
  input  logic [3:0]             store_gain_exp,
  input  logic [4:0]             store_err_shift,
  input  logic [4:0]             store_pwr_shift,
  input  logic [16:0]            store_symbol_key,
  input  logic [12:0]            store_slot_key,
  output logic                   slot_available,
  output logic [1:0]             free_slot,
  input  logic                   drop_release_valid,
  input  logic [1:0]             drop_release_slot,
  input  logic [2:0]             duplicate_release,
  input  logic                   push_valid,
  input  logic                   push_close,
  input  logic                   push_command,
  input  logic [2:0]             push_stream,
  input  logic                   push_buffer,
  input  logic                   push_reference,
  input  logic [1:0]             push_slot,
  input  logic [8:0]             push_prb,
  input  logic [16:0]            push_symbol_key,
  input  logic [8:0]             push_received,
  input  logic [8:0]             push_expected,
  input  logic [8:0]             push_duplicates,
  input  logic [8:0]             push_out_of_order,
  output logic                   queue_pop,
  output logic                   idle,
  input  logic                   symbol_records_idle,
  output logic [2:0]             hold_query_stream,
  output logic [8:0]             hold_query_prb,
  input  logic                   hold_query_hit,
  input  logic                   scoreboard_full,
  input  logic                   sweep_request,
  output logic [SLOTS-1:0][47:0][7:0] slot_bytes,
  output logic [SLOTS-1:0][7:0]  slot_format_hot,
  output logic [SLOTS-1:0][10:0] slot_scale,
  output logic [SLOTS-1:0][12:0] slot_triple,
  output logic [SLOTS-1:0]       head_slot_next,
  output logic                   issue_beat,
  output logic                   advance,
  output rfha_pkg::beat_tag_t    issue_tag,
  output rfha_pkg::close_marker_t issue_marker,
  input  rfha_pkg::beat_tag_t    d0_tag,
  input  logic                   d0_marker_valid
);

  localparam int BEATS = 12 / LANES;
  localparam logic [1:0] LAST_BEAT = 2'(BEATS - 1);

  // A marker reaches the symbol record FIFO 28 cycles after it leaves the
  // issue stage at 3 lanes and 27 at 4. The margin covers a longer
  // correlator pipeline.
  localparam int MARKER_FLIGHT_CYCLES = 48;

  // The scoreboard shows a reference PRB to the hold query from the fourth
  // cycle after its start, one cycle later than the 3 beats of a PRB at 4
  // lanes, because its beat 0 passes the issue stage before d0.
  localparam int SHADOW_CYCLES = 3;

  // PRB store, one clock gate per slot
  logic [SLOTS-1:0]              free;
  logic [SLOTS-1:0]              store_select;
  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0][16:0]        slot_symbol_key;
  logic [SLOTS-1:0][12:0]        slot_slot_key;
  logic [SLOTS-1:0][1:0]         slot_modulation;
  logic [SLOTS-1:0]              slot_pattern_set;
  logic [SLOTS-1:0][15:0]        slot_gain_mant;
  logic [SLOTS-1:0][3:0]         slot_gain_exp;
  logic [SLOTS-1:0][4:0]         slot_err_shift;
  logic [SLOTS-1:0][4:0]         slot_pwr_shift;

  // Take the lowest free slot
  always_comb begin
    free_slot = 2'd0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (free[k]) begin
        free_slot = 2'(k);
      end
    end
  end

  assign slot_available = |free;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign store_select[k] = store_enable & (free_slot == 2'(k));

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_select[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [47:0][7:0] payload;
    logic [7:0]   format_hot;
    logic [10:0]  scale;
    logic [12:0]  triple;
    logic [16:0]  symbol_key;
    logic [12:0]  slot_key;
    logic [1:0]   modulation;
    logic         pattern_set;
    logic [15:0]  gain_mant;
    logic [3:0]   gain_exp;
    logic [4:0]   err_shift;
    logic [4:0]   pwr_shift;

    always_ff @(posedge slot_clk[k]) begin
      payload <= store_bytes;
      format_hot <= 8'd1 << store_format;
      scale <= store_scale;
      triple <= store_triple;
      symbol_key <= store_symbol_key;
      slot_key <= store_slot_key;
      modulation <= store_modulation;
      pattern_set <= store_symbol >= 4'd7;
      gain_mant <= store_gain_mant;
      gain_exp <= store_gain_exp;
      err_shift <= store_err_shift;
      pwr_shift <= store_pwr_shift;
    end

    assign slot_bytes[k] = payload;
    assign slot_format_hot[k] = format_hot;
    assign slot_scale[k] = scale;
    assign slot_triple[k] = triple;
    assign slot_symbol_key[k] = symbol_key;
    assign slot_slot_key[k] = slot_key;
    assign slot_modulation[k] = modulation;
    assign slot_pattern_set[k] = pattern_set;
    assign slot_gain_mant[k] = gain_mant;
    assign slot_gain_exp[k] = gain_exp;
    assign slot_err_shift[k] = err_shift;
    assign slot_pwr_shift[k] = pwr_shift;
  end

  // issue queue, entry 0 is the head
  // occupied is a thermometer code: entry i holds an item when bit i is set.
  logic [DEPTH-1:0]            occupied;
  logic [2:0][DEPTH-1:0]       occupied_copy;
  logic [DEPTH-1:0]            entry_close;
  logic [DEPTH-1:0]            entry_command;
  logic [DEPTH-1:0][2:0]       entry_stream;
  logic [DEPTH-1:0]            entry_buffer;
  logic [DEPTH-1:0]            entry_reference;
  logic [DEPTH-1:0][SLOTS-1:0] entry_slot;
  logic [DEPTH-1:0][8:0]       entry_prb;
  logic [DEPTH-1:0][16:0]      entry_symbol_key;
  logic [DEPTH-1:0][8:0]       entry_received;
  logic [DEPTH-1:0][8:0]       entry_expected;
  logic [DEPTH-1:0][8:0]       entry_duplicates;
  logic [DEPTH-1:0][8:0]       entry_out_of_order;

  logic             head_valid;
  logic             continuing;
  logic             hold;
  logic             paced;
  logic             start_prb;
  logic             send_marker;
  logic             pop;
  logic             shadow_hit;
  logic [DEPTH-1:0] append_kept;
  logic [DEPTH-1:0] append_shifted;
  logic [SLOTS-1:0] push_slot_select;
  logic [SLOTS-1:0] issue_slot;
  logic [1:0]       beat;
  logic [1:0]       next_beat;
  logic             finish_prb;

  assign head_valid = occupied[0];
  assign hold = hold_query_hit | shadow_hit | (entry_reference[0] & scoreboard_full) | sweep_request;
  assign start_prb = ~continuing & head_valid & ~entry_close[0] & ~hold;
  assign send_marker = ~continuing & head_valid & entry_close[0] & (~entry_command[0] | paced);
  assign pop = start_prb | send_marker;
  assign queue_pop = pop;
  assign issue_beat = start_prb | continuing;
  assign next_beat = beat + 2'd1;
  assign finish_prb = continuing & (next_beat == LAST_BEAT);
  assign advance = issue_beat & ~finish_prb;
  assign idle = ~head_valid & ~issue_tag.valid & ~issue_marker.valid & ~d0_tag.valid & ~d0_marker_valid;

  // Ask about the entry that heads the queue in the next cycle
  // The datapath answers a query in the next cycle, from its scoreboard of the
  // query cycle. The query therefore names the head that follows if nothing
  // starts now: the head itself, the entry behind a close marker, or the
  // pushed item when there is none. A PRB that starts now keeps the issue
  // stage busy for at least two more cycles, and its successor is asked about
  // in the first. The answer misses a reference PRB entered in the query
  // cycle, which at 4 lanes can be the PRB that started three cycles before,
  // so that one is compared here (shadow_hit).
  always_comb begin
    if (occupied[0] && !entry_close[0]) begin
      hold_query_stream = entry_stream[0];
      hold_query_prb = entry_prb[0];
    end
    else begin
      hold_query_stream = occupied_copy[1][1] ? entry_stream[1] : push_stream;
      hold_query_prb[3:0] = occupied_copy[1][1] ? entry_prb[1][3:0] : push_prb[3:0];
      hold_query_prb[8:4] = occupied_copy[2][1] ? entry_prb[1][8:4] : push_prb[8:4];
    end
  end

  // Hold behind the last reference PRB until the answer can show it
  logic [1:0] shadow_count;
  logic [2:0] shadow_stream;
  logic [8:0] shadow_prb;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_count <= 2'd0;
    end
    else if (start_prb) begin
      shadow_count <= entry_reference[0] ? 2'(SHADOW_CYCLES) : 2'd0;
    end
    else if (shadow_count != 2'd0) begin
      shadow_count <= shadow_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_prb) begin
      shadow_stream <= entry_stream[0];
      shadow_prb <= entry_prb[0];
    end
  end

  assign shadow_hit = (shadow_count != 2'd0) & (shadow_stream == entry_stream[0]) & (shadow_prb == entry_prb[0]);

  // Check that nothing starts on an answer that missed an entry
  // An entry allocated from d0 in this cycle or the last is not in the answer.
  logic       allocation_recent;
  logic [2:0] allocation_stream;
  logic [8:0] allocation_prb;
  logic       allocation_now;

  assign allocation_now = d0_tag.valid & d0_tag.reference & (d0_tag.beat == 2'd0);

  always_ff @(posedge clk) begin
    allocation_recent <= allocation_now;
    allocation_stream <= d0_tag.stream;
    allocation_prb <= d0_tag.prb;
  end

  assert property (@(posedge clk) disable iff (rst)
    start_prb |-> !(allocation_now && d0_tag.stream == entry_stream[0] && d0_tag.prb == entry_prb[0]));
  assert property (@(posedge clk) disable iff (rst)
    start_prb |-> !(allocation_recent && allocation_stream == entry_stream[0] && allocation_prb == entry_prb[0]));

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      push_slot_select[k] = push_slot == 2'(k);
    end
  end

  // Find the place of a pushed item, with and without a pop
  // Both come from registers, so the late pop only chooses between them.
  logic [DEPTH-1:0] occupied_below;
  logic [DEPTH-1:0] occupied_above;

  assign occupied_below = {occupied[DEPTH-2:0], 1'b1};
  assign occupied_above = {1'b0, occupied[DEPTH-1:1]};
  assign append_kept = {DEPTH{push_valid}} & ~occupied & occupied_below;
  assign append_shifted = {DEPTH{push_valid}} & occupied & ~occupied_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end
    else if (pop) begin
      occupied <= occupied_above | append_shifted;
    end
    else begin
      occupied <= occupied | append_kept;
    end
  end

  // Copy the occupied code for the count fields of the queue entries and for the query
  logic [2:0][DEPTH-1:0] copy_kept;
  logic [2:0][DEPTH-1:0] copy_shifted;

  for (genvar g = 0; g < 3; g++) begin : g_occupied_copy
    assign copy_kept[g] = {DEPTH{push_valid}} & ~occupied_copy[g] & {occupied_copy[g][DEPTH-2:0], 1'b1};
    assign copy_shifted[g] = {DEPTH{push_valid}} & occupied_copy[g] & ~{1'b0, occupied_copy[g][DEPTH-1:1]};

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        occupied_copy[g] <= '0;
      end
      else if (pop) begin
        occupied_copy[g] <= {1'b0, occupied_copy[g][DEPTH-1:1]} | copy_shifted[g];
      end
      else begin
        occupied_copy[g] <= occupied_copy[g] | copy_kept[g];
      end
    end
  end

  // Shift the queue on a pop and append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop ? append_shifted[i] : append_kept[i]) begin
        entry_close[i] <= push_close;
        entry_command[i] <= push_command;
        entry_stream[i] <= push_stream;
        entry_buffer[i] <= push_buffer;
        entry_reference[i] <= push_reference;
        entry_slot[i] <= push_slot_select;
        entry_prb[i] <= push_prb;
        entry_symbol_key[i] <= push_symbol_key;
      end
      else if (pop && i < DEPTH - 1) begin
        entry_close[i] <= entry_close[i + 1];
        entry_command[i] <= entry_command[i + 1];
        entry_stream[i] <= entry_stream[i + 1];
        entry_buffer[i] <= entry_buffer[i + 1];
        entry_reference[i] <= entry_reference[i + 1];
        entry_slot[i] <= entry_slot[i + 1];
        entry_prb[i] <= entry_prb[i + 1];
        entry_symbol_key[i] <= entry_symbol_key[i + 1];
      end
      if (pop ? copy_shifted[0][i] : copy_kept[0][i]) begin
        entry_received[i] <= push_received;
        entry_expected[i] <= push_expected;
        entry_duplicates[i] <= push_duplicates;
        entry_out_of_order[i] <= push_out_of_order;
      end
      else if (pop && i < DEPTH - 1) begin
        entry_received[i] <= entry_received[i + 1];
        entry_expected[i] <= entry_expected[i + 1];
        entry_duplicates[i] <= entry_duplicates[i + 1];
        entry_out_of_order[i] <= entry_out_of_order[i + 1];
      end
    end
  end

  // Keep a local copy of the issue stage state
  // The issue stage holds a beat before the last one in the next cycle
  // exactly when the beat advances now.
  always_ff @(posedge clk) begin
    if (rst) begin
      continuing <= 1'b0;
    end
    else begin
      continuing <= advance;
    end
  end

  // Free a slot after its last beat, a dropped first PRB or a duplicate
  // The duplicate release comes last in the logic, because the duplicate test
  // reads the bitmap macro in the same cycle.
  logic [SLOTS-1:0] free_kept;
  logic [SLOTS-1:0] free_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      free_kept[k] = (finish_prb & issue_slot[k])
                   | (drop_release_valid & (drop_release_slot == 2'(k)))
                   | (free[k] & ~store_select[k]);
      free_next[k] = free_kept[k] | duplicate_release[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end
    else begin
      free <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!continuing) begin
      issue_slot <= entry_slot[0];
    end
  end

  // Pace the markers of a close command
  // The flight counter restarts at every marker, so a command marker also
  // waits for the records of markers that traffic sent ahead of it.
  logic       records_idle;
  logic [5:0] flight_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      records_idle <= 1'b0;
      flight_count <= 6'd0;
    end
    else begin
      records_idle <= symbol_records_idle;
      if (send_marker) begin
        flight_count <= 6'(MARKER_FLIGHT_CYCLES);
      end
      else if (flight_count != 6'd0) begin
        flight_count <= flight_count - 6'd1;
      end
    end
  end

  assign paced = records_idle & (flight_count == 6'd0);

  // Name the slot that the issue stage takes if it loads
  // The select moves on by one beat while a PRB is issued and otherwise
  // follows the queue head. The head that follows a start is only needed once
  // the issue stage is free again, so only a marker counts as a pop here,
  // which keeps the start decision out.
  always_comb begin
    if (send_marker) begin
      head_slot_next = append_shifted[0] ? push_slot_select : entry_slot[1];
    end
    else begin
      head_slot_next = append_kept[0] ? push_slot_select : entry_slot[0];
    end
  end

  // Load the issue stage tags and markers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag.valid <= 1'b0;
      issue_marker.valid <= 1'b0;
    end
    else begin
      issue_tag.valid <= issue_beat;
      issue_marker.valid <= send_marker;
    end
  end

  // Load the head's fields whenever the issue stage is free for a new PRB
  // A PRB can only start in such a cycle, and the fields of a cycle without
  // a valid beat are never used, so the late start decision does not reach
  // the clock gate of these fields.
  logic fields_clk;

  rfha_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (!continuing),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge clk) begin
    if (continuing) begin
      issue_tag.beat <= next_beat;
      issue_tag.last_beat <= next_beat == LAST_BEAT;
    end
    else begin
      issue_tag.beat <= 2'd0;
      issue_tag.last_beat <= 1'b0;
    end
  end

  always_ff @(posedge fields_clk) begin
    issue_tag.stream <= entry_stream[0];
    issue_tag.prb <= entry_prb[0];
    issue_tag.reference <= entry_reference[0];
    issue_tag.buffer <= entry_buffer[0];
  end

  // Count beats in a copy of the issue beat
  (* keep *)
  always_ff @(posedge clk) begin
    if (continuing) begin
      beat <= next_beat;
    end
    else begin
      beat <= 2'd0;
    end
  end

  // Select the slot's tag fields with the one-hot slot of the head
  // Four copies of the head slot share the 63 select loads.
  logic [SLOTS-1:0] key_select;
  logic [SLOTS-1:0] slot_select;
  logic [SLOTS-1:0] gain_select;
  logic [SLOTS-1:0] shift_select;

  (* keep *) always_ff @(posedge clk) key_select <= head_slot_next;
  (* keep *) always_ff @(posedge clk) slot_select <= head_slot_next;
  (* keep *) always_ff @(posedge clk) gain_select <= head_slot_next;
  (* keep *) always_ff @(posedge clk) shift_select <= head_slot_next;

  logic [16:0] head_symbol_key;
  logic [12:0] head_slot_key;
  logic [1:0]  head_modulation;
  logic        head_pattern_set;
  logic [15:0] head_gain_mant;
  logic [3:0]  head_gain_exp;
  logic [4:0]  head_err_shift;
  logic [4:0]  head_pwr_shift;

  always_comb begin
    head_symbol_key = '0;
    head_slot_key = '0;
    head_modulation = '0;
    head_pattern_set = 1'b0;
    head_gain_mant = '0;
    head_gain_exp = '0;
    head_err_shift = '0;
    head_pwr_shift = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_symbol_key = head_symbol_key | ({17{key_select[k]}} & slot_symbol_key[k]);
      head_pattern_set = head_pattern_set | (key_select[k] & slot_pattern_set[k]);
      head_slot_key = head_slot_key | ({13{slot_select[k]}} & slot_slot_key[k]);
      head_modulation = head_modulation | ({2{slot_select[k]}} & slot_modulation[k]);
      head_gain_mant = head_gain_mant | ({16{gain_select[k]}} & slot_gain_mant[k]);
      head_gain_exp = head_gain_exp | ({4{shift_select[k]}} & slot_gain_exp[k]);
      head_err_shift = head_err_shift | ({5{shift_select[k]}} & slot_err_shift[k]);
      head_pwr_shift = head_pwr_shift | ({5{shift_select[k]}} & slot_pwr_shift[k]);
    end
  end

  always_ff @(posedge fields_clk) begin
    issue_tag.symbol_key <= head_symbol_key;
    issue_tag.slot_key <= head_slot_key;
    issue_tag.modulation <= head_modulation;
    issue_tag.pattern_set <= head_pattern_set;
    issue_tag.gain_mant <= head_gain_mant;
    issue_tag.gain_exp <= head_gain_exp;
    issue_tag.err_shift <= head_err_shift;
    issue_tag.pwr_shift <= head_pwr_shift;
  end

  // Load the marker fields through their own clock gate
  logic marker_clk;

  rfha_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (send_marker),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    issue_marker.stream <= entry_stream[0];
    issue_marker.buffer <= entry_buffer[0];
    issue_marker.reference <= entry_reference[0];
    issue_marker.symbol_key <= entry_symbol_key[0];
    issue_marker.received <= entry_received[0];
    issue_marker.missing <= (entry_expected[0] > entry_received[0]) ? entry_expected[0] - entry_received[0] : 9'd0;
    issue_marker.duplicates <= entry_duplicates[0];
    issue_marker.out_of_order <= entry_out_of_order[0];
  end

endmodule
