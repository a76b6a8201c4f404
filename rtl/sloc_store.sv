// Symbol store with capture, drain reader and buffer state.
module sloc_store #(
    parameter int NTAPS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        block,

    // SYMBOL EVENTS AT THE COMMAND STAGE
    input  logic        cap_start,
    input  logic        cap_end,
    input  logic        cap_abort,
    input  logic [3:0]  cap_sym,
    input  logic [3:0]  cap_exp0,
    input  logic [3:0]  cap_exp1,
    output logic        buf_free,

    // COMMANDS
    input  logic        discard_all,
    input  logic        drain_start,
    input  logic [1:0]  drain_cmd_buf,
    input  logic        drain_cmd_page,

    // CAPTURED BINS AT EDGE 2
    input  logic        r2_cap,
    input  logic [10:0] r2_idx,
    input  logic [31:0] r2_a0,
    input  logic [31:0] r2_a1,

    // DRAIN FLOW CONTROL
    input  logic        beat_present,
    input  logic        sym_open,
    input  logic        lane_credit,
    input  logic        drained_sent,

    // DRAINED BINS, READ DATA IN THE CYCLE BEFORE EDGE 3
    output logic        d2_valid,
    output logic        d2_emit,
    output logic [10:0] d2_idx,
    output logic [6:0]  d2_rb,
    output logic [31:0] d2_a0,
    output logic [31:0] d2_a1,
    output logic [3:0]  drain_sym,
    output logic [3:0]  drain_exp0,
    output logic [3:0]  drain_exp1,
    output logic        drain_page,

    // STATE
    output logic [5:0]  buf_state,
    output logic        drain_run,
    output logic [1:0]  drain_buf,
    output logic        drain_done
);

    localparam logic [1:0] BUF_EMPTY    = 2'd0;
    localparam logic [1:0] BUF_FILLING  = 2'd1;
    localparam logic [1:0] BUF_FULL     = 2'd2;
    localparam logic [1:0] BUF_DRAINING = 2'd3;

    // BUFFER CHOICE

    logic [1:0] state [3];
    logic [2:0] empty;
    logic [1:0] cap_buf;
    logic [1:0] new_buf;

    always_comb begin
        for (int b = 0; b < 3; b++)
            empty[b] = (state[b] == BUF_EMPTY) | (cap_abort & (cap_buf == 2'(b)));
    end

    assign buf_free = |empty;

    always_comb begin
        if (empty[0])
            new_buf = 2'd0;
        else if (empty[1])
            new_buf = 2'd1;
        else
            new_buf = 2'd2;
    end

    // BUFFER STATE

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 3; b++)
                state[b] <= BUF_EMPTY;
            cap_buf    <= '0;
            drain_buf  <= '0;
            drain_page <= 1'b0;
        end else begin
            for (int b = 0; b < 3; b++) begin
                if (cap_start & (new_buf == 2'(b)))
                    state[b] <= BUF_FILLING;
                else if (cap_abort & (cap_buf == 2'(b)))
                    state[b] <= BUF_EMPTY;
                else if (cap_end & (cap_buf == 2'(b)))
                    state[b] <= BUF_FULL;
                else if (discard_all & (state[b] == BUF_FULL))
                    state[b] <= BUF_EMPTY;
                else if (drain_start & (drain_cmd_buf == 2'(b)))
                    state[b] <= BUF_DRAINING;
                else if (drain_done & (drain_buf == 2'(b)))
                    state[b] <= BUF_EMPTY;
            end
            if (cap_start)
                cap_buf <= new_buf;
            if (drain_start) begin
                drain_buf  <= drain_cmd_buf;
                drain_page <= drain_cmd_page;
            end
        end
    end

    assign buf_state = {state[2], state[1], state[0]};

    // SYMBOL NUMBER AND EXPONENTS PER BUFFER

    logic [3:0] meta_sym [3];
    logic [3:0] meta_exp0 [3];
    logic [3:0] meta_exp1 [3];
    logic       meta_clk;

    sloc_clock_gate u_gate_meta (
        .clk         (clk),
        .enable      (cap_start),
        .test_enable (scan_en),
        .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
        meta_sym[new_buf]  <= cap_sym;
        meta_exp0[new_buf] <= cap_exp0;
        meta_exp1[new_buf] <= cap_exp1;
    end

    always_comb begin
        case (drain_buf)
            2'd0: begin
                drain_sym  = meta_sym[0];
                drain_exp0 = meta_exp0[0];
                drain_exp1 = meta_exp1[0];
            end
            2'd1: begin
                drain_sym  = meta_sym[1];
                drain_exp0 = meta_exp0[1];
                drain_exp1 = meta_exp1[1];
            end
            default: begin
                drain_sym  = meta_sym[2];
                drain_exp0 = meta_exp0[2];
                drain_exp1 = meta_exp1[2];
            end
        endcase
    end

    // CAPTURE WRITE REGISTERS

    logic        wr_valid;
    logic [9:0]  wr_word;
    logic [1:0]  wr_buf;
    logic [63:0] wr_data0;
    logic [63:0] wr_data1;
    logic [31:0] hold_a0;
    logic [31:0] hold_a1;
    logic        hold_clk;
    logic        wr_clk;
    logic        cap_even;
    logic        cap_odd;

    assign cap_even = r2_cap & ~r2_idx[0];
    assign cap_odd  = r2_cap & r2_idx[0];

    always_ff @(posedge clk) begin
        if (!rst_n)
            wr_valid <= 1'b0;
        else
            wr_valid <= cap_odd;
    end

    sloc_clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (cap_even),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_a0 <= r2_a0;
        hold_a1 <= r2_a1;
    end

    sloc_clock_gate u_gate_wr (
        .clk         (clk),
        .enable      (cap_odd),
        .test_enable (scan_en),
        .gated_clk   (wr_clk)
    );

    always_ff @(posedge wr_clk) begin
        wr_word  <= r2_idx[10:1];
        wr_buf   <= cap_buf;
        wr_data0 <= {r2_a0, hold_a0};
        wr_data1 <= {r2_a1, hold_a1};
    end

    // DRAIN READER

    logic        issue;
    logic        issue_emit;
    logic        issued_last;            // a bin was issued in the previous cycle
    logic        issue_done;
    logic [10:0] rd_next;
    logic [10:0] emit_from;
    logic [11:0] stop_from;
    logic [10:0] resume_from;
    logic [11:0] context_from;
    logic [4:0]  credits;                // drained bins issued and not yet returned
    logic        reader_clk;

    assign issue      = drain_run & ~issue_done & ~beat_present & ~sym_open & (credits < 5'd16);
    assign issue_emit = rd_next >= emit_from;

    // After a stop following bin m, the last NTAPS bins lack a right neighbour, so the
    // reader resumes at m - NTAPS + 1 and first re-reads NTAPS bins before it as context.
    // The resume point is never below emit_from, the first bin not yet sent.
    assign stop_from    = {1'b0, rd_next} - 12'(NTAPS);
    assign resume_from  = (~stop_from[11] & (stop_from[10:0] > emit_from)) ? stop_from[10:0] : emit_from;
    assign context_from = {1'b0, resume_from} - 12'(NTAPS);

    assign drain_done = drain_run & issue_done & (credits == 5'd0);

    sloc_clock_gate u_gate_reader (
        .clk         (clk),
        .enable      (drain_run | drain_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reader_clk)
    );

    always_ff @(posedge reader_clk) begin
        if (!rst_n) begin
            drain_run   <= 1'b0;
            issue_done  <= 1'b0;
            issued_last <= 1'b0;
            rd_next     <= '0;
            emit_from   <= '0;
        end else if (drain_start) begin
            drain_run   <= 1'b1;
            issue_done  <= 1'b0;
            issued_last <= 1'b0;
            rd_next     <= '0;
            emit_from   <= '0;
        end else begin
            issued_last <= issue;
            if (drain_done)
                drain_run <= 1'b0;
            if (issue) begin
                rd_next <= rd_next + 11'd1;
                if (rd_next == 11'd1271)
                    issue_done <= 1'b1;
            end else if (issued_last & ~issue_done) begin
                emit_from <= resume_from;
                rd_next   <= context_from[11] ? 11'd0 : context_from[10:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            credits <= '0;
        else
            credits <= credits + {4'd0, issue & issue_emit} - {4'd0, lane_credit} - {4'd0, drained_sent};
    end

    // ISSUED BIN

    logic [1:0]  d2_buf;
    logic        d2_clk;

    always_ff @(posedge clk) begin
        if (!rst_n)
            d2_valid <= 1'b0;
        else
            d2_valid <= issue;
    end

    sloc_clock_gate u_gate_d2 (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (d2_clk)
    );

    always_ff @(posedge d2_clk) begin
        d2_emit <= issue_emit;
        d2_idx  <= rd_next;
        d2_rb   <= 7'((20'(rd_next) * 20'd683) >> 13);
        d2_buf  <= drain_buf;
    end

    // MACROS

    logic [63:0] rdata0 [3][3];
    logic [63:0] rdata1 [3][3];

    for (genvar b = 0; b < 3; b++) begin : g_buf
        for (genvar m = 0; m < 3; m++) begin : g_macro
            logic       wsel;
            logic       rsel;
            logic [7:0] addr;

            assign wsel = wr_valid & (wr_buf == 2'(b)) & (wr_word[9:8] == 2'(m));
            assign rsel = issue & (drain_buf == 2'(b)) & (rd_next[10:9] == 2'(m));
            assign addr = wsel ? wr_word[7:0] : rd_next[8:1];

            sloc_sram_256x64 u_sram_a0 (
                .clk   (clk),
                .block (block),
                .ce    (wsel | rsel),
                .we    (wsel),
                .addr  (addr),
                .wdata (wr_data0),
                .rdata (rdata0[b][m])
            );

            sloc_sram_256x64 u_sram_a1 (
                .clk   (clk),
                .block (block),
                .ce    (wsel | rsel),
                .we    (wsel),
                .addr  (addr),
                .wdata (wr_data1),
                .rdata (rdata1[b][m])
            );
        end
    end

    // READ DATA SELECT

    logic [63:0] word0;
    logic [63:0] word1;

    always_comb begin
        word0 = '0;
        word1 = '0;
        for (int b = 0; b < 3; b++)
            for (int m = 0; m < 3; m++)
                if ((d2_buf == 2'(b)) && (d2_idx[10:9] == 2'(m))) begin
                    word0 = rdata0[b][m];
                    word1 = rdata1[b][m];
                end
    end
    assign d2_a0 = d2_idx[0] ? word0[63:32] : word0[31:0];
    assign d2_a1 = d2_idx[0] ? word1[63:32] : word1[31:0];

endmodule
