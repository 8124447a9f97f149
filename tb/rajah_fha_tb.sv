// Rajah-FHA top-level testbench

module rajah_fha_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // vector memory depths, count line included
  localparam int INGEST_DEPTH = 1 << 17;
  localparam int CONTROL_DEPTH = 1 << 14;
  localparam int SLOT_DEPTH = 1 << 15;
  localparam int SYMBOL_DEPTH = 1 << 15;

  localparam int SLOT_RECORD_WORDS = 274;
  localparam int SYMBOL_RECORD_WORDS = 3;

  // The bench judges a reset only after it has had time to cross its
  // synchronizer, so the first cycles after a pin falls are not checked.
  localparam int CORE_RESET_DELAY = 8;
  localparam int CORE_RESET_TAIL = 4;
  localparam int RING_RESET_DELAY = 8;
  localparam int RING_RESET_TAIL = 3;
  localparam int START_CORE_RESET = 32;
  localparam int START_RING_RESET = 16;

  // The specification gives the clear after a core reset as about 2,100
  // cycles, so the ingest port must stay closed for at least this long.
  localparam int CLEAR_MIN_CYCLES = 2000;

  // A node sends the first word of a frame out on the edge that samples the
  // idle cycle after it, three cycles after the first word arrived, so the
  // next node samples it on the fourth edge.
  localparam int RING_LATENCY = 4;
  localparam int RESPONSE_TIMEOUT = 64;
  localparam int COMMIT_POLLS = 1000;
  localparam realtime RING_HALF_NS = 5.0;
  localparam realtime RING_PHASE_NS = 3.217;

  localparam int STALL_CYCLES = 50000;
  localparam int END_IDLE_CYCLES = 4096;
  localparam int END_TAIL_CYCLES = 256;
  localparam int SYMBOL_PROGRESS = 100;

  // One PRB every 4 cycles at 3 lanes, with 1% for the window edges. The
  // bench cannot see LANES, and 4 lanes only run faster.
  localparam real MAX_CYCLES_PER_PRB = 4.04;

  localparam logic [15:0] WINDOW_OPEN_MARK = 16'hF001;
  localparam logic [15:0] WINDOW_CLOSE_MARK = 16'hF002;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;

  // ingest operations
  localparam logic [3:0] INGEST_BEAT = 4'd1;
  localparam logic [3:0] INGEST_IDLE = 4'd2;
  localparam logic [3:0] INGEST_WAIT = 4'd3;
  localparam logic [3:0] INGEST_MARK = 4'd4;
  localparam logic [3:0] INGEST_GAPS = 4'd5;
  localparam logic [3:0] INGEST_END = 4'd15;

  // control operations
  localparam logic [3:0] CONTROL_WRITE = 4'd1;
  localparam logic [3:0] CONTROL_READ = 4'd2;
  localparam logic [3:0] CONTROL_WAIT_COMMIT = 4'd3;
  localparam logic [3:0] CONTROL_WAIT = 4'd4;
  localparam logic [3:0] CONTROL_MARK = 4'd5;
  localparam logic [3:0] CONTROL_CORE_RESET = 4'd6;
  localparam logic [3:0] CONTROL_RING_RESET = 4'd7;
  localparam logic [3:0] CONTROL_TREADY = 4'd8;
  localparam logic [3:0] CONTROL_DRAIN = 4'd9;
  localparam logic [3:0] CONTROL_RAW = 4'd10;
  localparam logic [3:0] CONTROL_EXPECT_FRAME = 4'd11;
  localparam logic [3:0] CONTROL_EXPECT_QUIET = 4'd12;
  localparam logic [3:0] CONTROL_CHECK_RECORDS = 4'd13;
  localparam logic [3:0] CONTROL_SYMBOL_DROPS = 4'd14;
  localparam logic [3:0] CONTROL_END = 4'd15;

  // expected ring frames
  localparam logic [1:0] EXPECT_RESPONSE = 2'd0;
  localparam logic [1:0] EXPECT_POLL = 2'd1;
  localparam logic [1:0] EXPECT_EXACT = 2'd2;
  localparam logic [1:0] EXPECT_WATCH = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] header;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [31:0] request_cycle;
    logic [31:0] push_cycle;
    logic [31:0] line;
  } ring_expect_t;

  // design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [63:0]  ingest_tdata;
  logic [7:0]   ingest_tkeep;
  logic         ingest_tlast;
  logic         ingest_tuser;
  logic         ingest_tvalid;
  logic         ingest_tready;
  logic [63:0]  record_tdata;
  logic         record_tlast;
  logic         record_tvalid;
  logic         record_tready;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [255:0] pass_in_data;
  logic [31:0]  pass_in_ctrl;
  logic [255:0] pass_out_data;
  logic [31:0]  pass_out_ctrl;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rajah_fha dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ingest_tdata(ingest_tdata),
    .ingest_tkeep(ingest_tkeep),
    .ingest_tlast(ingest_tlast),
    .ingest_tuser(ingest_tuser),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .record_tdata(record_tdata),
    .record_tlast(record_tlast),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .pass_in_data(pass_in_data),
    .pass_in_ctrl(pass_in_ctrl),
    .pass_out_data(pass_out_data),
    .pass_out_ctrl(pass_out_ctrl),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [95:0] ingest_memory [0:INGEST_DEPTH-1];
  logic [95:0] control_memory [0:CONTROL_DEPTH-1];
  logic [63:0] slot_memory [0:SLOT_DEPTH-1];
  logic [63:0] symbol_memory [0:SYMBOL_DEPTH-1];
  int ingest_lines;
  int control_lines;
  int slot_words;
  int symbol_words;
  int slot_records_expected;
  int symbol_records_expected;

  // run settings
  string test_name;
  string case_folder;
  realtime core_period_ns;
  realtime core_high_ns;
  realtime core_low_ns;
  int watchdog_us;
  int error_limit;

  // run state
  int errors;
  bit finished;
  bit clocks_running;
  int core_cycle;
  int ring_cycle;

  // core reset tracking
  int core_low_run;
  int core_high_run;
  bit core_reset_acted;
  bit core_started;
  bit core_quiet_check;
  bit core_window;
  bit core_window_before;
  bit records_may_cut;
  int cut_slot_target;
  int cut_symbol_target;
  int slot_records_lost;
  int symbol_records_lost;

  // ring reset tracking
  int ring_low_run;
  int ring_high_run;
  bit ring_reset_acted;
  bit ring_started;
  bit ring_quiet_check;
  bit ring_window;

  // ingest stream
  bit ingest_done;
  bit ingest_waiting;
  int ingest_waiting_mark;
  bit ingest_accepted;
  logic [3:0] ingest_beat_prbs;
  int ingest_beats;
  longint ingest_prbs;
  int ingest_stall;
  int ingest_line;
  int control_line;
  int last_progress_cycle;
  bit ingest_mark_reached [int];
  bit control_mark_reached [int];

  // throughput window
  bit window_open;
  bit window_closed;
  int window_start_cycle;
  int window_end_cycle;
  realtime window_start_ns;
  realtime window_end_ns;
  longint window_prbs;

  // record port
  logic [31:0] tready_pattern;
  int record_idle_cycles;
  bit record_pending;
  logic [63:0] record_pending_data;
  logic record_pending_last;
  int record_word;
  int record_length;
  logic [3:0] record_type;
  logic [63:0] symbol_words_seen [0:SYMBOL_RECORD_WORDS-1];
  int slot_records_seen;
  int symbol_records_seen;
  int symbol_pointer;
  int symbols_dropped;
  bit symbol_drops_allowed;
  int tready_rise_cycle;
  bit tready_rise_pending;

  // pass-through history
  logic [287:0] pass_history [0:1];
  int pass_samples;
  int pass_checked;

  // ring
  ring_expect_t ring_expected [$];
  int ring_run;
  logic [15:0] ring_frame [0:2];
  int ring_frame_cycle;
  int ring_last_input_cycle;
  int ring_frames_seen;
  int ring_quiet_until;
  logic [15:0] poll_value;
  int ring_latency_seen;

  // status reads across a commit's completion
  int watch_busy_reads;
  int watch_done_reads;
  int watch_commits;

  // ---------------------------------------------------------------------
  // reporting

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: test %s, %0d core cycles, %0d beats accepted, %0d ring frames",
             test_name, core_cycle, ingest_beats, ring_frames_seen);
    $display("summary: %0d of %0d slot records, %0d of %0d symbol records, %0d symbol records dropped",
             slot_records_seen, slot_records_expected, symbol_records_seen,
             symbol_records_expected, symbols_dropped);
    if (slot_records_lost != 0 || symbol_records_lost != 0)
      $display("summary: %0d slot and %0d symbol records of those lost to a core reset in traffic",
               slot_records_lost, symbol_records_lost);
    if (watch_commits != 0)
      $display("summary: status read on every free ring cycle across %0d commits", watch_commits);
    $display("summary: pass-through checked in %0d cycles, %0d errors", pass_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic string describe_symbol(input logic [63:0] word0, input logic [63:0] word1,
                                            input logic [63:0] word2);
    return $sformatf("stream %0d ref %0d key %0d received %0d missing %0d duplicate %0d out-of-order %0d slope (%0d, %0d) drift (%0d, %0d)",
                     word0[59:57], word0[56], word0[54:38], word0[35:27], word0[26:18],
                     word0[17:9], word0[8:0], $signed(word1[63:32]), $signed(word1[31:0]),
                     $signed(word2[63:32]), $signed(word2[31:0]));
  endfunction

  // ---------------------------------------------------------------------
  // vector loading

  // Read the count line first, because $readmemh stops the simulation
  // on a file that is larger than its array.
  function automatic int read_count(input string path);
    int file;
    int count;
    int found;
    string line;
    string token;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = -2;
    while (count == -2 && !$feof(file)) begin
      line = "";
      found = $fgets(line, file);
      if (found == 0)
        break;
      token = "";
      found = $sscanf(line, "%s", token);
      if (found != 1 || token.len() == 0)
        continue;
      if (token.len() >= 2 && token.substr(0, 1) == "//")
        continue;
      found = $sscanf(token, "%h", count);
      if (found != 1)
        count = -3;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic int vector_count(input string name, input int depth);
    string path;
    int count;
    path = {case_folder, "/", name};
    count = read_count(path);
    if (count == -1)
      fail($sformatf("cannot open %s", path));
    else if (count < 0)
      fail($sformatf("%s has no count line", path));
    else if (count + 1 > depth)
      fail($sformatf("%s holds %0d lines, the bench array only %0d; raise its depth", path,
                     count, depth - 1));
    return count;
  endfunction

  task automatic load_vectors();
    case_folder = {"tests/cases/", test_name};
    ingest_lines = vector_count("ingest.hex", INGEST_DEPTH);
    control_lines = vector_count("control.hex", CONTROL_DEPTH);
    slot_words = vector_count("slot_records.hex", SLOT_DEPTH);
    symbol_words = vector_count("symbol_records.hex", SYMBOL_DEPTH);
    if (errors != 0)
      return;
    $readmemh({case_folder, "/ingest.hex"}, ingest_memory, 0, ingest_lines);
    $readmemh({case_folder, "/control.hex"}, control_memory, 0, control_lines);
    if (slot_words > 0)
      $readmemh({case_folder, "/slot_records.hex"}, slot_memory, 0, slot_words);
    if (symbol_words > 0)
      $readmemh({case_folder, "/symbol_records.hex"}, symbol_memory, 0, symbol_words);
    if (slot_words % SLOT_RECORD_WORDS != 0)
      fail($sformatf("slot_records.hex holds %0d words, not whole records", slot_words));
    if (symbol_words % SYMBOL_RECORD_WORDS != 0)
      fail($sformatf("symbol_records.hex holds %0d words, not whole records", symbol_words));
    slot_records_expected = slot_words / SLOT_RECORD_WORDS;
    symbol_records_expected = symbol_words / SYMBOL_RECORD_WORDS;
    $display("bench: test %s, core period %0.4f ns, %0d ingest and %0d control lines",
             test_name, core_period_ns, ingest_lines, control_lines);
    $display("bench: expecting %0d slot records and %0d symbol records",
             slot_records_expected, symbol_records_expected);
  endtask

  // ---------------------------------------------------------------------
  // clocks and watchdog

  task automatic run_core_clock();
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  endtask

  // Start the ring clock at an odd offset, so that its edges wander
  // against the core clock.
  task automatic run_ring_clock();
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // core domain drivers, on the falling edge

  // Every input changes on a falling edge and every output is sampled on a
  // rising one. Verilator resumes a process waiting on a clock edge before
  // the design's flops run, so inputs driven on the rising edge would race.

  always @(negedge core_clk) begin
    if (clocks_running) begin
      for (int i = 0; i < 8; i++)
        pass_in_data[32*i +: 32] = $urandom();
      pass_in_ctrl = $urandom();
      record_tready = tready_pattern[(core_cycle + 1) % 32];
    end
  end

  // ---------------------------------------------------------------------
  // core domain monitor, on the rising edge

  task automatic check_slot_word(input logic [63:0] data);
    int index;
    logic [63:0] expected;
    if (slot_records_seen >= slot_records_expected) begin
      if (record_word == 0)
        fail($sformatf("unexpected slot record for slot %0d after the %0d expected", data[44:32],
                       slot_records_expected));
      return;
    end
    index = 1 + slot_records_seen * SLOT_RECORD_WORDS + record_word;
    expected = slot_memory[index];
    if (data !== expected) begin
      if (record_word == 0)
        fail($sformatf("slot record %0d header: got %h (slot %0d, count %0d), expected %h (slot %0d, count %0d)",
                       slot_records_seen, data, data[44:32], data[8:0], expected, expected[44:32],
                       expected[8:0]));
      else
        fail($sformatf("slot record %0d (slot %0d) PRB %0d: got error %0d power %0d, expected error %0d power %0d",
                       slot_records_seen, slot_memory[index - record_word][44:32], record_word - 1,
                       data[63:32], data[31:0], expected[63:32], expected[31:0]));
    end
  endtask

  task automatic check_symbol_record();
    int match;
    int index;
    if (!symbol_drops_allowed) begin
      if (symbol_pointer >= symbol_records_expected) begin
        fail($sformatf("unexpected symbol record: %s", describe_symbol(symbol_words_seen[0],
                       symbol_words_seen[1], symbol_words_seen[2])));
      end else begin
        index = 1 + symbol_pointer * SYMBOL_RECORD_WORDS;
        if (symbol_words_seen[0] !== symbol_memory[index]
            || symbol_words_seen[1] !== symbol_memory[index + 1]
            || symbol_words_seen[2] !== symbol_memory[index + 2]) begin
          fail($sformatf("symbol record %0d: got %s", symbol_pointer,
                         describe_symbol(symbol_words_seen[0], symbol_words_seen[1],
                                         symbol_words_seen[2])));
          $display("         expected %s", describe_symbol(symbol_memory[index],
                   symbol_memory[index + 1], symbol_memory[index + 2]));
        end
      end
      symbol_pointer = symbol_pointer + 1;
    end else begin
      // find the record among those still expected, skipping dropped ones
      match = -1;
      for (int j = symbol_pointer; j < symbol_records_expected && match < 0; j++) begin
        index = 1 + j * SYMBOL_RECORD_WORDS;
        if (symbol_words_seen[0] === symbol_memory[index]
            && symbol_words_seen[1] === symbol_memory[index + 1]
            && symbol_words_seen[2] === symbol_memory[index + 2])
          match = j;
      end
      if (match < 0) begin
        fail($sformatf("symbol record not among the %0d still expected: %s",
                       symbol_records_expected - symbol_pointer,
                       describe_symbol(symbol_words_seen[0], symbol_words_seen[1],
                                       symbol_words_seen[2])));
      end else begin
        symbols_dropped = symbols_dropped + match - symbol_pointer;
        symbol_pointer = match + 1;
      end
    end
    symbol_records_seen = symbol_records_seen + 1;
    if (symbol_records_seen % SYMBOL_PROGRESS == 0)
      $display("records: %0d symbol records checked at %0.1f ns", symbol_records_seen, $realtime);
  endtask

  task automatic take_record_word(input logic [63:0] data, input logic last);
    if (record_word == 0) begin
      record_type = data[63:60];
      case (record_type)
        4'd1: record_length = SLOT_RECORD_WORDS;
        4'd2: record_length = SYMBOL_RECORD_WORDS;
        default: begin
          record_length = 0;
          fail($sformatf("record of unknown type %0d, first word %h", record_type, data));
        end
      endcase
    end

    // tlast on the last word only, which also shows that records never interleave
    if (record_length != 0) begin
      a_record_last: assert (last == (record_word == record_length - 1))
        else fail($sformatf("record_tlast is %0d on word %0d of a %0d-word record of type %0d",
                            last, record_word, record_length, record_type));
    end

    if (record_type == 4'd1)
      check_slot_word(data);
    else if (record_type == 4'd2 && record_word < SYMBOL_RECORD_WORDS)
      symbol_words_seen[record_word] = data;
    record_word = record_word + 1;

    // close the record on tlast or on its length, whichever comes first
    if (last || (record_length != 0 && record_word == record_length)) begin
      if (record_type == 4'd1 && record_word == SLOT_RECORD_WORDS) begin
        slot_records_seen = slot_records_seen + 1;
        $display("records: slot record %0d (slot %0d) checked at %0.1f ns", slot_records_seen,
                 slot_memory[1 + (slot_records_seen - 1) * SLOT_RECORD_WORDS][44:32], $realtime);
      end else if (record_type == 4'd2 && record_word == SYMBOL_RECORD_WORDS) begin
        check_symbol_record();
      end
      record_word = 0;
      record_length = 0;
    end
  endtask

  // Treat a record that a core reset cut off as lost. Only a symbol
  // record may be lost, and only where the control stream allows drops.
  task automatic cut_record();
    if (record_word == 0)
      return;
    if (records_may_cut)
      $display("records: record of type %0d cut by a core reset in traffic after %0d words", record_type,
               record_word);
    else if (record_type == 4'd2 && symbol_drops_allowed)
      $display("records: symbol record cut by a core reset after %0d words", record_word);
    else
      fail($sformatf("core reset cut a record of type %0d after %0d words", record_type,
                     record_word));
    record_word = 0;
    record_length = 0;
  endtask

  // After a core reset in traffic, take the records that the model made
  // before it as lost, whether they arrived whole, cut or not at all.
  task automatic skip_lost_records();
    records_may_cut = 1'b0;
    if (slot_records_seen > cut_slot_target || symbol_pointer > cut_symbol_target) begin
      fail($sformatf("%0d slot and %0d symbol records arrived before the core reset, only %0d and %0d were made",
                     slot_records_seen, symbol_pointer, cut_slot_target, cut_symbol_target));
      return;
    end
    slot_records_lost = slot_records_lost + cut_slot_target - slot_records_seen;
    symbol_records_lost = symbol_records_lost + cut_symbol_target - symbol_pointer;
    $display("records: %0d slot and %0d symbol records lost to the core reset in traffic",
             cut_slot_target - slot_records_seen, cut_symbol_target - symbol_pointer);
    slot_records_seen = cut_slot_target;
    symbol_records_seen = symbol_records_seen + cut_symbol_target - symbol_pointer;
    symbol_pointer = cut_symbol_target;
  endtask

  always @(posedge core_clk) begin
    if (clocks_running && !finished) begin
      core_cycle = core_cycle + 1;

      // track the core reset pin
      core_window_before = core_window;
      if (!core_rst_n) begin
        core_low_run = core_low_run + 1;
        core_high_run = 0;
        if (core_low_run >= CORE_RESET_DELAY)
          core_reset_acted = 1'b1;
      end else begin
        core_low_run = 0;
        if (core_high_run < STALL_CYCLES)
          core_high_run = core_high_run + 1;
      end
      core_window = !core_rst_n || core_high_run <= CORE_RESET_TAIL;
      core_quiet_check = core_reset_acted && core_window;
      if (core_window_before && !core_window) begin
        core_reset_acted = 1'b0;
        if (core_started)
          cut_record();
        if (records_may_cut)
          skip_lost_records();
        core_started = 1'b1;
        tready_rise_pending = 1'b1;
        tready_rise_cycle = core_cycle;
      end

      // no transfer while the core is in reset
      if (core_quiet_check) begin
        a_ingest_idle_in_reset: assert (!ingest_tready)
          else fail("ingest_tready is high while the core is in reset");
        a_record_idle_in_reset: assert (!record_tvalid)
          else fail("record_tvalid is high while the core is in reset");
      end

      // pass-through, two cycles in every state
      if (pass_samples >= 2) begin
        a_pass_two_cycles: assert ({pass_out_data, pass_out_ctrl} == pass_history[1])
          else fail($sformatf("pass_out differs from pass_in two cycles earlier (ctrl %h, expected %h)",
                              pass_out_ctrl, pass_history[1][31:0]));
        pass_checked = pass_checked + 1;
      end
      pass_history[1] = pass_history[0];
      pass_history[0] = {pass_in_data, pass_in_ctrl};
      if (pass_samples < 2)
        pass_samples = pass_samples + 1;

      // ingest handshake
      ingest_accepted = ingest_tvalid && ingest_tready;
      if (ingest_accepted) begin
        ingest_beats = ingest_beats + 1;
        ingest_prbs = ingest_prbs + longint'(ingest_beat_prbs);
        if (window_open)
          window_prbs = window_prbs + longint'(ingest_beat_prbs);
        last_progress_cycle = core_cycle;
      end
      if (core_started && tready_rise_pending && ingest_tready) begin
        $display("ingest: ingest_tready rose %0d cycles after the core reset ended",
                 core_cycle - tready_rise_cycle);
        tready_rise_pending = 1'b0;
        a_ingest_closed_in_clear: assert (core_cycle - tready_rise_cycle > CLEAR_MIN_CYCLES)
          else fail($sformatf("ingest_tready rose %0d cycles after the core reset ended, within the clear",
                              core_cycle - tready_rise_cycle));
      end

      // record port
      if (core_started) begin
        if (record_pending && !core_window && !core_window_before) begin
          a_record_held: assert (record_tvalid && record_tdata == record_pending_data
                                 && record_tlast == record_pending_last)
            else fail($sformatf("record word %h changed or was withdrawn before it was taken",
                                record_pending_data));
        end
        if (record_tvalid && record_tready) begin
          take_record_word(record_tdata, record_tlast);
          last_progress_cycle = core_cycle;
        end
        record_pending = record_tvalid && !record_tready;
        record_pending_data = record_tdata;
        record_pending_last = record_tlast;
        if (record_tvalid)
          record_idle_cycles = 0;
        else if (record_idle_cycles < STALL_CYCLES)
          record_idle_cycles = record_idle_cycles + 1;
      end

      if (core_cycle - last_progress_cycle > STALL_CYCLES) begin
        fail($sformatf("no beat, record word or ring frame for %0d core cycles (ingest entry %0d, control entry %0d, ingest_tready %0d, record_tvalid %0d)",
                       STALL_CYCLES, ingest_line, control_line, ingest_tready, record_tvalid));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------
  // ring domain monitor, on the rising edge

  task automatic match_frame();
    ring_expect_t expected;
    logic [15:0] mask;
    ring_frames_seen = ring_frames_seen + 1;
    last_progress_cycle = core_cycle;
    if (ring_expected.size() == 0) begin
      fail($sformatf("unexpected ring frame %h %h %h", ring_frame[0], ring_frame[1],
                     ring_frame[2]));
      return;
    end
    expected = ring_expected.pop_front();
    mask = expected.mask;
    if (ring_frame[0] !== expected.header || ring_frame[1] !== expected.address
        || (ring_frame[2] & mask) !== (expected.data & mask)) begin
      fail($sformatf("control entry %0d: ring frame %h %h %h, expected %h %h %h under mask %h",
                     expected.line, ring_frame[0], ring_frame[1], ring_frame[2], expected.header,
                     expected.address, expected.data, mask));
    end
    if (expected.kind == EXPECT_POLL)
      poll_value = ring_frame[2];

    // An accepted commit that no longer reads busy must read completed
    if (expected.kind == EXPECT_WATCH) begin
      poll_value = ring_frame[2];
      if (ring_frame[2][0])
        watch_busy_reads = watch_busy_reads + 1;
      else
        watch_done_reads = watch_done_reads + 1;
      a_status_done_with_idle: assert (ring_frame[2][0] || ring_frame[2][2])
        else fail($sformatf("control entry %0d: status %h after an accepted commit, neither busy nor completed, after %0d busy reads",
                            expected.line, ring_frame[2], watch_busy_reads));
    end
    if (expected.kind != EXPECT_EXACT) begin
      if (ring_latency_seen < 0) begin
        ring_latency_seen = ring_frame_cycle - expected.request_cycle;
        $display("ring: frames are sampled at ring_out %0d cycles after ring_in", ring_latency_seen);
      end
      a_ring_latency: assert (ring_frame_cycle - expected.request_cycle == RING_LATENCY)
        else fail($sformatf("control entry %0d: frame sampled at ring_out %0d cycles after ring_in, not %0d",
                            expected.line, ring_frame_cycle - expected.request_cycle,
                            RING_LATENCY));
    end
  endtask

  always @(posedge ring_clk) begin
    if (clocks_running && !finished) begin
      ring_cycle = ring_cycle + 1;

      // track the ring reset pin
      if (!ring_rst_n) begin
        ring_low_run = ring_low_run + 1;
        ring_high_run = 0;
        if (ring_low_run >= RING_RESET_DELAY)
          ring_reset_acted = 1'b1;
      end else begin
        ring_low_run = 0;
        if (ring_high_run < STALL_CYCLES)
          ring_high_run = ring_high_run + 1;
      end
      if (ring_window && !(!ring_rst_n || ring_high_run <= RING_RESET_TAIL)) begin
        ring_reset_acted = 1'b0;
        ring_started = 1'b1;
      end
      ring_window = !ring_rst_n || ring_high_run <= RING_RESET_TAIL;
      ring_quiet_check = ring_reset_acted && ring_window;

      if (ring_quiet_check) begin
        a_ring_idle_in_reset: assert (!ring_out_valid)
          else fail("ring_out_valid is high while the ring node is in reset");
      end

      if (ring_in_valid)
        ring_last_input_cycle = ring_cycle;

      // assemble frames: three valid words and an idle cycle
      if (!ring_started || ring_window) begin
        ring_run = 0;
      end else begin
        if (ring_out_valid && ring_cycle <= ring_quiet_until)
          fail($sformatf("ring frame word %h during a quiet window", ring_out_data));
        if (ring_out_valid) begin
          if (ring_run == 0)
            ring_frame_cycle = ring_cycle;
          if (ring_run < 3)
            ring_frame[ring_run] = ring_out_data;
          ring_run = ring_run + 1;
        end else if (ring_run != 0) begin
          if (ring_run == 3)
            match_frame();
          else
            fail($sformatf("ring_out carried a run of %0d valid words", ring_run));
          ring_run = 0;
        end
      end

      // responses are due within a bounded time
      if (ring_expected.size() != 0) begin
        if (ring_cycle - ring_expected[0].push_cycle > RESPONSE_TIMEOUT
            && ring_cycle - ring_last_input_cycle > RESPONSE_TIMEOUT) begin
          fail($sformatf("control entry %0d: no ring frame within %0d ring cycles",
                         ring_expected[0].line, RESPONSE_TIMEOUT));
          void'(ring_expected.pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // ingest stream master

  task automatic run_ingest();
    logic [95:0] op;
    int line;
    int gap_every;
    int since_gap;
    int value;
    line = 1;
    gap_every = 0;
    since_gap = 0;
    @(negedge core_clk);
    while (!ingest_done) begin
      if (line > ingest_lines) begin
        fail("ingest stream ends without END");
        ingest_done = 1'b1;
        break;
      end
      op = ingest_memory[line];
      ingest_line = line;
      value = int'(op[31:0]);
      case (op[95:92])
        INGEST_BEAT: begin
          if (gap_every != 0 && since_gap >= gap_every) begin
            ingest_tvalid = 1'b0;
            @(negedge core_clk);
            since_gap = 0;
          end
          ingest_tdata = op[63:0];
          ingest_tkeep = op[71:64];
          ingest_tlast = op[74];
          ingest_tuser = op[75];
          ingest_beat_prbs = op[91:88];
          ingest_tvalid = 1'b1;
          ingest_stall = 0;
          do begin
            @(negedge core_clk);
            ingest_stall = ingest_stall + 1;
            if (ingest_stall > STALL_CYCLES) begin
              fail($sformatf("ingest entry %0d: beat not accepted in %0d cycles", line,
                             STALL_CYCLES));
              finish_run();
            end
          end while (!ingest_accepted);
          ingest_tvalid = 1'b0;
          since_gap = since_gap + 1;
        end
        INGEST_IDLE: begin
          ingest_tvalid = 1'b0;
          repeat (value)
            @(negedge core_clk);
        end
        INGEST_WAIT: begin
          ingest_tvalid = 1'b0;
          ingest_waiting = 1'b1;
          ingest_waiting_mark = value & 32'hFFFF;
          while (!control_mark_reached.exists(ingest_waiting_mark))
            @(negedge core_clk);
          ingest_waiting = 1'b0;
        end
        INGEST_MARK: begin
          value = value & 32'hFFFF;
          ingest_mark_reached[value] = 1'b1;
          if (value == int'(WINDOW_OPEN_MARK)) begin
            window_open = 1'b1;
            window_prbs = 0;
            window_start_cycle = core_cycle;
            window_start_ns = $realtime;
          end else if (value == int'(WINDOW_CLOSE_MARK) && window_open) begin
            window_open = 1'b0;
            window_closed = 1'b1;
            window_end_cycle = core_cycle;
            window_end_ns = $realtime;
          end
          $display("ingest: mark %h at %0.1f ns, %0d beats, %0d slot and %0d symbol records",
                   value[15:0], $realtime, ingest_beats, slot_records_seen, symbol_records_seen);
        end
        INGEST_GAPS: begin
          gap_every = value & 32'hFFFF;
          since_gap = 0;
        end
        INGEST_END: begin
          ingest_tvalid = 1'b0;
          ingest_done = 1'b1;
          $display("ingest: end of stream at %0.1f ns, %0d beats, %0d PRBs", $realtime,
                   ingest_beats, ingest_prbs);
        end
        default: begin
          fail($sformatf("ingest entry %0d: unknown operation %0d", line, op[95:92]));
          ingest_done = 1'b1;
        end
      endcase
      line = line + 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // control ring master

  task automatic ring_word(input logic valid, input logic [15:0] data);
    ring_in_valid = valid;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_ring_idle();
    while (ring_expected.size() != 0 && !finished)
      @(negedge ring_clk);
  endtask

  task automatic send_frame(input logic [1:0] kind, input int line, input logic write,
                            input logic [7:0] hop, input logic [15:0] address,
                            input logic [15:0] data, input logic [1:0] status,
                            input logic [15:0] mask, input logic [15:0] expected_data);
    ring_expect_t expected;
    logic [15:0] header;
    header = {1'b0, 2'b00, write, 4'b0000, hop};
    expected.kind = kind;
    expected.address = address;
    expected.line = line;
    expected.request_cycle = ring_cycle + 1;
    expected.push_cycle = ring_cycle;
    if (hop == 8'd0) begin
      expected.header = {1'b1, status, write, 4'b0000, 8'd0};
      expected.data = write ? data : expected_data;
      expected.mask = write ? 16'hFFFF : mask;
    end else begin
      expected.header = {1'b0, 2'b00, write, 4'b0000, hop - 8'd1};
      expected.data = data;
      expected.mask = 16'hFFFF;
    end
    ring_expected.push_back(expected);
    ring_word(1'b1, header);
    ring_word(1'b1, address);
    ring_word(1'b1, data);
    ring_word(1'b0, 16'h0000);
  endtask

  task automatic wait_commit(input int line);
    int polls;
    wait_ring_idle();
    polls = 0;
    poll_value = 16'hFFFF;
    while (poll_value[0] && !finished) begin
      if (polls >= COMMIT_POLLS) begin
        fail($sformatf("control entry %0d: commit still busy after %0d polls", line, polls));
        break;
      end
      send_frame(EXPECT_POLL, line, 1'b0, 8'd0, STATUS_ADDRESS, 16'h0000, 2'd0, 16'h0000,
                 16'h0000);
      wait_ring_idle();
      polls = polls + 1;
    end
  endtask

  // Read status on every free ring cycle, one frame every four cycles, from
  // gap idle cycles after the commit until a read shows it no longer busy.
  // The reads still in flight then are checked too.
  task automatic watch_commit(input int line, input int gap);
    int polls;
    repeat (gap)
      @(negedge ring_clk);
    watch_busy_reads = 0;
    watch_done_reads = 0;
    polls = 0;
    while (watch_done_reads == 0 && !finished) begin
      if (polls >= COMMIT_POLLS) begin
        fail($sformatf("control entry %0d: commit still busy after %0d polls", line, polls));
        break;
      end
      send_frame(EXPECT_WATCH, line, 1'b0, 8'd0, STATUS_ADDRESS, 16'h0000, 2'd0, 16'h0000,
                 16'h0000);
      polls = polls + 1;
    end
    wait_ring_idle();
    watch_commits = watch_commits + 1;
    $display("control: commit of entry %0d watched, %0d busy and %0d completed reads at gap %0d",
             line, watch_busy_reads, watch_done_reads, gap);
  endtask

  task automatic pulse_core_reset(input int cycles);
    $display("control: core reset for %0d cycles at %0.1f ns", cycles, $realtime);
    @(negedge core_clk);
    repeat (cycles) begin
      core_rst_n = 1'b0;
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  // Hold the core reset while the control stream goes on
  task automatic hold_core_reset();
    $display("control: core reset held from %0.1f ns", $realtime);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic release_core_reset();
    if (core_rst_n)
      fail($sformatf("control entry %0d: core reset released but not held", control_line));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("control: core reset released at %0.1f ns", $realtime);
    @(negedge ring_clk);
  endtask

  // Release the reset on the falling edge at which the next operation
  // drives its first word, so that a frame can start in the first cycle
  // after the reset.
  task automatic pulse_ring_reset(input int cycles);
    wait_ring_idle();
    $display("control: ring reset for %0d cycles at %0.1f ns", cycles, $realtime);
    repeat (cycles) begin
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic check_records(input int line, input int slots, input int symbols);
    if (slot_records_seen != slots)
      fail($sformatf("control entry %0d: %0d slot records received, expected %0d", line,
                     slot_records_seen, slots));
    if (!symbol_drops_allowed) begin
      if (symbol_records_seen != symbols)
        fail($sformatf("control entry %0d: %0d symbol records received, expected %0d", line,
                       symbol_records_seen, symbols));
    end else if (symbol_pointer > symbols) begin
      fail($sformatf("control entry %0d: symbol record %0d received, only %0d expected so far",
                     line, symbol_pointer, symbols));
    end else begin
      symbols_dropped = symbols_dropped + symbols - symbol_pointer;
      symbol_pointer = symbols;
    end
    $display("control: %0d slot and %0d symbol records checked at %0.1f ns", slot_records_seen,
             symbol_records_seen, $realtime);
  endtask

  task automatic run_control();
    logic [95:0] op;
    int line;
    int value;
    int drain_start;
    bit ended;
    line = 1;
    ended = 1'b0;
    @(negedge ring_clk);
    while (!ended && !finished) begin
      if (line > control_lines) begin
        fail("control stream ends without END");
        break;
      end
      op = control_memory[line];
      control_line = line;
      value = int'(op[15:0]);
      case (op[95:92])
        CONTROL_WRITE:
          send_frame(EXPECT_RESPONSE, line, 1'b1, op[71:64], op[47:32], op[15:0], op[57:56],
                     16'hFFFF, op[15:0]);
        CONTROL_READ:
          send_frame(EXPECT_RESPONSE, line, 1'b0, op[71:64], op[47:32], 16'h0000, op[57:56],
                     op[31:16], op[15:0]);
        CONTROL_WAIT_COMMIT: begin
          if (op[16])
            watch_commit(line, int'(op[3:0]));
          else
            wait_commit(line);
        end
        CONTROL_WAIT: begin
          while (!ingest_mark_reached.exists(value) && !finished) begin
            if (ingest_done) begin
              fail($sformatf("control entry %0d: ingest stream ended before mark %h", line,
                             value[15:0]));
              break;
            end
            @(negedge ring_clk);
          end
        end
        CONTROL_MARK: begin
          wait_ring_idle();
          control_mark_reached[value] = 1'b1;
          if (ingest_waiting && ingest_waiting_mark == value)
            ingest_waiting = 1'b0;
          $display("control: mark %h at %0.1f ns, %0d ring frames", value[15:0], $realtime,
                   ring_frames_seen);
        end
        CONTROL_CORE_RESET: begin
          if (op[18]) begin
            records_may_cut = 1'b1;
            cut_slot_target = int'(op[47:32]);
            cut_symbol_target = int'(op[63:48]);
          end
          if (op[16])
            hold_core_reset();
          else if (op[17])
            release_core_reset();
          else
            pulse_core_reset(value);
        end
        CONTROL_RING_RESET:
          pulse_ring_reset(value);
        CONTROL_TREADY:
          tready_pattern = op[31:0];
        CONTROL_DRAIN: begin
          // count the quiet cycles from the moment the ingest stream stops
          while (!(ingest_done || ingest_waiting) && !finished)
            @(negedge ring_clk);
          drain_start = core_cycle;
          while (!(record_idle_cycles >= value && core_cycle - drain_start >= value) && !finished)
            @(negedge ring_clk);
        end
        CONTROL_RAW:
          ring_word(op[16], op[15:0]);
        CONTROL_EXPECT_FRAME: begin
          ring_expect_t expected;
          expected.kind = EXPECT_EXACT;
          expected.header = op[47:32];
          expected.address = op[31:16];
          expected.data = op[15:0];
          expected.mask = 16'hFFFF;
          expected.request_cycle = 0;
          expected.push_cycle = ring_cycle;
          expected.line = line;
          ring_expected.push_back(expected);
        end
        CONTROL_EXPECT_QUIET: begin
          wait_ring_idle();
          ring_quiet_until = ring_cycle + value;
          repeat (value)
            @(negedge ring_clk);
        end
        CONTROL_CHECK_RECORDS: begin
          wait_ring_idle();
          check_records(line, int'(op[15:0]), int'(op[31:16]));
        end
        CONTROL_SYMBOL_DROPS: begin
          symbol_drops_allowed = 1'b1;
          $display("control: symbol records may be dropped from now on");
        end
        CONTROL_END: begin
          wait_ring_idle();
          if (!core_rst_n)
            fail($sformatf("control entry %0d: run ends with the core reset held", line));
          ended = 1'b1;
        end
        default:
          fail($sformatf("control entry %0d: unknown operation %0d", line, op[95:92]));
      endcase
      line = line + 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // end of run

  task automatic finish_records();
    real cycles_per_prb;
    while (!ingest_done && !finished) begin
      if (ingest_waiting && !control_mark_reached.exists(ingest_waiting_mark)) begin
        fail($sformatf("control stream ended while ingest waits for mark %h",
                       ingest_waiting_mark[15:0]));
        finish_run();
      end
      @(negedge core_clk);
    end

    // wait for every expected record or for a quiet record port
    while ((slot_records_seen < slot_records_expected
            || symbol_pointer < symbol_records_expected) && record_idle_cycles < END_IDLE_CYCLES)
      @(negedge core_clk);
    repeat (END_TAIL_CYCLES)
      @(negedge core_clk);

    if (record_word != 0)
      fail($sformatf("record of type %0d incomplete after %0d words", record_type, record_word));
    if (slot_records_seen != slot_records_expected)
      fail($sformatf("%0d slot records received, expected %0d", slot_records_seen,
                     slot_records_expected));
    if (symbol_drops_allowed) begin
      symbols_dropped = symbols_dropped + symbol_records_expected - symbol_pointer;
      symbol_pointer = symbol_records_expected;
    end else if (symbol_records_seen != symbol_records_expected) begin
      fail($sformatf("%0d symbol records received, expected %0d", symbol_records_seen,
                     symbol_records_expected));
    end
    if (ring_expected.size() != 0)
      fail($sformatf("%0d ring frames still expected", ring_expected.size()));

    // throughput over the marked window
    if (window_closed) begin
      if (window_prbs == 0) begin
        fail("no PRB completed between the throughput marks");
      end else begin
        cycles_per_prb = real'(window_end_cycle - window_start_cycle) / real'(window_prbs);
        $display("FIGURE cycles_per_prb %0.2f", cycles_per_prb);
        $display("FIGURE window_start_ns %0.1f", window_start_ns);
        $display("FIGURE window_end_ns %0.1f", window_end_ns);
        if (cycles_per_prb > MAX_CYCLES_PER_PRB)
          fail($sformatf("throughput window took %0.3f cycles a PRB, more than %0.2f", cycles_per_prb,
                         MAX_CYCLES_PER_PRB));
      end
    end else if (window_open) begin
      fail("throughput window opened and never closed");
    end
  endtask

  // ---------------------------------------------------------------------
  // main sequence

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ingest_tdata = '0;
    ingest_tkeep = '0;
    ingest_tlast = 1'b0;
    ingest_tuser = 1'b0;
    ingest_tvalid = 1'b0;
    record_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    pass_in_data = '0;
    pass_in_ctrl = '0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    error_limit = 5;
    finished = 1'b0;
    clocks_running = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_reset_acted = 1'b0;
    core_started = 1'b0;
    core_quiet_check = 1'b0;
    core_window = 1'b1;
    core_window_before = 1'b1;
    records_may_cut = 1'b0;
    cut_slot_target = 0;
    cut_symbol_target = 0;
    slot_records_lost = 0;
    symbol_records_lost = 0;
    ring_low_run = 0;
    ring_high_run = 0;
    ring_reset_acted = 1'b0;
    ring_started = 1'b0;
    ring_quiet_check = 1'b0;
    ring_window = 1'b1;
    ingest_done = 1'b0;
    ingest_waiting = 1'b0;
    ingest_waiting_mark = 0;
    ingest_accepted = 1'b0;
    ingest_beat_prbs = '0;
    ingest_beats = 0;
    ingest_prbs = 0;
    ingest_stall = 0;
    ingest_line = 0;
    control_line = 0;
    last_progress_cycle = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_start_cycle = 0;
    window_end_cycle = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_prbs = 0;
    tready_pattern = 32'hFFFF_FFFF;
    record_idle_cycles = 0;
    record_pending = 1'b0;
    record_pending_data = '0;
    record_pending_last = 1'b0;
    record_word = 0;
    record_length = 0;
    record_type = '0;
    for (int i = 0; i < SYMBOL_RECORD_WORDS; i++)
      symbol_words_seen[i] = '0;
    slot_records_seen = 0;
    symbol_records_seen = 0;
    symbol_pointer = 0;
    symbols_dropped = 0;
    symbol_drops_allowed = 1'b0;
    tready_rise_cycle = 0;
    tready_rise_pending = 1'b0;
    pass_history[0] = '0;
    pass_history[1] = '0;
    pass_samples = 0;
    pass_checked = 0;
    ring_run = 0;
    for (int i = 0; i < 3; i++)
      ring_frame[i] = '0;
    ring_frame_cycle = 0;
    ring_last_input_cycle = 0;
    ring_frames_seen = 0;
    ring_quiet_until = 0;
    poll_value = '0;
    ring_latency_seen = -1;
    watch_busy_reads = 0;
    watch_done_reads = 0;
    watch_commits = 0;
    slot_records_expected = 0;
    symbol_records_expected = 0;

    // read the run settings
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    core_period_ns = 0.8138;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      $display("bench: no +period_ns given, using %0.4f ns", core_period_ns);
    if (core_period_ns < 0.1 || core_period_ns > 100.0)
      fail($sformatf("core period %0.4f ns is out of range", core_period_ns));
    core_high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (errors == 0)
      load_vectors();

    if (errors != 0) begin
      finish_run();
    end else begin
      // start both clocks with both resets low
      clocks_running = 1'b1;
      fork
        run_core_clock();
        run_ring_clock();
        run_watchdog();
      join_none
      fork
        begin
          repeat (START_CORE_RESET)
            @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (START_RING_RESET)
            @(negedge ring_clk);
          ring_rst_n = 1'b1;
          repeat (RING_RESET_TAIL + 1)
            @(negedge ring_clk);
        end
      join
      $display("bench: resets released at %0.1f ns", $realtime);

      // run both streams, then collect the last records
      fork
        run_ingest();
      join_none
      run_control();
      finish_records();
      finish_run();
    end
  end

endmodule
