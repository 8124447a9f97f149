// Arrival bitmap and per-symbol counts
module rfha_arrival_check #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_counts,
  output logic        clear_done,
  input  logic        item_valid,
  input  logic        item_close,
  input  logic        item_command,
  input  logic [2:0]  item_stream,
  input  logic        item_buffer,
  input  logic        item_reference,
  input  logic [1:0]  item_slot,
  input  logic [8:0]  item_prb,
  input  logic        item_out_of_order,
  input  logic [16:0] item_symbol_key,
  input  logic [8:0]  item_expected,
  input  logic        queue_pop,
  output logic        credit_available,
  output logic        busy,
  output logic [2:0]  release_slots,
  output logic        push_valid,
  output logic        push_close,
  output logic        push_command,
  output logic [2:0]  push_stream,
  output logic        push_buffer,
  output logic        push_reference,
  output logic [1:0]  push_slot,
  output logic [8:0]  push_prb,
  output logic [16:0] push_symbol_key,
  output logic [8:0]  push_received,
  output logic [8:0]  push_expected,
  output logic [8:0]  push_duplicates,
  output logic [8:0]  push_out_of_order,
  output logic        count_duplicate_prbs
);

  localparam int WORDS = 5;

  // lookup stage: bitmap read address
  logic        lookup_valid;
  logic        lookup_read;
  logic        lookup_close;
  logic        lookup_command;
  logic [2:0]  lookup_stream;
  logic        lookup_buffer;
  logic        lookup_reference;
  logic [1:0]  lookup_slot;
  logic [8:0]  lookup_prb;
  logic        lookup_out_of_order;
  logic [16:0] lookup_symbol_key;
  logic [8:0]  lookup_expected;

  // probe stage: bitmap word arrives, duplicate test
  logic        probe_valid;
  logic [1:0]  probe_valid_copy;
  logic [7:0]  probe_close_copy;
  logic        probe_close;
  logic        probe_command;
  logic [2:0]  probe_stream;
  logic        probe_buffer;
  logic        probe_reference;
  logic [1:0]  probe_slot;
  logic [8:0]  probe_prb;
  logic        probe_out_of_order;
  logic [16:0] probe_symbol_key;
  logic [8:0]  probe_expected;

  // tally stage: counts and markers
  logic        tally_valid;
  logic        tally_close;
  logic        tally_command;
  logic        tally_duplicate;
  logic [2:0]  tally_stream;
  logic        tally_buffer;
  logic        tally_reference;
  logic [1:0]  tally_slot;
  logic [8:0]  tally_prb;
  logic        tally_out_of_order;
  logic [16:0] tally_symbol_key;
  logic [8:0]  tally_expected;

  // bitmap write port, mask and data decoded from the bit number
  logic        write_enable;
  logic [6:0]  write_address;
  logic [5:0]  write_bit;
  logic        write_whole;
  logic        write_set;
  logic [63:0] write_mask;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // writes that the word in the probe stage may not contain yet
  logic [1:0]      recent_valid;
  logic [1:0][6:0] recent_address;
  logic [1:0][5:0] recent_bit;
  logic [1:0]      recent_full;

  // words of closed symbols that read as zero until rewritten
  logic [15:0][WORDS-1:0] word_stale;

  logic       clearing;
  logic [6:0] clear_address;

  rfha_regfile_128x64 u_bitmap (
    .clk           (clk),
    .read_enable   (lookup_read),
    .read_address  ({lookup_stream, lookup_buffer, lookup_prb[8:6]}),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_mask    (write_mask),
    .write_data    (write_data)
  );

  // Register the item for the bitmap read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_read <= 1'b0;
    end
    else begin
      lookup_valid <= item_valid;
      lookup_read <= item_valid & ~item_close;
    end
  end

  always_ff @(posedge clk) begin
    lookup_close <= item_close;
    lookup_command <= item_command;
    lookup_stream <= item_stream;
    lookup_buffer <= item_buffer;
    lookup_reference <= item_reference;
    lookup_slot <= item_slot;
    lookup_prb <= item_prb;
    lookup_out_of_order <= item_out_of_order;
    lookup_symbol_key <= item_symbol_key;
    lookup_expected <= item_expected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
    end
    else begin
      probe_valid <= lookup_valid;
    end
  end

  // Copy the valid flag once per eight stale flag rows and the close flag once per two
  for (genvar g = 0; g < 2; g++) begin : g_probe_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        probe_valid_copy[g] <= 1'b0;
      end
      else begin
        probe_valid_copy[g] <= lookup_valid;
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_probe_close_copy
    (* keep *) always_ff @(posedge clk) probe_close_copy[g] <= lookup_close;
  end

  always_ff @(posedge clk) begin
    probe_close <= lookup_close;
    probe_command <= lookup_command;
    probe_stream <= lookup_stream;
    probe_buffer <= lookup_buffer;
    probe_reference <= lookup_reference;
    probe_slot <= lookup_slot;
    probe_prb <= lookup_prb;
    probe_out_of_order <= lookup_out_of_order;
    probe_symbol_key <= lookup_symbol_key;
    probe_expected <= lookup_expected;
  end

  // Decode the stale flag row, the word and the bit a stage early
  // The count rows are copies of the stale flag row, one for each pair of
  // count banks, so that no copy drives more than 24 loads.
  logic [15:0]      probe_row;
  logic [15:0]      count_row_received;
  logic [15:0]      count_row_others;
  logic [15:0]      lookup_row;
  logic [WORDS-1:0] probe_word;
  logic [7:0]       probe_bit_high;
  logic [7:0]       probe_bit_low;
  logic [2:0]       probe_slot_select;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lookup_row[i] = {lookup_stream, lookup_buffer} == 4'(i);
    end
  end

  (* keep *) always_ff @(posedge clk) probe_row <= lookup_row;
  (* keep *) always_ff @(posedge clk) count_row_received <= lookup_row;
  (* keep *) always_ff @(posedge clk) count_row_others <= lookup_row;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      probe_word[w] <= lookup_prb[8:6] == 3'(w);
    end
    for (int i = 0; i < 8; i++) begin
      probe_bit_high[i] <= lookup_prb[5:3] == 3'(i);
      probe_bit_low[i] <= lookup_prb[2:0] == 3'(i);
    end
    for (int k = 0; k < 3; k++) begin
      probe_slot_select[k] <= lookup_slot == 2'(k);
    end
  end

  // Test the PRB's arrival bit
  // The word was read one cycle before the two newest writes took effect, so a
  // matching write among them overrides the bit read from the macro. A stale word
  // reads as zero, and the PRB then writes the whole word to clear the rest of it.
  logic [6:0]       probe_address;
  logic [WORDS-1:0] probe_word_stale;
  logic             probe_stale;
  logic [1:0]       recent_hit;
  logic [1:0]       recent_value;
  logic [7:0]       read_group;
  logic             read_bit;
  logic             probe_placing;
  logic             recent_any;
  logic             recent_seen;
  logic             duplicate;
  logic             set_bit;

  assign probe_address = {probe_stream, probe_buffer, probe_prb[8:6]};

  always_comb begin
    probe_word_stale = '0;
    for (int i = 0; i < 16; i++) begin
      probe_word_stale = probe_word_stale | ({WORDS{probe_row[i]}} & word_stale[i]);
    end
  end

  assign probe_stale = |(probe_word_stale & probe_word);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      recent_value[i] = recent_bit[i] == probe_prb[5:0];
      recent_hit[i] = recent_valid[i] & (recent_address[i] == probe_address) & (recent_full[i] | recent_value[i]);
    end
  end

  // Pick the bit from the macro with the decoded bit number
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      read_group[j] = |(probe_bit_low & read_data[8 * j +: 8]);
    end
  end

  assign read_bit = |(probe_bit_high & read_group);

  // Form the duplicate test with the macro bit last, since it arrives last
  assign probe_placing = probe_valid & ~probe_close & ~probe_stale;
  assign recent_any = recent_hit[0] | recent_hit[1];
  assign recent_seen = recent_hit[0] ? recent_value[0] : recent_value[1];
  assign duplicate = probe_placing & (recent_any ? recent_seen : read_bit);
  assign set_bit = probe_valid & ~probe_close & ~duplicate;

  // Release the slot of a duplicate
  // Every term but the macro bit is known early, so it is folded into the
  // group select and the macro bit passes through as few gates as possible.
  logic [2:0][7:0] release_select;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      release_select[k] = {8{probe_placing & ~recent_any & probe_slot_select[k]}} & probe_bit_high;
      release_slots[k] = (probe_placing & recent_any & recent_seen & probe_slot_select[k])
                       | |(release_select[k] & read_group);
    end
  end

  // Clear the bitmap after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
      clear_done <= 1'b0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Load the write port
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end
    else begin
      write_enable <= clearing | set_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      write_address <= clear_address;
      write_whole <= 1'b1;
      write_set <= 1'b0;
    end
    else begin
      write_address <= probe_address;
      write_whole <= probe_stale;
      write_set <= 1'b1;
    end
    write_bit <= probe_prb[5:0];
  end

  // Decode the mask and data for the write port
  // A decoder stands between the registers and the macro in place of 128
  // flops, because the write setup of the bitmap leaves ample time for it.
  // The whole-word and set flags act on the eight-way groups, so that no
  // register drives more than a few gates.
  logic [7:0] mask_high;
  logic [7:0] mask_low;
  logic [7:0] data_high;
  logic [7:0] data_low;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask_high[i] = write_whole | (write_bit[5:3] == 3'(i));
      mask_low[i] = write_whole | (write_bit[2:0] == 3'(i));
      data_high[i] = write_set & (write_bit[5:3] == 3'(i));
      data_low[i] = write_bit[2:0] == 3'(i);
    end
    for (int i = 0; i < 64; i++) begin
      write_mask[i] = mask_high[i / 8] & mask_low[i % 8];
      write_data[i] = data_high[i / 8] & data_low[i % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= 2'b00;
    end
    else begin
      recent_valid <= {recent_valid[0], set_bit};
    end
  end

  always_ff @(posedge clk) begin
    recent_address <= {recent_address[0], probe_address};
    recent_bit <= {recent_bit[0], probe_prb[5:0]};
    recent_full <= {recent_full[0], probe_stale};
  end

  // Mark the words of a closed symbol stale
  always_ff @(posedge clk) begin
    if (rst) begin
      word_stale <= '0;
    end
    else begin
      for (int i = 0; i < 16; i++) begin
        for (int w = 0; w < WORDS; w++) begin
          if (probe_valid_copy[i / 8] && probe_row[i] && probe_close_copy[i / 2]) begin
            word_stale[i][w] <= 1'b1;
          end
          else if (probe_valid_copy[i / 8] && probe_row[i] && probe_word[w] && probe_stale) begin
            word_stale[i][w] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tally_valid <= 1'b0;
      tally_duplicate <= 1'b0;
    end
    else begin
      tally_valid <= probe_valid;
      tally_duplicate <= duplicate;
    end
  end

  always_ff @(posedge clk) begin
    tally_close <= probe_close;
    tally_command <= probe_command;
    tally_stream <= probe_stream;
    tally_buffer <= probe_buffer;
    tally_reference <= probe_reference;
    tally_slot <= probe_slot;
    tally_prb <= probe_prb;
    tally_out_of_order <= probe_out_of_order;
    tally_symbol_key <= probe_symbol_key;
    tally_expected <= probe_expected;
  end

  // Copy the close flag once per bit of the received count and once per half of the others
  logic [12:0] close_copy;

  // Load them from the row copies, two or less each, to keep the close flag itself light
  for (genvar g = 0; g < 13; g++) begin : g_close_copy
    (* keep *) always_ff @(posedge clk) close_copy[g] <= probe_close_copy[g % 8];
  end

  // Count arrivals of each open symbol
  // The tally stage takes its symbol's counts from registers loaded one stage earlier,
  // with the update of the item ahead forwarded when both belong to the same symbol.
  logic [15:0][8:0] received;
  logic [15:0][8:0] duplicates;
  logic [15:0][8:0] out_of_order;
  logic [3:0]       probe_index;
  logic [3:0]       tally_index;
  logic [8:0]       tally_received;
  logic [8:0]       tally_duplicates;
  logic [8:0]       tally_out_of_orders;
  logic [8:0]       next_received;
  logic [8:0]       next_duplicates;
  logic [8:0]       next_out_of_orders;
  logic             forward_counts;

  assign probe_index = {probe_stream, probe_buffer};
  assign tally_index = {tally_stream, tally_buffer};
  assign forward_counts = tally_valid & (tally_index == probe_index);

  always_comb begin
    next_received = tally_received;
    next_duplicates = tally_duplicates;
    next_out_of_orders = tally_out_of_orders;
    if (!tally_duplicate) begin
      next_received = tally_received + 9'd1;
    end
    else if (tally_duplicates != 9'h1ff) begin
      next_duplicates = tally_duplicates + 9'd1;
    end
    if (tally_out_of_order && tally_out_of_orders != 9'h1ff) begin
      next_out_of_orders = tally_out_of_orders + 9'd1;
    end

    // Clear the counts at a close, each half by its own copy
    next_received = next_received & ~close_copy[8:0];
    next_duplicates[4:0] = next_duplicates[4:0] & ~{5{close_copy[9]}};
    next_duplicates[8:5] = next_duplicates[8:5] & ~{4{close_copy[10]}};
    next_out_of_orders[4:0] = next_out_of_orders[4:0] & ~{5{close_copy[11]}};
    next_out_of_orders[8:5] = next_out_of_orders[8:5] & ~{4{close_copy[12]}};
  end

  logic [8:0] probe_received;
  logic [8:0] probe_duplicates;
  logic [8:0] probe_out_of_orders;

  always_comb begin
    probe_received = '0;
    probe_duplicates = '0;
    probe_out_of_orders = '0;
    for (int i = 0; i < 16; i++) begin
      probe_received = probe_received | ({9{count_row_received[i]}} & received[i]);
      probe_duplicates = probe_duplicates | ({9{count_row_others[i]}} & duplicates[i]);
      probe_out_of_orders = probe_out_of_orders | ({9{count_row_others[i]}} & out_of_order[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (forward_counts) begin
      tally_received <= next_received;
      tally_duplicates <= next_duplicates;
      tally_out_of_orders <= next_out_of_orders;
    end
    else begin
      tally_received <= probe_received;
      tally_duplicates <= probe_duplicates;
      tally_out_of_orders <= probe_out_of_orders;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_counts) begin
      received <= '0;
      duplicates <= '0;
      out_of_order <= '0;
    end
    else if (tally_valid) begin
      received[tally_index] <= next_received;
      duplicates[tally_index] <= next_duplicates;
      out_of_order[tally_index] <= next_out_of_orders;
    end
  end

  // Pass placed PRBs and close markers on in order
  assign push_valid = tally_valid & ~tally_duplicate;
  assign push_close = tally_close;
  assign push_command = tally_command;
  assign push_stream = tally_stream;
  assign push_buffer = tally_buffer;
  assign push_reference = tally_reference;
  assign push_slot = tally_slot;
  assign push_prb = tally_prb;
  assign push_symbol_key = tally_symbol_key;
  assign push_received = tally_received;
  assign push_expected = tally_expected;
  assign push_duplicates = tally_duplicates;
  assign push_out_of_order = tally_out_of_orders;

  assign count_duplicate_prbs = tally_duplicate;

  // Count the items in the check stages and the issue queue
  // A duplicate in the tally stage pushes nothing, so it takes no queue credit
  // and duplicates drop at one a cycle. The count is a thermometer code
  // (bit k set for more than k items), so that every outcome is a shift of
  // the registers and the late pop and item only choose among them.
  logic [QUEUE_DEPTH-1:0] occupancy;
  logic [QUEUE_DEPTH-1:0] occupancy_kept;
  logic [QUEUE_DEPTH-1:0] occupancy_up;
  logic [QUEUE_DEPTH-1:0] occupancy_down;
  logic [QUEUE_DEPTH-1:0] occupancy_without_item;
  logic [QUEUE_DEPTH-1:0] occupancy_with_item;
  logic [QUEUE_DEPTH-1:0] occupancy_next;

  assign occupancy_kept = tally_duplicate ? occupancy >> 1 : occupancy;
  assign occupancy_up = {occupancy_kept[QUEUE_DEPTH-2:0], 1'b1};
  assign occupancy_down = occupancy_kept >> 1;

  // Select with the item last, since it arrives last from the tracker
  assign occupancy_without_item = queue_pop ? occupancy_down : occupancy_kept;
  assign occupancy_with_item = queue_pop ? occupancy_kept : occupancy_up;
  assign occupancy_next = item_valid ? occupancy_with_item : occupancy_without_item;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end
    else begin
      occupancy <= occupancy_next;
    end
  end

  assign credit_available = ~occupancy[QUEUE_DEPTH-1] | tally_duplicate;
  assign busy = lookup_valid | probe_valid | tally_valid;

endmodule
