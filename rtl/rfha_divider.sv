// Pipelined radix-2 restoring divider
module rfha_divider #(
  parameter int TAG_WIDTH = 8,
  parameter int COPY_BIT = 0,
  parameter int COPIES = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [27:0]          numerator,
  input  logic [25:0]          divisor,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [COPIES-1:0]    out_copy,
  output logic [11:0]          quotient
);

  // The quotient of numerator * 2^7 / divisor must be below 2^12, so the
  // remainder starts as numerator >> 5 and each stage takes one more bit.
  // The dividend bits still to come and the quotient bits found share one
  // shift register.
  localparam int STAGES = 12;

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic [25:0]          remainder;
    logic [25:0]          divisor;
    logic [11:0]          bits;
  } stage_t;

  logic [STAGES:0] valid;
  stage_t          stage [STAGES+1];
  logic [2:0]      top_copy [STAGES+1];

  assign valid[0] = in_valid;
  assign stage[0].tag = in_tag;
  assign stage[0].remainder = {3'b000, numerator[27:5]};
  assign stage[0].divisor = divisor;
  assign stage[0].bits = {numerator[4:0], 7'b0000000};
  assign top_copy[0] = {3{stage[0].remainder[25]}};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    logic [26:0] trial;
    logic [26:0] difference;
    logic [3:0]  fits;
    stage_t      next;
    stage_t      next_q;
    logic [2:0]  top_copy_q;
    logic        stage_clock;

    // Subtract the divisor when it fits
    // A trial with its top bit set always fits, because the divisor has 26
    // bits. Each quarter of the remainder above the lowest takes that bit
    // from its own copy.
    assign trial = {stage[index].remainder, stage[index].bits[11]};
    assign difference = {1'b0, trial[25:0]} - {1'b0, stage[index].divisor};
    assign fits[0] = trial[26] || !difference[26];
    assign fits[3:1] = top_copy[index] | {3{!difference[26]}};

    always_comb begin
      next.tag = stage[index].tag;
      next.divisor = stage[index].divisor;
      next.bits = {stage[index].bits[10:0], fits[0]};
      for (int bit_index = 0; bit_index < 26; bit_index++) begin
        next.remainder[bit_index] = fits[bit_index / 7] ? difference[bit_index] : trial[bit_index];
      end
    end

    rfha_clock_gate u_gate (.clk(clk), .enable(valid[index]), .test_enable(scan_en), .gated_clk(stage_clock));

    always_ff @(posedge stage_clock) begin
      next_q <= next;
    end

    for (genvar quarter = 0; quarter < 3; quarter++) begin : g_top_copy
      (* keep *)
      always_ff @(posedge stage_clock) begin
        top_copy_q[quarter] <= next.remainder[25];
      end
    end

    assign stage[index+1] = next_q;
    assign top_copy[index+1] = top_copy_q;

    // Copy one tag bit of the last stage for a wide consumer
    if (index == STAGES - 1) begin : g_tag_copy
      for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        (* keep *)
        always_ff @(posedge stage_clock) begin
          out_copy[copy] <= next.tag[COPY_BIT];
        end
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = stage[STAGES].tag;
  assign quotient = stage[STAGES].bits;

endmodule
