// PRB accumulator and slot sweep
module rfha_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_request_d9,
  input  logic [8:0]  read_prb_d9,
  input  logic        write_request_d11,
  input  logic [8:0]  write_prb_d11,
  input  logic [17:0] error_low_d11,
  input  logic [13:0] error_high_d12,
  input  logic        error_over_d12,
  input  logic [34:0] power_sum,
  input  logic        pipeline_busy,
  input  logic        sweep_request,
  input  logic [12:0] sweep_slot_key,
  output logic        sweep_done,
  output logic        slot_word_valid,
  input  logic        slot_word_ready,
  input  logic [7:0]  slot_part_ready,
  output logic [63:0] slot_word,
  output logic        slot_word_last,
  output logic        clear_done,
  output logic        count_slot_records
);

  localparam int LAST_PRB = 272;
  localparam int SKID_DEPTH = 4;

  // Read side of the read-modify-write
  logic        read_request_d10;
  logic        read_bank_d10;
  logic [7:0]  read_bank_d11;
  logic        write_request_d12;
  logic [63:0] bank_read_data [2];
  logic [63:0] read_word;

  // The requests come from tags that are clear in reset, so these stage
  // registers take no reset of their own.
  always_ff @(posedge clk) begin
    read_request_d10 <= read_request_d9;
    write_request_d12 <= write_request_d11;
    read_bank_d10 <= read_prb_d9[0];
  end

  // Select the bank, one select copy for each eighth of the word
  for (genvar part = 0; part < 8; part++) begin : read_parts
    (* keep *)
    always_ff @(posedge clk) begin
      read_bank_d11[part] <= read_bank_d10;
    end

    assign read_word[8*part +: 8] = bank_read_data[read_bank_d11[part]][8*part +: 8];
  end

  // Add the low halves as the word leaves the bank
  // The add is split around the bank so that the read stage carries the
  // low 18 bits and their carries, and the write stage the high 14 bits and
  // the saturation. The read stage also takes the high half of the power
  // sum, so that the power hold needs to last only to this edge.
  logic [18:0] error_low_total;
  logic [18:0] power_low_total;
  logic [17:0] error_low_d12;
  logic [17:0] power_low_d12;
  logic        error_low_carry_d12;
  logic        power_low_carry_d12;
  logic [13:0] error_read_high_d12;
  logic [13:0] power_read_high_d12;
  logic [13:0] power_high_d12;
  logic        power_over_d12;

  rfha_carry_add #(.WIDTH(19)) u_error_low_add (
    .a({1'b0, read_word[49:32]}), .b({1'b0, error_low_d11}), .sum(error_low_total));
  rfha_carry_add #(.WIDTH(19)) u_power_low_add (
    .a({1'b0, read_word[17:0]}), .b({1'b0, power_sum[17:0]}), .sum(power_low_total));

  always_ff @(posedge clk) begin
    error_low_d12 <= error_low_total[17:0];
    error_low_carry_d12 <= error_low_total[18];
    power_low_d12 <= power_low_total[17:0];
    power_low_carry_d12 <= power_low_total[18];
    error_read_high_d12 <= read_word[63:50];
    power_read_high_d12 <= read_word[31:18];
    power_high_d12 <= power_sum[31:18];
    power_over_d12 <= |power_sum[34:32];
  end

  // Add the high halves and saturate, straight into the macro write data
  // The sums hold whatever the lanes last produced, so the result is forced
  // to zero outside a PRB write, which makes every clear write a zero.
  logic [3:0]  write_keep_d12;
  logic [14:0] error_high_total;
  logic [14:0] power_high_total;
  logic        error_saturate;
  logic        power_saturate;
  logic [31:0] error_result;
  logic [31:0] power_result;
  logic [63:0] write_data;

  assign error_high_total = {1'b0, error_read_high_d12} + {1'b0, error_high_d12} + 15'(error_low_carry_d12);
  assign power_high_total = {1'b0, power_read_high_d12} + {1'b0, power_high_d12} + 15'(power_low_carry_d12);
  assign error_saturate = error_high_total[14] | error_over_d12;
  assign power_saturate = power_high_total[14] | power_over_d12;
  assign error_result = {error_high_total[13:0], error_low_d12} | {32{error_saturate}};
  assign power_result = {power_high_total[13:0], power_low_d12} | {32{power_saturate}};
  assign write_data = {error_result, power_result}
                    & {{16{write_keep_d12[3]}}, {16{write_keep_d12[2]}}, {16{write_keep_d12[1]}}, {16{write_keep_d12[0]}}};

  // The keep flags take no reset: the request is already clear in reset,
  // and the bank enable that the reset clears blocks any write.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : write_quarters
    (* keep *)
    always_ff @(posedge clk) begin
      write_keep_d12[quarter] <= write_request_d11;
    end
  end

  // Clear after reset
  logic       clearing;
  logic       clear_last;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_last <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= 8'd0;
    end else begin
      clear_last <= clearing & (clear_address == 8'd255);
      if (clear_last) clear_done <= 1'b1;
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255) clearing <= 1'b0;
      end
    end
  end

  // Slot sweep
  logic        sweep_busy;
  logic        sweep_start;
  logic        sweep_armed;
  logic        reads_done;
  logic [8:0]  read_index;
  logic        read_issue;
  logic        zero_pending;
  logic [1:0][8:0] zero_index;
  logic        flight_first;
  logic        flight_first_bank;
  logic        flight_first_last;
  logic        flight_second;
  logic [7:0]  flight_second_bank;
  logic        flight_second_last;
  logic [2:0]  skid_count;
  logic [64:0] slot_word_part;
  logic [2:0]  occupancy;

  assign occupancy = skid_count + 3'(flight_first) + 3'(flight_second);
  assign sweep_start = sweep_request & sweep_armed & ~pipeline_busy & ~write_request_d12;
  assign read_issue = sweep_busy & ~reads_done & (occupancy < 3'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_armed <= 1'b0;
      reads_done <= 1'b0;
      read_index <= 9'd0;
      zero_pending <= 1'b0;
      flight_first <= 1'b0;
      flight_second <= 1'b0;
    end else begin
      // Take a new request only after the previous one has been withdrawn
      if (~sweep_request & ~sweep_busy) sweep_armed <= 1'b1;
      if (sweep_start) sweep_armed <= 1'b0;
      flight_first <= read_issue;
      flight_second <= flight_first;
      zero_pending <= read_issue;
      if (sweep_start) begin
        sweep_busy <= 1'b1;
        reads_done <= 1'b0;
        read_index <= 9'd0;
      end else if (read_issue) begin
        read_index <= read_index + 9'd1;
        if (read_index == 9'(LAST_PRB)) reads_done <= 1'b1;
      end
      if (slot_word_valid & slot_word_ready & slot_word_last) sweep_busy <= 1'b0;
    end
  end

  // Zero index copies, one for each bank's port registers
  for (genvar bank = 0; bank < 2; bank++) begin : zero_banks
    (* keep *)
    always_ff @(posedge clk) begin
      zero_index[bank] <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    flight_first_bank <= read_index[0];
    flight_first_last <= read_index == 9'(LAST_PRB);
    flight_second_last <= flight_first_last;
  end

  for (genvar part = 0; part < 8; part++) begin : flight_parts
    (* keep *)
    always_ff @(posedge clk) begin
      flight_second_bank[part] <= flight_first_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done <= 1'b0;
      count_slot_records <= 1'b0;
    end else begin
      sweep_done <= slot_word_valid & slot_word_ready & slot_word_last;
      count_slot_records <= slot_word_valid & slot_word_ready & slot_word_last;
    end
  end

  // Skid buffer in front of the slot word port, head always in entry 0.
  // Each byte part of the word (bit 64, the last flag, goes with part 7)
  // keeps its own words and its own copy of the fill, a thermometer code
  // (entry e holds a word when fill[e] is set). Every load and shift
  // select is then a two-level function of registers and the part's own
  // registered copy of slot_word_ready (slot_part_ready, equal to it in every
  // cycle), and drives the 8 or 9 flops of one part only.
  logic        skid_push;
  logic        skid_pop;
  logic [64:0] skid_entry;
  logic [63:0] sweep_data;
  logic [SKID_DEPTH-1:0] skid_fill;

  for (genvar part = 0; part < 8; part++) begin : sweep_parts
    assign sweep_data[8*part +: 8] = bank_read_data[flight_second_bank[part]][8*part +: 8];
  end

  assign skid_push = sweep_start | flight_second;
  assign skid_pop = slot_word_valid & slot_word_ready;
  assign skid_entry = sweep_start ? {1'b0, 4'd1, 15'd0, sweep_slot_key, 23'd0, 9'(LAST_PRB + 1)}
                                  : {flight_second_last, sweep_data};

  // The next fill: one more word on a push alone, one less on a pop alone
  function automatic logic [SKID_DEPTH-1:0] next_fill(logic [SKID_DEPTH-1:0] fill,
                                                       logic push, logic pop);
    if (push & ~pop) return {fill[SKID_DEPTH-2:0], 1'b1};
    if (pop & ~push) return {1'b0, fill[SKID_DEPTH-1:1]};
    return fill;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 3'd0;
      skid_fill <= '0;
    end else begin
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
      skid_fill <= next_fill(skid_fill, skid_push, skid_pop);
    end
  end

  for (genvar part = 0; part < 8; part++) begin : skid_parts
    localparam int LSB = 8 * part;
    localparam int WIDTH = part == 7 ? 9 : 8;

    // Packed, so that synthesis keeps one register for each word bit
    // under its own name and does not map the words as a memory
    logic [SKID_DEPTH-1:0]            fill;
    logic [SKID_DEPTH-1:0][WIDTH-1:0] word;
    logic                             pop;

    assign pop = fill[0] & slot_part_ready[part];

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) fill <= '0;
      else fill <= next_fill(fill, skid_push, pop);
    end

    for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : entries
      logic above;
      logic below;
      logic load;
      logic shift;

      // A push writes the first empty entry, or the last full one when the
      // head leaves in the same cycle
      assign above = entry < SKID_DEPTH - 1 ? fill[entry < SKID_DEPTH - 1 ? entry + 1 : entry] : 1'b0;
      assign below = entry > 0 ? fill[entry > 0 ? entry - 1 : entry] : 1'b1;
      assign load = skid_push & (pop ? fill[entry] & ~above : ~fill[entry] & below);
      assign shift = pop & (entry < SKID_DEPTH - 1);

      always_ff @(posedge clk) begin
        if (load) word[entry] <= skid_entry[LSB +: WIDTH];
        else if (shift) word[entry] <= word[entry < SKID_DEPTH - 1 ? entry + 1 : entry];
      end
    end

    assign slot_word_part[LSB +: WIDTH] = word[0];
  end

  assign slot_word_valid = skid_fill[0];
  assign slot_word = slot_word_part[63:0];
  assign slot_word_last = slot_word_part[64];

  // Bank ports, all from registers except the write data
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        if (write_request_d11 & (write_prb_d11[0] == 1'(bank))) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else if (read_request_d9 & (read_prb_d9[0] == 1'(bank))) begin
          bank_enable[bank] <= 1'b1;
        end else if (zero_pending & (zero_index[bank][0] == 1'(bank))) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end else if (read_issue & (read_index[0] == 1'(bank))) begin
          bank_enable[bank] <= 1'b1;
        end else if (clearing) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_request_d11 & (write_prb_d11[0] == 1'(bank))) begin
        bank_address[bank] <= write_prb_d11[8:1];
      end else if (read_request_d9 & (read_prb_d9[0] == 1'(bank))) begin
        bank_address[bank] <= read_prb_d9[8:1];
      end else if (zero_pending & (zero_index[bank][0] == 1'(bank))) begin
        bank_address[bank] <= zero_index[bank][8:1];
      end else if (read_issue & (read_index[0] == 1'(bank))) begin
        bank_address[bank] <= read_index[8:1];
      end else begin
        bank_address[bank] <= clear_address;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    rfha_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // PRBs at least three cycles apart, so the read-modify-write needs no
  // bypass: a read follows the last write to its word
  assert property (@(posedge clk) disable iff (rst)
    !(read_request_d9 & (read_request_d10 | write_request_d11)));

  assert property (@(posedge clk) disable iff (rst)
    !(sweep_busy & (read_request_d9 | write_request_d11)));

  assert property (@(posedge clk) disable iff (rst)
    !(skid_push & (skid_count == 3'(SKID_DEPTH)) & ~skid_pop));

  // Every part's fill copy equals the head copy, and the count agrees
  for (genvar part = 0; part < 8; part++) begin : fill_checks
    assert property (@(posedge clk) disable iff (rst) skid_parts[part].fill == skid_fill);
  end

  assert property (@(posedge clk) disable iff (rst)
    skid_fill == SKID_DEPTH'((1 << skid_count) - 1));

endmodule
