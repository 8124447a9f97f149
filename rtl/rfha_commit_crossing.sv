// Commit handshake between ring and core
module rfha_commit_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        commit_start,
  input  logic [7:0]  commit_code,
  input  logic [71:0] commit_data,
  output logic        commit_busy,
  output logic        commit_complete,
  output logic        core_in_reset,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [71:0] held_data,
  input  logic        packet_boundary,
  output logic        load_global,
  output logic [7:0]  load_selector,
  output logic [7:0]  load_stream,
  output logic        pattern_load,
  output logic        pattern_write_valid,
  input  logic        pattern_write_ready,
  output logic        snapshot_load,
  output logic        close_request,
  input  logic        close_done
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SETTINGS,
    CORE_PATTERN,
    CORE_CLOSE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  logic        hold_clk;
  logic [7:0]  held_code;
  logic        request;
  logic        releasing;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_busy;
  logic        core_busy_sync;
  logic        request_sync;
  core_state_t core_state;
  logic        is_global;
  logic        is_selector;
  logic        is_stream;
  logic        is_pattern;
  logic        is_snapshot;
  logic        is_close;
  logic        settings_take;

  // Hold the group for the core
  // These registers have no reset, so a ring reset during a commit never
  // changes what the core copies. They load only when no commit is busy.
  rfha_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (commit_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_code <= commit_code;
    held_data <= commit_data;
  end

  // Run the ring side of the handshake
  rfha_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  rfha_sync #(
    .WIDTH (1)
  ) u_core_busy_sync (
    .clk      (ring_clk),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  rfha_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      releasing <= 1'b0;
      commit_complete <= 1'b0;
    end
    else begin
      commit_complete <= 1'b0;
      if (commit_start) begin
        request <= 1'b1;
      end
      else if (request && acknowledge_sync) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end
      else if (releasing && !acknowledge_sync) begin
        releasing <= 1'b0;
        commit_complete <= 1'b1;
      end
    end
  end

  // After a ring reset the core may still finish an abandoned pattern
  // write or close, or acknowledge an abandoned commit, so the ring stays
  // busy until the core is idle and that acknowledge has fallen. Otherwise
  // a new commit would overwrite the held group and be acknowledged by the
  // old one's end.
  assign commit_busy = request | releasing | commit_complete | acknowledge_sync | core_busy_sync;

  // Run the core side of the handshake
  rfha_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign is_global = held_code == 8'h00;
  assign is_selector = held_code[7:3] == 5'b00010;
  assign is_stream = held_code[7:3] == 5'b00100;
  assign is_pattern = held_code == 8'h30;
  assign is_snapshot = held_code == 8'h40;
  assign is_close = held_code == 8'h41;

  // Apply settings between packets only
  // Each load also needs the request, so a commit abandoned by a ring
  // reset is never applied.
  assign settings_take = (core_state == CORE_SETTINGS) & request_sync & packet_boundary;
  assign load_global = settings_take & is_global;

  for (genvar k = 0; k < 8; k++) begin : g_load
    assign load_selector[k] = settings_take & is_selector & (held_code[2:0] == 3'(k));
    assign load_stream[k] = settings_take & is_stream & (held_code[2:0] == 3'(k));
  end

  assign pattern_load = (core_state == CORE_IDLE) & request_sync & is_pattern;
  assign snapshot_load = (core_state == CORE_IDLE) & request_sync & is_snapshot;

  // Sequence one commit
  // A pattern write or close that has started is finished even when the
  // request falls, and is then not acknowledged.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      pattern_write_valid <= 1'b0;
      close_request <= 1'b0;
    end
    else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_busy <= 1'b1;
            if (is_global || is_selector || is_stream) begin
              core_state <= CORE_SETTINGS;
            end
            else if (is_pattern) begin
              core_state <= CORE_PATTERN;
              pattern_write_valid <= 1'b1;
            end
            else if (is_close) begin
              core_state <= CORE_CLOSE;
              close_request <= 1'b1;
            end
            else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        CORE_SETTINGS: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_busy <= 1'b0;
          end
          else if (packet_boundary) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        CORE_PATTERN: begin
          if (pattern_write_ready) begin
            pattern_write_valid <= 1'b0;
            core_state <= request_sync ? CORE_ACKNOWLEDGE : CORE_IDLE;
            core_busy <= request_sync;
            acknowledge <= request_sync;
          end
        end
        CORE_CLOSE: begin
          if (close_done) begin
            close_request <= 1'b0;
            core_state <= request_sync ? CORE_ACKNOWLEDGE : CORE_IDLE;
            core_busy <= request_sync;
            acknowledge <= request_sync;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_busy <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
          core_busy <= 1'b0;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

endmodule
