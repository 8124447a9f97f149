// Section payload byte packer
module rfha_byte_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        pack_valid,
  input  logic [63:0] pack_data,
  input  logic [2:0]  pack_a_lane,
  input  logic [3:0]  pack_a_count,
  input  logic        pack_a_end,
  input  logic        pack_b_load,
  input  logic [3:0][7:0]  pack_b_lane,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  pack_b_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        word_push,
  output logic [68:0] word_data,
  output logic        word_second_push,
  output logic [68:0] word_second_data
);

  logic [7:0][7:0] funnel;
  logic [2:0]      fill;
  logic [4:0][2:0] fill_copy;
  logic [7:0][7:0] beat;
  logic [7:0][7:0] rotated_a;
  logic [7:0][7:0] rotated_b;
  logic [7:0][7:0] first_word;
  logic [4:0]      total;
  logic            full;
  logic            active;
  logic [2:0]      shift_a;

  assign beat = pack_data;
  assign active = advance && pack_valid;
  assign shift_a = pack_a_lane - fill_copy[4];

  // Line the new bytes up behind the held ones
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated_a[i] = beat[3'(i) + shift_a];
      rotated_b[i] = '0;

      // Wrap the byte index with a modulo, not a size cast
      // Yosys reads a size cast of the loop sum here differently from the
      // simulator, and its netlist dropped bytes of the second piece.
      for (int l = 0; l < 8; l++) begin
        rotated_b[i] = rotated_b[i] | ({8{pack_b_lane[i / 2][l]}} & beat[(i + l) % 8]);
      end
      first_word[i] = 3'(i) < fill_copy[i / 2] ? funnel[i] : rotated_a[i];
    end
  end

  assign total = {2'b00, fill} + {1'b0, pack_a_count};
  assign full = total >= 5'd8;

  // Words out: a full word, and at a section end the rest
  assign word_push = active && (full || pack_a_end);
  assign word_data = {pack_a_end && total <= 5'd8, full ? 4'd8 : total[3:0], first_word};
  assign word_second_push = active && pack_a_end && total > 5'd8;
  assign word_second_data = {1'b1, total[3:0] - 4'd8, rotated_a};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end
    else if (active) begin
      if (pack_b_load) begin
        fill <= pack_b_count[2:0];
      end
      else if (pack_a_end) begin
        fill <= '0;
      end
      else begin
        fill <= total[2:0];
      end
    end
  end

  // Copy the fill for each quarter of the held-byte compare and for the rotation
  for (genvar g = 0; g < 5; g++) begin : g_fill_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        fill_copy[g] <= '0;
      end
      else if (active) begin
        if (pack_b_load) begin
          fill_copy[g] <= pack_b_count[2:0];
        end
        else if (pack_a_end) begin
          fill_copy[g] <= '0;
        end
        else begin
          fill_copy[g] <= total[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (pack_b_load) begin
        funnel <= rotated_b;
      end
      else if (full) begin
        funnel <= rotated_a;
      end
      else begin
        funnel <= first_word;
      end
    end
  end

endmodule
