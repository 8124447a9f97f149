// Section key pipeline
module rfha_section_keys (
  input  logic                   clk,
  input  logic [2:0]             tag_stream,
  input  logic [7:0]             tag_frame,
  input  logic [7:0]             tag_frame_copy,
  input  logic [3:0]             tag_subframe,
  input  logic                   tag_slot,
  input  logic [3:0]             tag_symbol,
  input  logic [7:0][16:0]       newest_key,
  input  logic [12:0]            current_slot,
  output logic [16:0]            symbol_key,
  output logic [12:0]            slot_key,
  output logic [17:0]            symbol_distance,
  output logic [13:0]            slot_distance,
  output logic [2:0][7:0]        admit_select
);

  logic [16:0] frame_symbols;
  logic [8:0]  slot_symbols;
  logic [12:0] frame_slots;
  logic [4:0]  subframe_slots;
  logic [7:0]  stream_select;
  logic [16:0] newest;

  // Split the keys into a frame part and a part within the frame
  // The tag follows the presented PRB, so these registers run without an enable.
  // The frame-slot product reads the copy of the frame to share the loads.
  always_ff @(posedge clk) begin
    frame_symbols <= {1'b0, tag_frame, 8'd0} + {5'd0, tag_frame, 4'd0} + {6'd0, tag_frame, 3'd0};
    slot_symbols <= 9'(tag_subframe * 5'd28) + (tag_slot ? 9'd14 : 9'd0) + {5'd0, tag_symbol};
    frame_slots <= {1'b0, tag_frame_copy, 4'd0} + {3'd0, tag_frame_copy, 2'd0};
    subframe_slots <= {tag_subframe, tag_slot};
    for (int k = 0; k < 8; k++) begin
      stream_select[k] <= tag_stream == 3'(k);
    end
  end

  // Decode the stream again for the tracker's reads of its stream tables
  for (genvar g = 0; g < 3; g++) begin : g_admit_select
    (* keep *) always_ff @(posedge clk) admit_select[g] <= 8'd1 << tag_stream;
  end

  // Pick the stream's newest symbol with the decoded stream
  always_comb begin
    newest = '0;
    for (int k = 0; k < 8; k++) begin
      newest = newest | ({17{stream_select[k]}} & newest_key[k]);
    end
  end

  // Form the keys and their distances to the stream's newest symbol and the current slot
  always_ff @(posedge clk) begin
    symbol_key <= frame_symbols + {8'd0, slot_symbols};
    symbol_distance <= {1'b0, frame_symbols} + {9'd0, slot_symbols} - {1'b0, newest};
    slot_key <= frame_slots + {8'd0, subframe_slots};
    slot_distance <= {1'b0, frame_slots} + {9'd0, subframe_slots} - {1'b0, current_slot};
  end

endmodule
