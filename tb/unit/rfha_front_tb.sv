// Front end unit testbench
`timescale 1ns / 1ps

module rfha_front_tb;

  import rfha_pkg::*;

  localparam int LANES = 3;

  // issue rate under test, 12/lanes cycles a PRB
  int lanes = LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.4069 clk = !clk;

  logic [63:0]            ingest_tdata;
  logic [7:0]             ingest_tkeep;
  logic                   ingest_tlast;
  logic                   ingest_tuser;
  logic                   ingest_tvalid;
  logic                   ingest_tready;
  logic                   clear_done;
  selector_t [7:0]        selectors;
  stream_settings_t [7:0] stream_settings;
  global_settings_t       global_settings;
  logic                   packet_boundary;
  logic                   prb_valid;
  logic                   prb_ready;
  logic [47:0][7:0]       prb_bytes;
  logic [2:0]             prb_format;
  logic [10:0]            prb_scale;
  logic [12:0]            prb_triple;
  logic [8:0]             prb_index;
  logic                   prb_first;
  logic                   prb_last;
  logic [7:0]             prb_frame;
  section_tag_t           prb_tag;
  logic [6:0]             counts;

  rfha_front #(.LANES(LANES)) dut (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .ingest_tdata           (ingest_tdata),
    .ingest_tkeep           (ingest_tkeep),
    .ingest_tlast           (ingest_tlast),
    .ingest_tuser           (ingest_tuser),
    .ingest_tvalid          (ingest_tvalid),
    .ingest_tready          (ingest_tready),
    .clear_done             (clear_done),
    .selectors              (selectors),
    .stream_settings        (stream_settings),
    .global_settings        (global_settings),
    .packet_boundary        (packet_boundary),
    .prb_valid              (prb_valid),
    .prb_ready              (prb_ready),
    .prb_bytes              (prb_bytes),
    .prb_format             (prb_format),
    .prb_scale              (prb_scale),
    .prb_triple             (prb_triple),
    .prb_index              (prb_index),
    .prb_first              (prb_first),
    .prb_last               (prb_last),
    .prb_tag                (prb_tag),
    .prb_frame              (prb_frame),
    .count_packets_accepted (counts[0]),
    .count_drop_ethertype   (counts[1]),
    .count_drop_ecpri       (counts[2]),
    .count_drop_unselected  (counts[3]),
    .count_drop_malformed   (counts[4]),
    .count_mac_errors       (counts[5]),
    .count_resync_beats     (counts[6])
  );

  // expected PRB
  typedef struct {
    logic [47:0][7:0] payload;
    int           size;
    int           format;
    int           scale;
    int           index;
    bit           first;
    bit           last;
    section_tag_t tag;
  } prb_t;

  prb_t expected[$];
  int   seen_counts[7];
  int   want_counts[7];
  int   errors = 0;
  int   boundaries = 0;
  logic boundary_before = 1'b0;
  int   prbs_seen = 0;
  int   first_prb_cycle = -1;
  int   last_prb_cycle = 0;
  int   cycle = 0;
  int   ready_period = 1;
  int   ready_phase = 0;
  bit   random_ready = 1'b0;
  bit   random_valid = 1'b0;

  byte unsigned stream_bytes[$];
  bit           stream_last[$];
  bit           stream_user[$];

  // Bytes per PRB of a format code
  function automatic int prb_size(int format);
    int table_bytes[8] = '{48, 28, 37, 43, 3, 6, 9, 12};
    return table_bytes[format];
  endfunction

  function automatic int format_width(int format);
    int table_width[8] = '{16, 9, 12, 14, 1, 2, 3, 4};
    return table_width[format];
  endfunction

  // Packet description
  typedef struct {
    int  start;
    int  count;
    int  format;
    bit  header_format;
    bit  rb;
    int  method_code;
    int  width_code;
    bit  unsupported;
    bit  unknown_method;
    bit  zero_count;
  } section_t;

  // Bytes per PRB of a section, from the length rule for unsupported widths
  function automatic int section_size(section_t s);
    int width = s.width_code == 0 ? 16 : s.width_code;
    if (s.unsupported) begin
      return s.method_code == 1 ? 1 + 3 * width : 3 * width;
    end
    return prb_size(s.format);
  endfunction

  int packet_vlan;
  int packet_stream;
  int packet_frame;
  int packet_subframe;
  int packet_slot;
  int packet_symbol;

  // Settings helpers
  task automatic set_stream(int k, int method, int width, bit header_present, int scale);
    stream_settings[k].comp_method = 2'(method);
    stream_settings[k].iq_width = 4'(width);
    stream_settings[k].comp_hdr_present = header_present;
    stream_settings[k].mod_scale = 11'(scale);
    stream_settings[k].modulation = 2'(k);
    stream_settings[k].ref_mask = 14'h0005 << k;
    stream_settings[k].gain_mant = 16'h8000 + 16'(k);
    stream_settings[k].gain_exp = 4'(k);
  endtask

  // Build one packet into the byte stream and the expectations
  task automatic add_packet(section_t sections[], int vlan, int pc_id, int symbol,
                            int cut, int size_delta, bit user, int ethertype, int ecpri_type,
                            bit bad_version, bit expect_accept);
    byte unsigned packet[$];
    int e = vlan ? 16 : 12;
    int stream = -1;
    int payload_size;
    int header_present;
    int section_starts[$];
    int packet_length;
    bit rest_dropped = 0;
    for (int k = 7; k >= 0; k--) begin
      if (selectors[k].enable && ((16'(pc_id) ^ selectors[k].eaxc_id) & selectors[k].eaxc_mask) == 0) begin
        stream = k;
      end
    end
    for (int i = 0; i < 12; i++) begin
      packet.push_back(8'(i + 1));
    end
    if (vlan) begin
      packet.push_back(8'h81);
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      packet.push_back(8'h05);
    end
    packet.push_back(8'(ethertype >> 8));
    packet.push_back(8'(ethertype));
    packet.push_back(8'h10);
    packet.push_back(8'(ecpri_type));
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    packet.push_back(8'(pc_id >> 8));
    packet.push_back(8'(pc_id));
    packet.push_back(8'h00);
    packet.push_back(8'h01);
    packet.push_back(bad_version ? 8'h20 : 8'h90);
    packet.push_back(8'(packet_frame));
    packet.push_back(8'((packet_subframe << 4)));
    packet.push_back(8'((packet_slot << 6) | symbol));
    header_present = stream >= 0 ? stream_settings[stream].comp_hdr_present : 0;
    foreach (sections[s]) begin
      int code = 0;
      section_starts.push_back(packet.size());
      packet.push_back(8'h12);
      packet.push_back(8'(8'h30 | (sections[s].rb << 3) | (sections[s].start >> 8)));
      packet.push_back(8'(sections[s].start));
      packet.push_back(8'(sections[s].zero_count
                          || (sections[s].count == 273 - sections[s].start && sections[s].start > 17) ? 0 : sections[s].count));
      if (header_present) begin
        packet.push_back(8'((sections[s].width_code << 4) | sections[s].method_code));
        packet.push_back(8'h00);
      end
      for (int p = 0; p < sections[s].count * section_size(sections[s]); p++) begin
        packet.push_back(8'($urandom));
      end
    end
    payload_size = packet.size() - (e + 6) + size_delta;
    packet[e + 4] = 8'(payload_size >> 8);
    packet[e + 5] = 8'(payload_size);
    for (int i = 0; i < 5; i++) begin
      packet.push_back(8'hee);
    end
    packet_length = cut > 0 ? cut : packet.size() - 5;
    if (cut == 0 && packet_length < 60) begin
      packet_length = 60;
    end

    // Expected PRBs and events
    if (expect_accept) begin
      int payload_end = e + 6 + payload_size;
      want_counts[0]++;
      foreach (sections[s]) begin
        int header_bytes = header_present ? 6 : 4;
        int first_byte = section_starts[s] + header_bytes;
        int size = section_size(sections[s]);
        int whole = 0;
        if (rest_dropped || section_starts[s] >= packet_length) begin
          break;
        end
        if (section_starts[s] + header_bytes > payload_end) begin
          want_counts[4]++;
          rest_dropped = 1;
          break;
        end
        if (section_starts[s] + header_bytes > packet_length) begin
          break;
        end
        if (sections[s].unknown_method || (sections[s].zero_count && sections[s].start >= 273)) begin
          want_counts[4]++;
          rest_dropped = 1;
          break;
        end
        if (first_byte + sections[s].count * size > payload_end) begin
          want_counts[4]++;
          rest_dropped = 1;
          break;
        end
        if (sections[s].rb || sections[s].unsupported) begin
          want_counts[4]++;
          continue;
        end
        for (int p = 0; p < sections[s].count; p++) begin
          if (first_byte + (p + 1) * size <= packet_length) begin
            whole++;
          end
        end
        for (int p = 0; p < whole; p++) begin
          prb_t item;
          byte unsigned prb[];
          prb = new[48];
          for (int b = 0; b < 48; b++) begin
            prb[b] = b < size ? packet[first_byte + p * size + b] : 8'h00;
          end
          for (int b = 0; b < 48; b++) begin
            item.payload[b] = prb[b];
          end
          item.size = size;
          item.format = sections[s].format;
          item.scale = stream_settings[stream].mod_scale;
          item.index = sections[s].start + p;
          item.first = p == 0;
          item.last = p == whole - 1;
          item.tag = '0;
          item.tag.stream = 3'(stream);
          item.tag.frame = 8'(packet_frame);
          item.tag.subframe = 4'(packet_subframe);
          item.tag.slot = 1'(packet_slot);
          item.tag.symbol = 4'(symbol);
          item.tag.start_prb = 9'(sections[s].start);
          item.tag.num_prbs = 9'(sections[s].count);
          item.tag.modulation = stream_settings[stream].modulation;
          item.tag.reference = stream_settings[stream].ref_mask[symbol];
          item.tag.gain_mant = stream_settings[stream].gain_mant;
          item.tag.gain_exp = stream_settings[stream].gain_exp;
          item.tag.err_shift = global_settings.err_shift;
          item.tag.pwr_shift = global_settings.pwr_shift;
          item.tag.expected_prbs = global_settings.expected_prbs;
          expected.push_back(item);
        end
      end
      if (!rest_dropped && packet_length < payload_end) begin
        want_counts[4]++;
      end
    end
    if (user) begin
      want_counts[5]++;
    end

    for (int i = 0; i < packet_length; i++) begin
      stream_bytes.push_back(packet[i]);
      stream_last.push_back(i == packet_length - 1);
      stream_user.push_back(i == packet_length - 1 && user);
    end
  endtask

  // Random section of a format
  function automatic section_t make_section(int format, int start, int count);
    section_t s;
    s.start = start;
    s.count = count;
    s.format = format;
    s.rb = 0;
    s.header_format = 1;
    s.method_code = format == 0 ? 0 : (format <= 3 ? 1 : 4);
    s.width_code = format == 0 ? 0 : format_width(format);
    s.unsupported = 0;
    s.unknown_method = 0;
    s.zero_count = 0;
    return s;
  endfunction

  // Section of a known method at an unsupported width
  function automatic section_t make_odd_section(int method, int width, int start, int count);
    section_t s;
    s = make_section(1, start, count);
    s.method_code = method;
    s.width_code = width;
    s.unsupported = 1;
    return s;
  endfunction

  // Pick a width that the method does not support
  function automatic int odd_width(int method);
    int width;
    do begin
      width = $urandom_range(0, 15);
    end while ((method == 0 && width == 0) || (method == 1 && (width == 9 || width == 12 || width == 14))
               || (method == 4 && width >= 1 && width <= 4));
    return width;
  endfunction

  // Drive the byte stream as beats
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      ingest_tvalid <= 1'b0;
    end
    else begin
      if (ingest_tvalid && ingest_tready) begin
        ingest_tvalid <= 1'b0;
      end
      if ((!ingest_tvalid || ingest_tready) && stream_bytes.size() > 0
          && (!random_valid || $urandom_range(3) != 0)) begin
        logic [63:0] data;
        logic [7:0]  keep;
        logic        last;
        logic        user;
        data = '0;
        keep = '0;
        last = 1'b0;
        user = 1'b0;
        for (int j = 0; j < 8; j++) begin
          if (!last && stream_bytes.size() > 0) begin
            data[8 * j +: 8] = stream_bytes.pop_front();
            keep[j] = 1'b1;
            last = stream_last.pop_front();
            user = stream_user.pop_front();
          end
        end
        ingest_tdata <= data;
        ingest_tkeep <= keep;
        ingest_tlast <= last;
        ingest_tuser <= user;
        ingest_tvalid <= 1'b1;
      end
    end
  end

  // Count boundary windows between packets
  always @(posedge clk) begin
    boundary_before <= packet_boundary;
    if (packet_boundary && !boundary_before) begin
      boundaries++;
    end
  end

  // Take PRBs at the issue rate and check them
  always @(posedge clk) begin
    for (int c = 0; c < 7; c++) begin
      if (counts[c]) begin
        seen_counts[c]++;
      end
    end
    if (rst) begin
      prb_ready <= 1'b0;
      ready_phase <= 0;
    end
    else begin
      if (prb_valid && prb_ready) begin
        prb_t item;
        bit   bytes_ok;
        if (expected.size() == 0) begin
          $display("BENCH FAIL unexpected PRB %0d", prb_index);
          errors++;
        end
        else begin
          item = expected.pop_front();
          bytes_ok = 1'b1;
          for (int b = 0; b < item.size; b++) begin
            if (prb_bytes[b] !== item.payload[b]) begin
              bytes_ok = 1'b0;
            end
          end
          if (!bytes_ok || prb_format !== 3'(item.format) || prb_scale !== 11'(item.scale)
              || prb_triple !== 13'(3 * item.scale) || prb_index !== 9'(item.index) || prb_first !== item.first
              || prb_last !== item.last || prb_tag !== item.tag || prb_frame !== item.tag.frame) begin
            if (errors < 10) begin
              $display("BENCH FAIL PRB %0d: index %0d/%0d first %0d/%0d last %0d/%0d tag %0h/%0h format %0d/%0d scale %0d/%0d triple %0d bytes %0s",
                       prbs_seen, prb_index, item.index, prb_first, item.first, prb_last, item.last,
                       prb_tag, item.tag, prb_format, item.format, prb_scale, item.scale, prb_triple,
                       bytes_ok ? "ok" : "differ");
              if (!bytes_ok) begin
                $display("  got  %096h", prb_bytes);
                $display("  want %096h", item.payload);
              end
            end
            errors++;
          end
        end
        prbs_seen++;
        if (first_prb_cycle < 0) begin
          first_prb_cycle = cycle;
        end
        last_prb_cycle = cycle;
      end
      ready_phase <= ready_phase + 1 == ready_period ? 0 : ready_phase + 1;
      if (random_ready) begin
        prb_ready <= $urandom_range(2) == 0;
      end
      else if (prb_valid && prb_ready) begin
        prb_ready <= ready_period == 1;
        ready_phase <= 1 % ready_period;
      end
      else begin
        prb_ready <= ready_phase + 1 >= ready_period || ready_period == 1;
      end
    end
  end

  // Wait until every beat and PRB has gone through
  task automatic drain();
    int idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (stream_bytes.size() == 0 && !ingest_tvalid && !prb_valid && expected.size() == 0) begin
        idle++;
      end
      else if (stream_bytes.size() == 0 && !ingest_tvalid && !prb_valid) begin
        idle++;
      end
      else begin
        idle = 0;
      end
    end
  endtask

  task automatic check_phase(string name);
    drain();
    if (expected.size() != 0) begin
      $display("BENCH FAIL %s: %0d PRBs missing", name, expected.size());
      errors++;
      expected.delete();
    end
    for (int c = 0; c < 7; c++) begin
      if (seen_counts[c] != want_counts[c]) begin
        $display("BENCH FAIL %s: counter %0d is %0d, expected %0d", name, c, seen_counts[c], want_counts[c]);
        errors++;
      end
      seen_counts[c] = 0;
      want_counts[c] = 0;
    end
    $display("%s done at cycle %0d, %0d PRBs, %0d errors so far", name, cycle, prbs_seen, errors);
  endtask

  int pc_id_of[8];

  initial begin
    section_t list[];
    void'($value$plusargs("lanes=%d", lanes));
    ingest_tdata = '0;
    ingest_tkeep = '0;
    ingest_tlast = 1'b0;
    ingest_tuser = 1'b0;
    clear_done = 1'b0;
    prb_ready = 1'b0;
    global_settings.err_shift = 5'd3;
    global_settings.pwr_shift = 5'd10;
    global_settings.expected_prbs = 9'd273;
    for (int k = 0; k < 8; k++) begin
      pc_id_of[k] = 16'h4100 + k * 16'h0011;
      selectors[k].eaxc_id = 16'(pc_id_of[k]);
      selectors[k].eaxc_mask = 16'hffff;
      selectors[k].enable = 1'b1;
      set_stream(k, 1, 9, 1'b1, 100 + 37 * k);
    end
    packet_frame = 7;
    packet_subframe = 3;
    packet_slot = 1;

    // Reset, then ready stays low until the clear ends
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (20) @(posedge clk);
    if (ingest_tready) begin
      $display("BENCH FAIL ready before clear_done");
      errors++;
    end

    // Resync: the tail of a packet is dropped and counted
    for (int i = 0; i < 37; i++) begin
      stream_bytes.push_back(8'($urandom));
      stream_last.push_back(i == 36);
      stream_user.push_back(1'b0);
    end
    want_counts[6] = 5;
    clear_done = 1'b1;
    list = new[1];
    list[0] = make_section(1, 10, 3);
    add_packet(list, 0, pc_id_of[0], 2, 0, 0, 0, 16'haefe, 0, 0, 1);
    check_phase("resync");

    // Every format, with and without VLAN, every start lane
    for (int format = 0; format < 8; format++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int count = 1; count <= 9; count++) begin
          list = new[1];
          list[0] = make_section(format, 3 * count, count);
          add_packet(list, vlan, pc_id_of[format], format, 0, 0, 0, 16'haefe, 0, 0, 1);
        end
      end
    end
    check_phase("formats");

    // Several sections per packet at every byte lane, back-pressure
    random_ready = 1'b1;
    random_valid = 1'b1;
    for (int n = 0; n < 120; n++) begin
      int sections = $urandom_range(1, 5);
      int format = $urandom_range(0, 7);
      list = new[sections];
      for (int s = 0; s < sections; s++) begin
        int f = $urandom_range(3) == 0 ? $urandom_range(0, 7) : format;
        list[s] = make_section(f, $urandom_range(0, 200), $urandom_range(1, f >= 4 ? 12 : 4));
      end
      add_packet(list, $urandom_range(1), pc_id_of[$urandom_range(7)], $urandom_range(13), 0, 0,
                 $urandom_range(7) == 0, 16'haefe, 0, 0, 1);
    end
    check_phase("mixed sections");

    // Stream settings instead of udCompHdr
    for (int k = 0; k < 8; k++) begin
      set_stream(k, k % 3, k % 3 == 0 ? 0 : (k % 3 == 1 ? 12 : 1 + k % 4), 1'b0, 321 + k);
    end
    for (int n = 0; n < 60; n++) begin
      int k = $urandom_range(7);
      int format = k % 3 == 0 ? 0 : (k % 3 == 1 ? 2 : 3 + 1 + k % 4);
      list = new[$urandom_range(1, 4)];
      foreach (list[s]) begin
        list[s] = make_section(format, $urandom_range(0, 250), $urandom_range(1, 6));
      end
      add_packet(list, $urandom_range(1), pc_id_of[k], $urandom_range(13), 0, 0, 0, 16'haefe, 0, 0, 1);
    end
    check_phase("stream settings");
    for (int k = 0; k < 8; k++) begin
      set_stream(k, 1, 9, 1'b1, 100 + 37 * k);
    end

    // Drops of every reason
    list = new[1];
    list[0] = make_section(1, 0, 2);
    add_packet(list, 0, pc_id_of[1], 1, 0, 0, 0, 16'h0800, 0, 0, 0);
    want_counts[1]++;
    add_packet(list, 1, pc_id_of[1], 1, 0, 0, 0, 16'h88f7, 0, 0, 0);
    want_counts[1]++;
    add_packet(list, 0, pc_id_of[1], 1, 0, 0, 0, 16'haefe, 2, 0, 0);
    want_counts[2]++;
    add_packet(list, 1, pc_id_of[1], 1, 0, 0, 1, 16'haefe, 2, 0, 0);
    want_counts[2]++;
    add_packet(list, 0, 16'h7777, 1, 0, 0, 0, 16'haefe, 0, 0, 0);
    want_counts[3]++;
    add_packet(list, 1, 16'h7777, 1, 0, 0, 0, 16'haefe, 0, 0, 0);
    want_counts[3]++;
    add_packet(list, 0, pc_id_of[1], 1, 0, 0, 0, 16'haefe, 0, 1, 0);
    want_counts[4]++;
    add_packet(list, 1, pc_id_of[1], 14, 0, 0, 0, 16'haefe, 0, 0, 0);
    want_counts[4]++;
    add_packet(list, 0, pc_id_of[1], 1, 20, 0, 0, 16'haefe, 0, 0, 0);
    want_counts[4]++;
    list = new[3];
    list[0] = make_section(1, 0, 2);
    list[1] = make_section(2, 5, 2);
    list[1].rb = 1;
    list[2] = make_section(3, 9, 2);
    add_packet(list, 0, pc_id_of[2], 4, 0, 0, 0, 16'haefe, 0, 0, 1);
    add_packet(list, 1, pc_id_of[2], 4, 0, -10, 0, 16'haefe, 0, 0, 1);
    check_phase("drops");

    // Unsupported widths of known methods are skipped, unknown methods end the packet
    random_ready = 1'b1;
    for (int n = 0; n < 60; n++) begin
      int methods[3] = '{0, 1, 4};
      list = new[$urandom_range(2, 5)];
      foreach (list[s]) begin
        int f = $urandom_range(0, 7);
        list[s] = make_section(f, $urandom_range(0, 200), $urandom_range(1, 6));
        if ($urandom_range(2) == 0) begin
          int method = methods[$urandom_range(2)];
          list[s] = make_odd_section(method, odd_width(method), $urandom_range(0, 200), $urandom_range(1, 6));
        end
      end
      if (n % 5 == 4) begin
        int victim = $urandom_range(0, list.size() - 1);
        if (n % 10 == 4) begin
          list[victim].method_code = 2 + 4 * $urandom_range(0, 1) + $urandom_range(0, 1);
          list[victim].unknown_method = 1;
        end
        else begin
          list[victim].start = 273 + $urandom_range(0, 200);
          list[victim].count = 1;
          list[victim].zero_count = 1;
        end
      end
      add_packet(list, $urandom_range(1), pc_id_of[$urandom_range(7)], $urandom_range(13), 0, 0, 0,
                 16'haefe, 0, 0, 1);
    end
    check_phase("unsupported widths");

    // Unsupported width from the stream settings drops every section of the stream
    set_stream(5, 1, 10, 1'b0, 100);
    set_stream(6, 2, 6, 1'b0, 100);
    set_stream(7, 0, 8, 1'b0, 100);
    for (int n = 0; n < 12; n++) begin
      int k = 5 + n % 3;
      list = new[$urandom_range(1, 3)];
      foreach (list[s]) begin
        list[s] = make_odd_section(k == 5 ? 1 : (k == 6 ? 4 : 0), k == 5 ? 10 : (k == 6 ? 6 : 8),
                                   $urandom_range(0, 250), $urandom_range(1, 4));
      end
      add_packet(list, n % 2, pc_id_of[k], 2, 0, 0, 0, 16'haefe, 0, 0, 1);
      list = new[1];
      list[0] = make_section(1, 7, 2);
      add_packet(list, n % 2, pc_id_of[1], 2, 0, 0, 0, 16'haefe, 0, 0, 1);
    end
    check_phase("unsupported stream width");
    for (int k = 0; k < 8; k++) begin
      set_stream(k, 1, 9, 1'b1, 100 + 37 * k);
    end
    random_ready = 1'b0;

    // Truncated packets keep the whole PRBs already taken
    for (int cut = 40; cut < 160; cut += 7) begin
      list = new[2];
      list[0] = make_section(1, 20, 2);
      list[1] = make_section(4, 40, 9);
      add_packet(list, cut % 2, pc_id_of[3], 5, cut, 0, 1, 16'haefe, 0, 0, 1);
    end
    check_phase("truncated");

    // Full rate: back-to-back 9-bit packets, one PRB taken every 12/LANES cycles
    random_ready = 1'b0;
    random_valid = 1'b0;
    ready_period = 12 / lanes;
    for (int n = 0; n < 40; n++) begin
      list = new[2];
      list[0] = make_section(1, 0, 30);
      list[1] = make_section(1, 30, 21);
      add_packet(list, n % 2, pc_id_of[n % 8], 3, 0, 0, 0, 16'haefe, 0, 0, 1);
    end
    prbs_seen = 0;
    first_prb_cycle = -1;
    boundaries = 0;
    check_phase("full rate");
    if (boundaries < 40) begin
      $display("BENCH FAIL packet_boundary rose %0d times for 40 back-to-back packets", boundaries);
      errors++;
    end
    $display("FIGURE cycles_per_prb %0.3f (lanes %0d, input beats a PRB %0.3f)",
             real'(last_prb_cycle - first_prb_cycle) / real'(prbs_seen - 1), lanes, 184.0 / 51.0);

    // Single-PRB sections at the full input rate, PRBs taken as offered
    ready_period = 1;
    set_stream(0, 1, 9, 1'b0, 100);
    for (int n = 0; n < 30; n++) begin
      list = new[8];
      foreach (list[s]) begin
        list[s] = make_section(1, 2 * s, 1);
        list[s].header_format = 0;
      end
      add_packet(list, 0, pc_id_of[0], 3, 0, 0, 0, 16'haefe, 0, 0, 1);
    end
    prbs_seen = 0;
    first_prb_cycle = -1;
    check_phase("single PRB sections");
    $display("FIGURE cycles_per_prb_short %0.3f (input beats a PRB %0.3f)",
             real'(last_prb_cycle - first_prb_cycle) / real'(prbs_seen - 1), 36.0 / 8.0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
