// Gate-level scan exit test of the stitched netlist.
`timescale 1ns / 1ps

module sloc_scan_exit_tb;

    // LIMITS
    localparam int  Chains      = 8;
    localparam int  MaxLength   = 4096;
    localparam int  Spare       = 8;        // shift cycles beyond the longest chain
    localparam int  MaxShift    = 4 * (MaxLength + Spare);
    localparam int  MaxCycles   = 8192;
    localparam int  MaxBins     = 4096;
    localparam int  TailCycles  = 64;       // idle cycles for the last bins to leave
    localparam int  ShownErrors = 12;
    localparam real ShiftPeriod = 5.0;
    localparam int  MaxLoads    = 16;
    localparam int  MaxMemories = 64;
    localparam real Settle      = 0.1;      // ns for the netlist to settle while the clock is low

    localparam int Random = 0, Zeros = 1, Ones = 2, ExitLoad = 3;

    // DUT
    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic        in_cfg;
    logic        in_sos;
    logic [10:0] in_idx;
    logic [3:0]  in_exp0;
    logic [3:0]  in_exp1;
    logic [31:0] in_a0;
    logic [31:0] in_a1;
    logic        out_valid;
    logic        out_ready;
    logic        out_live;
    logic        out_cfg;
    logic [3:0]  out_sym;
    logic [4:0]  out_peer;
    logic [10:0] out_idx;
    logic [31:0] out_a0;
    logic [31:0] out_a1;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    sloc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_cfg    (in_cfg),
        .in_sos    (in_sos),
        .in_idx    (in_idx),
        .in_exp0   (in_exp0),
        .in_exp1   (in_exp1),
        .in_a0     (in_a0),
        .in_a1     (in_a1),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_live  (out_live),
        .out_cfg   (out_cfg),
        .out_sym   (out_sym),
        .out_peer  (out_peer),
        .out_idx   (out_idx),
        .out_a0    (out_a0),
        .out_a1    (out_a1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    sloc_scan_peek peek ();

    // SETTINGS
    int          length [Chains];
    bit          invert [Chains];
    int          longest;
    string       vectors;
    string       known_file;
    int          load_beats;
    int          check_beats;
    int          expect_bins;
    int          reset_beats;
    int          reset_bins;
    string       exit_load_file;
    int          exit_loads;
    int          exit_loaded;
    bit          wrong_order;           // test_mode falls before rst_n, to show that the check fails
    real         func_period;
    logic [88:0] load_stim  [MaxCycles];
    logic [88:0] check_stim [MaxCycles];
    logic [88:0] reset_stim [MaxCycles];
    logic [85:0] expected   [2 * MaxBins];
    logic [7:0]  capture_known [MaxLength];
    logic [15:0] exit_load [MaxLoads * MaxLength];

    // STATE
    int                error_count;
    int                cycle;
    int                shift_cycle;
    bit                after_capture;
    logic [Chains-1:0] sent [MaxShift];
    int                compared [Chains];
    int                capture_checked [Chains];
    int                capture_unknown [Chains];
    logic [31:0]       pattern_state;
    bit                watch_writes;
    int                next_bin;
    int                phase_end;
    int                received;
    int                wrong_bins;
    int                skipped_bins;
    int                exit_index;          // the exit load that the shift sets

    function automatic void fail(string message);
        error_count++;
        if (error_count <= ShownErrors)
            $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // CLOCK
    // The bench drives inputs and samples outputs with the clock low, so every edge sees settled values.
    real period;

    task automatic tick();
        #(period / 2.0);
        if (watch_writes)
            peek.sample_writes();
        clk = 1'b1;
        #(period / 2.0) clk = 1'b0;
        cycle++;
    endtask

    // FILES
    function automatic bit file_exists(string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic bit read_settings();
        bit ok;
        ok = 1'b1;
        longest = 0;
        for (int n = 0; n < Chains; n++) begin
            int bit_value;
            if (!$value$plusargs($sformatf("chain_length%0d=%%d", n), length[n]) ||
                !$value$plusargs($sformatf("chain_invert%0d=%%d", n), bit_value)) begin
                fail($sformatf("no length or inversion for chain %0d", n));
                ok = 1'b0;
                continue;
            end
            invert[n] = bit_value[0];
            if (length[n] < 1 || length[n] > MaxLength) begin
                fail($sformatf("chain %0d length %0d is outside 1 to %0d", n, length[n], MaxLength));
                ok = 1'b0;
            end
            if (length[n] > longest)
                longest = length[n];
        end
        if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("capture_known=%s", known_file) ||
            !$value$plusargs("exit_load=%s", exit_load_file) || !$value$plusargs("exit_loaded=%d", exit_loaded) ||
            !$value$plusargs("exit_loads=%d", exit_loads) ||
            !$value$plusargs("load_beats=%d", load_beats) || !$value$plusargs("check_beats=%d", check_beats) ||
            !$value$plusargs("expect_bins=%d", expect_bins) || !$value$plusargs("reset_beats=%d", reset_beats) ||
            !$value$plusargs("reset_bins=%d", reset_bins)) begin
            fail("vector plusargs missing");
            return 1'b0;
        end
        if (load_beats < 1 || load_beats > MaxCycles || check_beats < 1 || check_beats > MaxCycles ||
            expect_bins < 1 || expect_bins > MaxBins || reset_beats < 1 || reset_beats > MaxCycles ||
            reset_bins < 1 || reset_bins > MaxBins) begin
            fail("vector counts out of range");
            return 1'b0;
        end
        if (exit_loads != peek.Loads || exit_loaded != peek.Loaded || exit_loads > MaxLoads ||
            peek.Memories > MaxMemories) begin
            fail($sformatf("%0d exit loads of %0d flops, the peeks have %0d of %0d, at most %0d loads and %0d memories",
                           exit_loads, exit_loaded, peek.Loads, peek.Loaded, MaxLoads, MaxMemories));
            return 1'b0;
        end
        if (!file_exists({vectors, "/load.hex"}) || !file_exists({vectors, "/check.hex"}) ||
            !file_exists({vectors, "/expect.hex"}) || !file_exists({vectors, "/reset.hex"}) ||
            !file_exists({vectors, "/reset_expect.hex"}) || !file_exists(known_file) ||
            !file_exists(exit_load_file)) begin
            fail($sformatf("vector files missing in %s, or %s or %s", vectors, known_file, exit_load_file));
            return 1'b0;
        end
        $readmemh({vectors, "/load.hex"}, load_stim, 0, load_beats - 1);
        $readmemh({vectors, "/check.hex"}, check_stim, 0, check_beats - 1);
        $readmemh({vectors, "/reset.hex"}, reset_stim, 0, reset_beats - 1);
        $readmemh({vectors, "/expect.hex"}, expected, 0, expect_bins - 1);
        $readmemh({vectors, "/reset_expect.hex"}, expected, expect_bins, expect_bins + reset_bins - 1);
        if (ok) begin
            $readmemb(known_file, capture_known, 0, longest - 1);
            $readmemb(exit_load_file, exit_load, 0, exit_loads * longest - 1);
        end
        if ($isunknown(load_stim[load_beats - 1]) || $isunknown(check_stim[check_beats - 1]) ||
            $isunknown(reset_stim[reset_beats - 1]) || $isunknown(expected[expect_bins + reset_bins - 1]) ||
            (ok && ($isunknown(capture_known[longest - 1]) || $isunknown(exit_load[exit_loads * longest - 1])))) begin
            fail("a vector file is shorter than its count");
            return 1'b0;
        end
        return ok;
    endfunction

    // FUNCTIONAL BEATS
    task automatic drive(logic [88:0] word);
        in_a0     = word[31:0];
        in_a1     = word[63:32];
        in_exp0   = word[67:64];
        in_exp1   = word[71:68];
        in_idx    = word[82:72];
        in_sos    = word[83];
        in_cfg    = word[84];
        in_valid  = word[85];
        rst_n     = word[86];
        out_ready = word[87];
    endtask

    task automatic idle_inputs();
        drive(89'b0);
        rst_n     = 1'b1;
        out_ready = 1'b1;
    endtask

    // Outputs of the cycle, sampled before the edge that ends it.
    // Bins that the model marks optional (bit 84), those in flight at a
    // reset, may be missing; every other bin must come in order.
    function automatic void check_east(bit expect_beats);
        logic [83:0] beat;
        logic [85:0] bin;
        if ($isunknown(out_valid)) begin
            fail("out_valid is unknown");
            return;
        end
        if (!out_valid || !out_ready)
            return;
        if (!expect_beats) begin
            fail($sformatf("beat cfg %b idx %0d offered while none is expected", out_cfg, out_idx));
            return;
        end
        if (out_cfg !== 1'b0) begin
            fail($sformatf("response code %h idx %0d data %h", out_a1[31:28], out_idx, {out_a1[27:0], out_a0}));
            return;
        end
        beat = {out_sym, out_peer, out_idx, out_a1, out_a0};
        for (int p = next_bin; p < phase_end; p++) begin
            bin = expected[p];
            if (beat === bin[83:0] || !bin[84]) begin
                if (beat !== bin[83:0]) begin
                    wrong_bins++;
                    fail($sformatf("bin %0d: got sym %0d peer %h idx %0d a0 %h a1 %h, expected sym %0d peer %h idx %0d a0 %h a1 %h",
                                   p, out_sym, out_peer, out_idx, out_a0, out_a1,
                                   bin[83:80], bin[79:75], bin[74:64], bin[31:0], bin[63:32]));
                end
                skipped_bins += p - next_bin;
                next_bin = p + 1;
                received++;
                return;
            end
        end
        fail($sformatf("extra bin sym %0d idx %0d", out_sym, out_idx));
    endfunction

    function automatic void start_bins(int first, int count);
        next_bin = first;
        phase_end = first + count;
        received = 0;
        wrong_bins = 0;
        skipped_bins = 0;
    endfunction

    function automatic int missing_bins();
        int missing;
        missing = 0;
        for (int p = next_bin; p < phase_end; p++)
            if (!expected[p][84])
                missing++;
        if (missing > 0)
            fail($sformatf("%0d required bins never left the block, the first is bin %0d", missing, next_bin));
        return missing;
    endfunction

    // SHIFT
    function automatic logic [Chains-1:0] next_pattern();
        pattern_state ^= pattern_state << 13;
        pattern_state ^= pattern_state >> 17;
        pattern_state ^= pattern_state << 5;
        return pattern_state[Chains-1:0];
    endfunction

    // Bit c of a chain leaves scan_out length cycles after it entered at scan_in.
    function automatic void check_scan_out();
        for (int n = 0; n < Chains; n++) begin
            if (shift_cycle >= length[n]) begin
                logic expected_bit;
                expected_bit = sent[shift_cycle - length[n]][n] ^ invert[n];
                compared[n]++;
                if (scan_out[n] !== expected_bit)
                    fail($sformatf("chain %0d shift cycle %0d: scan_out %b, expected %b", n, shift_cycle,
                                   scan_out[n], expected_bit));
            end else if (after_capture) begin
                if (capture_known[shift_cycle][n]) begin
                    capture_checked[n]++;
                    if ($isunknown(scan_out[n]))
                        fail($sformatf("chain %0d: captured bit %0d from scan_out is unknown", n, shift_cycle));
                end else if ($isunknown(scan_out[n]))
                    capture_unknown[n]++;
            end
        end
    endfunction

    task automatic shift(int kind, int cycles);
        for (int c = 0; c < cycles; c++) begin
            logic [Chains-1:0] bits;
            case (kind)
                Random:  bits = next_pattern();
                Zeros:   bits = '0;
                Ones:    bits = '1;
                default: begin
                    logic [15:0] load;
                    bits = next_pattern();
                    if (c >= cycles - longest) begin
                        load = exit_load[exit_index * longest + c - cycles + longest];
                        bits = (bits & ~load[15:8]) | load[7:0];
                    end
                end
            endcase
            scan_in = bits;
            sent[shift_cycle] = bits;
            check_scan_out();
            tick();
            shift_cycle++;
        end
    endtask

    // SEQUENCE
    initial begin : sequence_run
        bit settings_ok;
        int phase_start;
        int load_errors;
        int differ;
        string differ_names;
        logic [MaxMemories-1:0] blocked;
        logic [MaxMemories-1:0] reset_blocked;
        logic [MaxMemories-1:0] enables;
        logic [MaxMemories-1:0] covered;
        int hit;
        int others;
        int writes_before;
        int writes_after;
        int missing;
        int reset_checked;
        string written;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", func_period))
            func_period = 0.941;
        wrong_order = $test$plusargs("exit_wrong_order");
        period = func_period;
        idle_inputs();
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        pattern_state = 32'h2545F491;
        watch_writes = 1'b0;
        settings_ok = read_settings();

        if (settings_ok) begin
            // FUNCTIONAL LOAD
            for (int t = 0; t < load_beats; t++) begin
                drive(load_stim[t]);
                if (t > 0 && load_stim[t - 1][86] == 1'b0 && (out_valid !== 1'b0 || out_live !== 1'b0))
                    fail($sformatf("out_valid %b out_live %b after a reset edge", out_valid, out_live));
                else if (t > 0)
                    check_east(1'b0);
                tick();
            end
            idle_inputs();
            tick();

            // SHIFT
            $display("shift: %0d cycles of pattern, zeros, ones and pattern at %.1f ns", longest + Spare, ShiftPeriod);
            out_ready = 1'b0;
            test_mode = 1'b1;
            scan_en = 1'b1;
            period = ShiftPeriod;
            shift_cycle = 0;
            after_capture = 1'b0;
            shift(Random, longest + Spare);
            shift(Zeros, longest + Spare);
            shift(Ones, longest + Spare);
            shift(Random, longest + Spare);

            // CAPTURE AND EXIT LOADS
            // The unload after capture also shifts in the first exit load.
            scan_en = 1'b0;
            tick();
            scan_en = 1'b1;
            shift_cycle = 0;
            after_capture = 1'b1;
            covered = '0;
            load_errors = 0;
            if (wrong_order)
                $display("exit: test_mode falls while rst_n is high, at each of the %0d exits", exit_loads);
            for (int load = 0; load < exit_loads; load++) begin
                if (load > 0) begin
                    idle_inputs();
                    out_ready = 1'b0;
                    test_mode = 1'b1;
                    scan_en = 1'b1;
                    period = ShiftPeriod;
                    shift_cycle = 0;
                    after_capture = 1'b0;
                end
                exit_index = load;
                shift(ExitLoad, longest + Spare);
                if (load == 0) begin
                    $display("shift and capture: %0d errors", error_count);
                    load_errors = error_count;
                end

                // EXIT LOAD
                phase_start = error_count;
                differ = peek.loaded_wrong(load, differ_names);
                if (differ != 0)
                    fail($sformatf("exit load %0d: %0d of the %0d flops differ from the load: %s", load + 1, differ,
                                   exit_loaded, differ_names));

                // WRITE ENABLES AT THE EXIT CYCLE
                // The block is lifted briefly with the clock low and no edge,
                // so that the memory pins show the wrapper's ce and we. rst_n
                // then drops alone, to see it hold them low by itself.
                scan_en = 1'b0;
                scan_in = '0;
                #(Settle);
                blocked = peek.write_enables();
                test_mode = 1'b0;
                #(Settle);
                enables = peek.write_enables();
                rst_n = 1'b0;
                #(Settle);
                reset_blocked = peek.write_enables();
                rst_n = 1'b1;
                test_mode = 1'b1;
                #(Settle);
                if (blocked !== '0)
                    fail($sformatf("exit load %0d: chip and write enable not held low by test_mode: %b", load + 1,
                                   blocked));
                if (reset_blocked !== '0)
                    fail($sformatf("exit load %0d: chip and write enable not held low by rst_n: %b", load + 1,
                                   reset_blocked));
                hit = 0;
                others = 0;
                for (int m = 0; m < peek.Memories; m++) begin
                    if (enables[m] === 1'b1)
                        covered[m] = 1'b1;
                    if (peek.load_targets[load][m]) begin
                        if (enables[m] === 1'b1)
                            hit++;
                        else
                            fail($sformatf("exit load %0d: write enable of %s is %b at the exit, not 1", load + 1,
                                           peek.memory_name[m], enables[m]));
                    end else if (enables[m] !== 1'b0)
                        others++;
                end

                // EXIT TO FUNCTIONAL OPERATION
                writes_before = 0;
                for (int role = 0; role < peek.Roles; role++)
                    writes_before += peek.writes[role];
                watch_writes = 1'b1;
                if (wrong_order) begin
                    test_mode = 1'b0;
                    period = func_period;
                    tick();
                    rst_n = 1'b0;
                    tick();
                    tick();
                end else begin
                    rst_n = 1'b0;
                    tick();
                    test_mode = 1'b0;
                    period = func_period;
                    tick();
                    tick();
                end
                writes_after = 0;
                for (int role = 0; role < peek.Roles; role++)
                    writes_after += peek.writes[role];
                $display("exit load %0d of %0d (%s): %0d flops set, %0d differ, write enable 1 at the exit in %0d of %0d target memories and %0d others, %0d macro writes, %0d errors",
                         load + 1, exit_loads, peek.load_summary[load], exit_loaded, differ, hit,
                         $countones(peek.load_targets[load]), others, writes_after - writes_before,
                         error_count - phase_start);
            end
            for (int m = 0; m < peek.Memories; m++)
                if (!covered[m])
                    fail($sformatf("the write enable of %s was 1 at no exit", peek.memory_name[m]));
            $display("exit loads: %0d loads, write enable 1 at an exit for %0d of %0d memories, %0d errors",
                     exit_loads, $countones(covered), peek.Memories, error_count - load_errors);

            // CHECK AFTER THE EXITS
            phase_start = error_count;
            $display("functional after scan: %0d cycles, %0d bins expected", check_beats, expect_bins);
            start_bins(0, expect_bins);
            for (int t = 0; t < check_beats; t++) begin
                drive(check_stim[t]);
                if (t == 0 && (out_valid !== 1'b0 || out_live !== 1'b0))
                    fail($sformatf("out_valid %b out_live %b after the exit reset", out_valid, out_live));
                check_east(1'b1);
                tick();
            end
            idle_inputs();
            for (int t = 0; t < TailCycles; t++) begin
                check_east(1'b1);
                tick();
            end
            watch_writes = 1'b0;
            missing = missing_bins();
            for (int role = 0; role < peek.Roles; role++)
                if (peek.writes[role] != 0)
                    fail($sformatf("%s written in %0d cycles since the first exit", peek.role_name[role], peek.writes[role]));
            $display("exit check: %0d of %0d bins received, %0d wrong, %0d missing, %0d errors",
                     received, expect_bins, wrong_bins, missing, error_count - phase_start);
            written = "";
            for (int role = 0; role < peek.Roles; role++)
                written = {written, role == 0 ? "" : ", ",
                           $sformatf("%s %0d", peek.role_name[role], peek.writes[role])};
            $display("macro writes since the first exit: %s", written);

            // RESET IN LIVE TRAFFIC
            // The block's outputs must be low in the cycle after every edge with rst_n low.
            phase_start = error_count;
            reset_checked = 0;
            start_bins(expect_bins, reset_bins);
            for (int t = 0; t < reset_beats; t++) begin
                drive(reset_stim[t]);
                if (t > 0 && reset_stim[t - 1][86] == 1'b0) begin
                    reset_checked++;
                    if (out_valid !== 1'b0 || out_live !== 1'b0)
                        fail($sformatf("out_valid %b out_live %b after a reset edge", out_valid, out_live));
                end
                check_east(1'b1);
                tick();
            end
            idle_inputs();
            for (int t = 0; t < TailCycles; t++) begin
                check_east(1'b1);
                tick();
            end
            missing = missing_bins();
            $display("reset in traffic: outputs checked low in %0d cycles after a reset edge", reset_checked);
            $display("reset in traffic: %0d of %0d bins received, %0d optional skipped, %0d wrong, %0d missing, %0d errors",
                     received, reset_bins, skipped_bins, wrong_bins, missing, error_count - phase_start);
        end

        // SUMMARY
        if (settings_ok)
            for (int n = 0; n < Chains; n++)
                $display("chain %0d: %0d flops, inverts %0d, %0d shifted bits compared, %0d captured bits known, %0d unknown where allowed",
                         n, length[n], invert[n], compared[n], capture_checked[n], capture_unknown[n]);
        if (error_count > ShownErrors)
            $display("%0d more errors", error_count - ShownErrors);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
