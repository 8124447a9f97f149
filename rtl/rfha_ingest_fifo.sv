// Ingest FIFO with two write ports
module rfha_ingest_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       push_second,
  input  logic [WIDTH-1:0]           push_second_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       head_valid,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER = $clog2(DEPTH);

  // One read pointer copy for every 18 bits of the head, to stay under 24 loads
  localparam int GROUP_BITS = 18;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          second_pointer;
  logic [1:0]                  pushed;

  assign second_pointer = write_pointer + POINTER'(1);

  // Write entries through their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic first_hit;
    logic second_hit;

    assign first_hit = push && write_pointer == POINTER'(i);
    assign second_hit = push_second && second_pointer == POINTER'(i);

    rfha_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_hit || second_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    // Take the second port only when the first misses, so that a FIFO without a
    // second writer loads the entry straight from its input.
    always_ff @(posedge entry_clk) begin
      value <= (push_second && !first_hit) ? push_second_data : push_data;
    end

    assign entry[i] = value;
  end

  // Read through one-hot pointer copies, which move through their own clock gate
  logic                         read_clk;
  logic [GROUPS-1:0][DEPTH-1:0] read_hot;

  rfha_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    (* keep *)
    always_ff @(posedge read_clk) begin
      if (rst) begin
        read_hot[g] <= DEPTH'(1);
      end
      else begin
        read_hot[g] <= {read_hot[g][DEPTH-2:0], read_hot[g][DEPTH-1]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      head[i] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        head[i] = head[i] | (read_hot[i / GROUP_BITS][k] & entry[k][i]);
      end
    end
  end

  assign head_valid = count != '0;
  assign pushed = {1'b0, push} + {1'b0, push_second};

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      count <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER'(pushed);
      count <= count + (POINTER+1)'(pushed) - (POINTER+1)'(pop);
    end
  end

endmodule
