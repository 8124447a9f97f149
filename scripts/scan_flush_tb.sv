// Rajah-FHA scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MARKER_BITS = 16;
    localparam logic [MARKER_BITS-1:0] MARKER = 16'b1110_1101_0100_0010;
    localparam int TAIL_BITS = 96;
    localparam int MAX_CYCLES = 16384;
    localparam int PASS_BITS = 288;
    localparam int FUNCTION_CYCLES = 64;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic scan_en = 1'b1;
    logic [PASS_BITS-1:0] pass_in = '0;
    logic [PASS_BITS-1:0] pass_out;
    logic [PASS_BITS-1:0] pass_history [2];

    int length [CHAINS];
    int inversions [CHAINS];
    bit on_ring [CHAINS];
    bit seen [CHAINS][MAX_CYCLES];
    int window [CHAINS];
    int cycles [2];
    int done = 0;

    // pass-through outputs: chain, position from scan_in, inversions up to the port
    int pass_chain [PASS_BITS];
    int pass_position [PASS_BITS];
    int pass_inversions [PASS_BITS];
    bit pass_placed [PASS_BITS];
    bit pass_seen [PASS_BITS][MAX_CYCLES];
    int pass_shift_errors = 0;
    int pass_shift_checked = 0;
    int pass_function_errors = 0;
    int pass_function_checked = 0;

    rajah_fha dut (
        .core_clk(core_clk),
        .core_rst_n(1'b0),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b0),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .ingest_tdata('0),
        .ingest_tkeep('0),
        .ingest_tlast(1'b0),
        .ingest_tuser(1'b0),
        .ingest_tvalid(1'b0),
        .ingest_tready(),
        .record_tdata(),
        .record_tlast(),
        .record_tvalid(),
        .record_tready(1'b0),
        .ring_in_data('0),
        .ring_in_valid(1'b0),
        .ring_out_data(),
        .ring_out_valid(),
        .pass_in_data(pass_in[PASS_BITS-1:32]),
        .pass_in_ctrl(pass_in[31:0]),
        .pass_out_data(pass_out[PASS_BITS-1:32]),
        .pass_out_ctrl(pass_out[31:0])
    );

    // Return the marker, then 0011 repeated
    function automatic bit pattern(int index);
        if (index < MARKER_BITS) return MARKER[MARKER_BITS-1-index];
        return ((index - MARKER_BITS) >> 1) & 1;
    endfunction

    // Read the chain table written from the netlist
    initial begin
        string path;
        string header;
        int file;
        int chain;
        int count;
        int inverting;
        string domain;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_flush: no +chains=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "scan_flush: cannot open %s", path);
        void'($fgets(header, file));
        for (int i = 0; i < CHAINS; i++) length[i] = 0;
        while ($fscanf(file, "%d %d %d %s", chain, count, inverting, domain) == 4) begin
            if (chain < 0 || chain >= CHAINS) $fatal(1, "scan_flush: chain %0d out of range", chain);
            if (domain != "core_clk" && domain != "ring_clk") $fatal(1, "scan_flush: chain %0d clocked from %s", chain, domain);
            length[chain] = count;
            inversions[chain] = inverting;
            on_ring[chain] = domain == "ring_clk";
        end
        $fclose(file);
        cycles = '{0, 0};
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] == 0) $fatal(1, "scan_flush: chain %0d missing from %s", i, path);
            if (length[i] + TAIL_BITS > cycles[on_ring[i]]) cycles[on_ring[i]] = length[i] + TAIL_BITS;
            window[i] = length[i] + TAIL_BITS;
            if (window[i] > MAX_CYCLES) $fatal(1, "scan_flush: chain %0d is longer than %0d flops", i, MAX_CYCLES - TAIL_BITS);
        end
        $display("scan_flush: shifting %0d core_clk and %0d ring_clk cycles", cycles[0], cycles[1]);

        // read the pass-through table
        if (!$value$plusargs("pass=%s", path)) $fatal(1, "scan_flush: no +pass=FILE");
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "scan_flush: cannot open %s", path);
        void'($fgets(header, file));
        for (int i = 0; i < PASS_BITS; i++) pass_placed[i] = 0;
        while ($fscanf(file, "%s %d %d %d", domain, chain, count, inverting) == 4) begin
            int bit_index;
            if ($sscanf(domain, "pass_out_data[%d]", bit_index) == 1) bit_index = bit_index + 32;
            else if ($sscanf(domain, "pass_out_ctrl[%d]", bit_index) != 1) $fatal(1, "scan_flush: unknown port %s", domain);
            if (bit_index < 0 || bit_index >= PASS_BITS) $fatal(1, "scan_flush: port %s out of range", domain);
            if (chain < 0 || chain >= CHAINS || on_ring[chain]) $fatal(1, "scan_flush: %s on chain %0d", domain, chain);
            if (count < 1 || count > length[chain]) $fatal(1, "scan_flush: %s at position %0d of chain %0d", domain, count, chain);
            pass_chain[bit_index] = chain;
            pass_position[bit_index] = count;
            pass_inversions[bit_index] = inverting;
            pass_placed[bit_index] = 1;
        end
        $fclose(file);
        for (int i = 0; i < PASS_BITS; i++) begin
            if (!pass_placed[i]) $fatal(1, "scan_flush: pass-through bit %0d missing from %s", i, path);
        end
    end

    // Run the clocks at unrelated periods
    // A flop clocked from the wrong domain then changes the measured length.
    always #5 core_clk = ~core_clk;
    always #6.5 ring_clk = ~ring_clk;

    function automatic logic [PASS_BITS-1:0] random_word();
        logic [PASS_BITS-1:0] word;
        for (int i = 0; i < PASS_BITS / 32; i++) word[32*i +: 32] = $urandom();
        return word;
    endfunction

    // Shift each chain on its own clock
    // Sample scan_out and set scan_in at the falling edge, half a cycle
    // away from the capturing edge. The pass-through inputs change in every
    // core cycle, so an output that still followed them would not match the
    // chain data.
    task automatic shift(input bit ring);
        for (int cycle = 0; cycle < cycles[ring]; cycle++) begin
            if (ring) @(negedge ring_clk);
            else @(negedge core_clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (on_ring[i] != ring || cycle >= window[i]) continue;
                seen[i][cycle] = scan_out[i];
                scan_in[i] = pattern(cycle);
            end
            if (!ring) begin
                for (int b = 0; b < PASS_BITS; b++) pass_seen[b][cycle] = pass_out[b];
                pass_in = random_word();
            end
        end
        done++;
    endtask

    // Leave shift and check the two-cycle delay of the pass-through
    task automatic run_function();
        @(negedge core_clk);
        scan_en = 1'b0;
        for (int cycle = 0; cycle < FUNCTION_CYCLES; cycle++) begin
            if (cycle >= 2) begin
                pass_function_checked++;
                if (pass_out !== pass_history[1]) pass_function_errors++;
            end
            pass_history[1] = pass_history[0];
            pass_in = random_word();
            pass_history[0] = pass_in;
            @(negedge core_clk);
        end
        done++;
    endtask

    initial begin
        #1;
        fork
            shift(0);
            shift(1);
        join
        run_function();
    end

    // Measure and check each chain
    // The measured length is the first delay at which the marker and the
    // run after it appear, with the polarity of either sign.
    initial begin
        int failed;
        int measured;
        int flipped;
        int errors;
        bit invert;
        bit match;
        bit pass_ok;
        string polarity;
        string verdict;
        wait (done == 3);
        failed = 0;
        for (int i = 0; i < CHAINS; i++) begin
            invert = inversions[i] % 2;
            measured = -1;
            flipped = 0;
            for (int delay = 1; delay + MARKER_BITS + 32 <= window[i] && measured < 0; delay++) begin
                for (int sign = 0; sign < 2 && measured < 0; sign++) begin
                    match = 1;
                    for (int k = 0; k < MARKER_BITS + 32; k++) begin
                        if (seen[i][delay + k] != (pattern(k) ^ sign[0])) match = 0;
                    end
                    if (match) begin
                        measured = delay;
                        flipped = sign;
                    end
                end
            end
            errors = 0;
            for (int cycle = length[i]; cycle < window[i]; cycle++) begin
                if (seen[i][cycle] != (pattern(cycle - length[i]) ^ invert)) errors++;
            end
            if (measured < 0) polarity = "none";
            else if (flipped) polarity = "inverted";
            else polarity = "true";
            if (measured == length[i] && flipped == invert && errors == 0) begin
                verdict = "ok";
            end else begin
                verdict = "FAIL";
                failed++;
            end
            $display("CHAIN %0d %s length %0d measured %0d inversions %0d polarity %s errors %0d of %0d %s",
                     i, on_ring[i] ? "ring_clk" : "core_clk", length[i], measured, inversions[i],
                     polarity, errors,
                     window[i] - length[i], verdict);
        end

        // Each pass-through output carries the chain data at its flop's place
        for (int b = 0; b < PASS_BITS; b++) begin
            int chain;
            chain = pass_chain[b];
            for (int cycle = pass_position[b]; cycle < cycles[0] && cycle - pass_position[b] < window[chain]; cycle++) begin
                pass_shift_checked++;
                if (pass_seen[b][cycle] != (pattern(cycle - pass_position[b]) ^ pass_inversions[b][0])) pass_shift_errors++;
            end
        end
        $display("PASS_OUT shift: %0d bits checked against the chain data at their flops, %0d of %0d samples wrong",
                 PASS_BITS, pass_shift_errors, pass_shift_checked);
        $display("PASS_OUT function: pass_in two cycles late after scan_en falls, %0d of %0d cycles wrong",
                 pass_function_errors, pass_function_checked);
        pass_ok = pass_shift_errors == 0 && pass_shift_checked > 0 && pass_function_errors == 0
                  && pass_function_checked > 0;
        $display("SCAN %s %0d of %0d chains, pass-through %s", failed == 0 && pass_ok ? "PASS" : "FAIL",
                 CHAINS - failed, CHAINS, pass_ok ? "ok" : "FAIL");
        $finish;
    end

endmodule
