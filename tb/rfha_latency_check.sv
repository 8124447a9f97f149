// Fixed-latency check of the datapath

// Accumulator writes seen at the bank wrappers in the current cycle
package rfha_latency_events;
  logic [7:0] write_addresses [$];
endpackage

// Report every write of an accumulator bank
// The probe is bound into every 256x64 wrapper and keeps to those under the
// accumulator, so it does not depend on how the banks are generated.
module rfha_bank_probe (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string UNIT = "u_accumulator";

  bit watched;

  initial begin
    string path;
    path = $sformatf("%m");
    watched = 1'b0;
    for (int i = 0; i + UNIT.len() <= path.len(); i++) begin
      if (path.substr(i, i + UNIT.len() - 1) == UNIT)
        watched = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (watched && enable && write)
      rfha_latency_events::write_addresses.push_back(address);
  end

endmodule

module rfha_latency_check #(
  parameter int LANES = 3
) (
  input logic                     clk,
  input logic                     rst,
  input rfha_pkg::beat_tag_t      d0_tag,
  input logic [LANES-1:0][31:0]   d0_samples
);

  timeunit 1ns;
  timeprecision 1ps;

  // Clock edges from the edge that loads a PRB's last beat into d0 to the
  // edge that writes its accumulator word
  // Beat k of a PRB is written LATENCY + BEATS - 1 - k edges after it leaves.
  localparam int LATENCY = 16;
  localparam int BEATS = 12 / LANES;

  typedef struct {
    longint     edge_count;
    longint     beat_edges [BEATS];
    logic [2:0] stream;
    logic [8:0] prb;
    longint     power;
  } pending_t;

  int         expected_latency;
  longint     edge_count;
  pending_t   pending [$];
  pending_t   forming;
  pending_t   last_written;
  bit         written_before;
  int         pairs_checked;
  logic [1:0] next_beat;
  bit         in_prb;
  bit         reset_seen;
  int         writes_checked;
  int         prbs_unwritten;
  int         errors;

  initial begin
    expected_latency = LATENCY;
    if ($value$plusargs("latency_edges=%d", expected_latency))
      $display("latency: expecting %0d edges from d0 to the accumulator write (plusarg)", expected_latency);
    edge_count = 0;
    in_prb = 1'b0;
    next_beat = '0;
    reset_seen = 1'b0;
    writes_checked = 0;
    prbs_unwritten = 0;
    written_before = 1'b0;
    pairs_checked = 0;
    errors = 0;
  end

  function automatic void report(input string message);
    errors++;
    $error("latency: %s", message);
  endfunction

  // Received power of one beat, each RE rounded after its shift
  function automatic longint beat_power(input logic [LANES-1:0][31:0] samples, input logic [4:0] shift);
    longint total;
    longint square;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      square = longint'($signed(samples[lane][31:16])) * longint'($signed(samples[lane][31:16]))
             + longint'($signed(samples[lane][15:0])) * longint'($signed(samples[lane][15:0]));
      if (shift != 0)
        square = (square + (longint'(1) << (shift - 1))) >>> shift;
      total += square;
    end
    return total;
  endfunction

  // Take the PRBs that leave d0, on the rising edge
  always @(posedge clk) begin
    edge_count++;
    reset_seen = rst;
    if (rst) begin
      pending.delete();
      in_prb = 1'b0;
      written_before = 1'b0;
    end else begin

      // beats of one PRB on consecutive edges, beat 0 first
      if (in_prb && !(d0_tag.valid && d0_tag.beat == next_beat))
        report($sformatf("beat %0d of a PRB did not follow beat %0d on the next edge", next_beat,
                         next_beat - 2'd1));
      if (d0_tag.valid) begin
        if (!in_prb && d0_tag.beat != 2'd0)
          report($sformatf("PRB %0d of stream %0d starts with beat %0d", d0_tag.prb, d0_tag.stream,
                           d0_tag.beat));
        if (d0_tag.last_beat != (d0_tag.beat == 2'(BEATS - 1)))
          report($sformatf("beat %0d of PRB %0d is marked last %0d with %0d beats a PRB", d0_tag.beat,
                           d0_tag.prb, d0_tag.last_beat, BEATS));
        in_prb = !d0_tag.last_beat;
        next_beat = d0_tag.beat + 2'd1;
        if (d0_tag.beat == 2'd0)
          forming.power = 0;
        if (int'(d0_tag.beat) < BEATS)
          forming.beat_edges[d0_tag.beat] = edge_count;
        forming.power += beat_power(d0_samples, d0_tag.pwr_shift);
        if (d0_tag.last_beat && !d0_tag.reference) begin
          forming.edge_count = edge_count;
          forming.stream = d0_tag.stream;
          forming.prb = d0_tag.prb;
          pending.push_back(forming);
        end
      end else begin
        in_prb = 1'b0;
      end
    end
  end

  // Match the writes of that edge, on the falling edge
  // A write one edge early or late is matched too, so that it fails with its
  // measured latency instead of passing as a sweep or clear write. Data PRBs
  // are at least three cycles apart, so no two of them are due within one
  // edge of each other and the word address alone finds the PRB.
  always @(negedge clk) begin
    int latency;
    int found;
    logic [7:0] address;
    while (rfha_latency_events::write_addresses.size() != 0) begin
      address = rfha_latency_events::write_addresses.pop_front();
      if (reset_seen)
        continue;
      found = -1;
      for (int i = 0; i < pending.size() && found < 0; i++) begin
        latency = int'(edge_count - pending[i].edge_count) + 1;
        if (pending[i].prb[8:1] == address && latency >= expected_latency - 1
            && latency <= expected_latency + 1)
          found = i;
      end
      if (found >= 0) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          latency = int'(edge_count - pending[found].beat_edges[beat]) + 1;
          if (latency != expected_latency + BEATS - 1 - beat)
            report($sformatf("beat %0d of PRB %0d of stream %0d written %0d edges after it left d0, not %0d",
                             beat, pending[found].prb, pending[found].stream, latency,
                             expected_latency + BEATS - 1 - beat));
        end

        // count back-to-back summed PRBs whose received power differs
        if (written_before && pending[found].beat_edges[0] - last_written.beat_edges[0] == longint'(BEATS)
            && pending[found].power != last_written.power)
          pairs_checked++;
        last_written = pending[found];
        written_before = 1'b1;
        writes_checked++;
        pending.delete(found);
      end
    end

    // drop the PRBs that no write took, which had no usable coefficient
    while (pending.size() != 0 && int'(edge_count - pending[0].edge_count) + 1 >= expected_latency + 1) begin
      prbs_unwritten++;
      void'(pending.pop_front());
    end
  end

  final begin
    $display("latency: %0d accumulator writes came %0d edges after the last beat of their PRB left d0 and %0d after the first, %0d data PRBs were not written, %0d errors",
             writes_checked, expected_latency, expected_latency + BEATS - 1, prbs_unwritten, errors);
    $display("latency: %0d back-to-back pairs of summed PRBs with different received power", pairs_checked);
  end

endmodule

bind rfha_datapath rfha_latency_check #(.LANES(LANES)) u_latency_check (
  .clk        (clk),
  .rst        (rst),
  .d0_tag     (d0_tag),
  .d0_samples (d0_samples)
);

bind rfha_sram_256x64 rfha_bank_probe u_latency_probe (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);
