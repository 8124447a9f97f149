// Record output port
module rfha_record_out (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  slot_word_valid,
  output logic                                  slot_word_ready,
  output logic [7:0]                            slot_part_ready,
  input  logic [63:0]                           slot_word,
  input  logic                                  slot_word_last,
  input  logic                                  symbol_record_valid,
  input  logic [191:0]                          symbol_record,
  output logic [63:0]                           record_tdata,
  output logic                                  record_tlast,
  output logic                                  record_tvalid,
  input  logic                                  record_tready,
  output logic                                  count_symbol_records,
  output logic                                  count_symbol_records_dropped,
  output logic                                  symbol_fifo_empty
);

  localparam int SLOT_DEPTH = 8;
  localparam int SYMBOL_DEPTH = 4;

  // Read select copies, one for every 17 bits of a slot word and every 16
  // bits of the symbol word, to stay under 24 loads
  // The last copy of the slot pointer also reads the last flags.
  localparam int SLOT_GROUP_BITS = 17;
  localparam int SLOT_GROUPS = 4;
  localparam int SYMBOL_GROUP_BITS = 16;
  localparam int SYMBOL_GROUPS = 4;
  localparam int SYMBOL_CHOICES = 3 * SYMBOL_DEPTH;

  logic rst_local;

  // Slot word FIFO
  logic [SLOT_DEPTH-1:0][63:0] slot_fifo_word;
  logic [SLOT_DEPTH-1:0]       slot_fifo_last;
  logic [2:0]  slot_write_pointer;
  logic [3:0]  slot_count;
  logic [3:0]  slot_count_next;
  logic        slot_space;
  logic        slot_push;
  logic        slot_pop;

  // Symbol record FIFO
  logic [SYMBOL_DEPTH-1:0][191:0] symbol_fifo;
  logic [1:0]   symbol_write_pointer;
  logic [2:0]   symbol_count;
  logic         symbol_full;
  logic         symbol_push;
  logic         symbol_pop;
  logic         symbol_drop;

  // Output arbitration
  logic        in_record;
  logic        from_symbol;
  logic [1:0]  symbol_word_index;
  logic        output_load;
  logic        take_symbol;
  logic        take_slot;
  logic [63:0] slot_head_word;
  logic        slot_head_last;
  logic [63:0] symbol_head_word;
  logic        tlast_is_symbol;

  // Register the reset locally
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Accept slot words while there is room
  assign slot_word_ready = slot_space;
  assign slot_push = slot_word_valid & slot_space;

  for (genvar i = 0; i < SLOT_DEPTH; i++) begin : g_slot_entry
    logic entry_clk;

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_push && slot_write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_fifo_word[i] <= slot_word;
      slot_fifo_last[i] <= slot_word_last;
    end
  end

  // Read the slot FIFO through one-hot copies of the read pointer
  logic                                    slot_read_clk;
  logic [SLOT_GROUPS-1:0][SLOT_DEPTH-1:0]  slot_read_hot;

  rfha_clock_gate u_slot_read_gate (
    .clk         (clk),
    .enable      (slot_pop || rst_local),
    .test_enable (scan_en),
    .gated_clk   (slot_read_clk)
  );

  for (genvar g = 0; g < SLOT_GROUPS; g++) begin : g_slot_read
    (* keep *)
    always_ff @(posedge slot_read_clk) begin
      if (rst_local) begin
        slot_read_hot[g] <= SLOT_DEPTH'(1);
      end
      else begin
        slot_read_hot[g] <= {slot_read_hot[g][SLOT_DEPTH-2:0], slot_read_hot[g][SLOT_DEPTH-1]};
      end
    end
  end

  always_comb begin
    slot_head_word = '0;
    slot_head_last = 1'b0;
    for (int k = 0; k < SLOT_DEPTH; k++) begin
      for (int i = 0; i < 64; i++) begin
        slot_head_word[i] = slot_head_word[i] | (slot_read_hot[i / SLOT_GROUP_BITS][k] & slot_fifo_word[k][i]);
      end
      slot_head_last = slot_head_last | (slot_read_hot[SLOT_GROUPS-1][k] & slot_fifo_last[k]);
    end
  end

  always_comb begin
    slot_count_next = slot_count;
    if (slot_push && !slot_pop) begin
      slot_count_next = slot_count + 4'd1;
    end
    else if (!slot_push && slot_pop) begin
      slot_count_next = slot_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      slot_write_pointer <= '0;
      slot_count <= '0;
      slot_space <= 1'b0;
    end
    else begin
      if (slot_push) begin
        slot_write_pointer <= slot_write_pointer + 3'd1;
      end
      slot_count <= slot_count_next;
      slot_space <= slot_count_next != 4'(SLOT_DEPTH);
    end
  end

  // Copy the space flag once per byte part of the accumulator's skid buffer
  for (genvar part = 0; part < 8; part++) begin : g_part_ready
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_local) begin
        slot_part_ready[part] <= 1'b0;
      end
      else begin
        slot_part_ready[part] <= slot_count_next != 4'(SLOT_DEPTH);
      end
    end
  end

  // Store whole symbol records or drop them
  // A record counts as stored until its last word moves to the output
  // register, so a record that arrives in that cycle still sees it.
  assign symbol_full = symbol_count == 3'(SYMBOL_DEPTH);
  assign symbol_push = symbol_record_valid & ~rst_local & ~symbol_full;
  assign symbol_drop = symbol_record_valid & ~rst_local & symbol_full;

  for (genvar i = 0; i < SYMBOL_DEPTH; i++) begin : g_symbol_entry
    logic entry_clk;

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (symbol_push && symbol_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      symbol_fifo[i] <= symbol_record;
    end
  end

  // Read the symbol FIFO through one-hot copies of its entry and word
  // Choice 3k + w names word w of entry k, so each word taken moves the choice
  // on by one, from the last word of an entry to the first of the next.
  logic                                          symbol_read_clk;
  logic [SYMBOL_GROUPS-1:0][SYMBOL_CHOICES-1:0]  symbol_choice;

  rfha_clock_gate u_symbol_read_gate (
    .clk         (clk),
    .enable      (take_symbol || rst_local),
    .test_enable (scan_en),
    .gated_clk   (symbol_read_clk)
  );

  for (genvar g = 0; g < SYMBOL_GROUPS; g++) begin : g_symbol_read
    (* keep *)
    always_ff @(posedge symbol_read_clk) begin
      if (rst_local) begin
        symbol_choice[g] <= SYMBOL_CHOICES'(1);
      end
      else begin
        symbol_choice[g] <= {symbol_choice[g][SYMBOL_CHOICES-2:0], symbol_choice[g][SYMBOL_CHOICES-1]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      symbol_head_word[i] = 1'b0;
      for (int c = 0; c < SYMBOL_CHOICES; c++) begin
        symbol_head_word[i] = symbol_head_word[i] | (symbol_choice[i / SYMBOL_GROUP_BITS][c] & symbol_fifo[c / 3][64 * (c % 3) + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      symbol_write_pointer <= '0;
      symbol_count <= '0;
    end
    else begin
      if (symbol_push) begin
        symbol_write_pointer <= symbol_write_pointer + 2'd1;
      end
      if (symbol_push && !symbol_pop) begin
        symbol_count <= symbol_count + 3'd1;
      end
      else if (!symbol_push && symbol_pop) begin
        symbol_count <= symbol_count - 3'd1;
      end
    end
  end

  // Pick the next word
  // Records never interleave. Between records a waiting symbol record goes
  // first, because its FIFO is small and drops when full.
  assign output_load = ~record_tvalid | record_tready;

  always_comb begin
    take_symbol = 1'b0;
    take_slot = 1'b0;
    if (output_load) begin
      if (in_record) begin
        take_symbol = from_symbol;
        take_slot = ~from_symbol & (slot_count != 4'd0);
      end
      else if (symbol_count != 3'd0) begin
        take_symbol = 1'b1;
      end
      else begin
        take_slot = slot_count != 4'd0;
      end
    end
  end

  assign slot_pop = take_slot;
  assign symbol_pop = take_symbol & (symbol_word_index == 2'd2);

  // Drive the port from registers
  always_ff @(posedge clk) begin
    if (rst_local) begin
      record_tvalid <= 1'b0;
      in_record <= 1'b0;
      from_symbol <= 1'b0;
      symbol_word_index <= '0;
    end
    else if (output_load) begin
      record_tvalid <= take_symbol | take_slot;
      if (take_symbol) begin
        in_record <= symbol_word_index != 2'd2;
        from_symbol <= 1'b1;
        symbol_word_index <= (symbol_word_index == 2'd2) ? 2'd0 : symbol_word_index + 2'd1;
      end
      else if (take_slot) begin
        in_record <= ~slot_head_last;
        from_symbol <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      record_tdata <= '0;
      record_tlast <= 1'b0;
    end
    else if (take_symbol) begin
      record_tdata <= symbol_head_word;
      record_tlast <= symbol_word_index == 2'd2;
    end
    else if (take_slot) begin
      record_tdata <= slot_head_word;
      record_tlast <= slot_head_last;
    end
  end

  // Flag an empty symbol FIFO with no symbol word left in the output register
  logic [2:0] symbol_count_next;
  logic       symbol_word_next;

  always_comb begin
    symbol_count_next = symbol_count;
    if (symbol_push && !symbol_pop) begin
      symbol_count_next = symbol_count + 3'd1;
    end
    else if (!symbol_push && symbol_pop) begin
      symbol_count_next = symbol_count - 3'd1;
    end
  end

  assign symbol_word_next = output_load ? take_symbol : record_tvalid & from_symbol;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      symbol_fifo_empty <= 1'b1;
    end
    else begin
      symbol_fifo_empty <= (symbol_count_next == 3'd0) & ~symbol_word_next;
    end
  end

  // Count sent and dropped symbol records
  always_ff @(posedge clk) begin
    if (rst_local) begin
      tlast_is_symbol <= 1'b0;
    end
    else if (take_symbol | take_slot) begin
      tlast_is_symbol <= take_symbol & (symbol_word_index == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      count_symbol_records <= 1'b0;
      count_symbol_records_dropped <= 1'b0;
    end
    else begin
      count_symbol_records <= record_tvalid & record_tready & tlast_is_symbol;
      count_symbol_records_dropped <= symbol_drop;
    end
  end

endmodule
