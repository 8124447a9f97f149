// Equalizer coefficient store
module rfha_coef_store (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  output logic                clear_done,
  input  rfha_pkg::beat_tag_t d0_tag,
  output logic [38:0]         coef_read_word,
  output logic                old_valid,
  output logic [30:0]         old_coef,
  input  logic                coef_valid,
  input  logic [30:0]         coef,
  input  logic [5:0]          coef_present,
  input  logic [7:0]          coef_slot_tag,
  input  logic [2:0]          coef_stream,
  input  logic [8:0]          coef_prb,
  output logic                coef_written
);

  typedef struct packed {
    logic        bank;
    logic [10:0] address;
    logic [38:0] word;
  } write_t;

  // Read every PRB in its first beat, with the bank pins driven from d0
  // The bank reads at the d1 edge, so d0 is the only register in front of it.
  logic read_now;
  logic read_bank;

  assign read_now = d0_tag.valid && d0_tag.beat == 2'd0;
  assign read_bank = d0_tag.stream[2];

  // Register the scoreboard fields of a word while its index leads it
  // The index arrives a cycle ahead of the word and stays, so these hold
  // the word's fields when it arrives.
  logic [2:0] write_stream;
  logic [8:0] write_prb;
  logic [7:0] write_slot_tag;

  always_ff @(posedge clk) begin
    write_stream <= coef_stream;
    write_prb <= coef_prb;
    write_slot_tag <= coef_slot_tag;
  end

  // Queue words for a free cycle
  write_t incoming;
  write_t queued;
  write_t head;
  logic   queue_valid;
  logic   head_valid;
  logic   write_now;
  logic   clearing;
  logic [10:0] clear_count;

  assign incoming.bank = write_stream[2];
  assign incoming.address = {write_stream[1:0], write_prb};
  // Gate the word with its own copies of the present bit
  logic [38:0] present_word;
  logic [38:0] present_mask;

  assign present_word = {1'b1, write_slot_tag, coef[29:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      present_mask[bit_index] = coef_present[bit_index / 7];
    end
  end

  assign incoming.word = present_word & present_mask;

  // Select the head, one copy of the queue flag for each slice of 6 bits
  localparam int HEAD_BITS = $bits(write_t);
  localparam int HEAD_SLICE = 6;
  localparam int HEAD_SLICES = (HEAD_BITS + HEAD_SLICE - 1) / HEAD_SLICE;

  logic [HEAD_SLICES-1:0] queue_copy;
  logic [HEAD_BITS-1:0]   queued_bits;
  logic [HEAD_BITS-1:0]   incoming_bits;
  logic [HEAD_BITS-1:0]   head_bits;

  assign head_valid = queue_valid || coef_valid;
  assign queued_bits = queued;
  assign incoming_bits = incoming;

  always_comb begin
    for (int bit_index = 0; bit_index < HEAD_BITS; bit_index++) begin
      head_bits[bit_index] = queue_copy[bit_index / HEAD_SLICE] ? queued_bits[bit_index] : incoming_bits[bit_index];
    end
  end

  assign head = head_bits;
  assign write_now = head_valid && !clearing && !(read_now && read_bank == head.bank);
  assign coef_written = write_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= head_valid && !write_now;
    end
  end

  for (genvar slice = 0; slice < HEAD_SLICES; slice++) begin : g_queue_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_copy[slice] <= 1'b0;
      end else begin
        queue_copy[slice] <= head_valid && !write_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && !queue_valid) begin
      queued <= incoming;
    end
  end

  // Zero every word after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 11'd1;
      if (clear_count == 11'd2047) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Copy the clear flag for the two address selects and the two halves of the data
  logic [3:0] clearing_copy;

  for (genvar part = 0; part < 4; part++) begin : g_clearing_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        clearing_copy[part] <= 1'b1;
      end else if (clearing && clear_count == 11'd2047) begin
        clearing_copy[part] <= 1'b0;
      end
    end
  end

  // Select the bank pins: a read from d0, else the clear or the queued write
  // A read on one bank leaves the other free for the queued word, so each
  // bank's enable and write come from d0 through one gate behind register
  // terms, and only the address takes the d0 fields through a multiplexer.
  logic [1:0]       bank_read;
  logic [1:0]       bank_pending;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][10:0] bank_address;
  logic [38:0]      bank_write_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = read_now && read_bank == 1'(bank) && !clearing;
      bank_pending[bank] = head_valid && head.bank == 1'(bank);
      bank_enable[bank] = clearing || bank_read[bank] || bank_pending[bank];
      bank_write[bank] = clearing || (!bank_read[bank] && bank_pending[bank]);
      if (bank_read[bank]) begin
        bank_address[bank] = {d0_tag.stream[1:0], d0_tag.prb};
      end else if (clearing_copy[bank]) begin
        bank_address[bank] = clear_count;
      end else begin
        bank_address[bank] = head.address;
      end
    end
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      bank_write_data[bit_index] = clearing_copy[2 + bit_index / 20] ? 1'b0 : head.word[bit_index];
    end
  end

  // Place the two banks
  logic [1:0][38:0] read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rfha_sram_2048x39 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (read_data[bank])
    );
  end

  // Select the bank of the read, one select copy for each group of 8 bits
  logic [4:0] coef_bank_d1;

  for (genvar part = 0; part < 5; part++) begin : read_parts
    localparam int LSB = 8 * part;
    localparam int WIDTH = part == 4 ? 7 : 8;

    (* keep *)
    always_ff @(posedge clk) begin
      if (read_now) begin
        coef_bank_d1[part] <= read_bank;
      end
    end

    assign coef_read_word[LSB +: WIDTH] = coef_bank_d1[part] ? read_data[1][LSB +: WIDTH] : read_data[0][LSB +: WIDTH];
  end

  // Keep the old word of a reference PRB
  logic old_read_d1;
  logic old_read_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      old_read_d1 <= 1'b0;
      old_read_d2 <= 1'b0;
      old_valid <= 1'b0;
    end else begin
      old_read_d1 <= read_now && d0_tag.reference;
      old_read_d2 <= old_read_d1;
      old_valid <= old_read_d2;
    end
  end

  logic old_clock;

  rfha_clock_gate u_gate_old (.clk(clk), .enable(old_read_d1), .test_enable(scan_en), .gated_clk(old_clock));

  always_ff @(posedge old_clock) begin
    old_coef <= {coef_read_word[38], coef_read_word[29:0]};
  end

  // Check that no read meets the clear
  assert property (@(posedge clk) disable iff (rst) !(clearing && read_now));

endmodule
