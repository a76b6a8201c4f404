// West registers, protocol checks, symbol counter and the capture or pass-through decision.
module sloc_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // WEST PORTS
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_sos,
    input  logic [10:0] in_idx,
    input  logic [3:0]  in_exp0,
    input  logic [3:0]  in_exp1,
    input  logic [31:0] in_a0,
    input  logic [31:0] in_a1,

    // COMMAND STAGE
    input  logic        est_ready,
    input  logic        est_ready_next,
    input  logic        live_page,
    input  logic        slot_start,
    input  logic        buf_free,        // an empty buffer for a symbol starting now
    output logic        beat_present,    // edge-1 register holds a beat
    output logic        sym_open,
    output logic        cmd_valid,       // configuration beat to execute
    output logic [10:0] cmd_addr,
    output logic [3:0]  cmd_opcode,
    output logic [3:0]  sym_count,

    // SYMBOL EVENTS
    output logic        cap_start,
    output logic        cap_end,
    output logic        cap_abort,
    output logic [3:0]  cap_sym,
    output logic [3:0]  cap_exp0,
    output logic [3:0]  cap_exp1,
    output logic        proto_err,
    output logic        sym_dropped,
    output logic        store_sym_we,
    output logic [3:0]  store_sym,

    // EDGE 2 BEATS
    output logic        r2_live,
    output logic        r2_cfg,
    output logic        r2_cap,
    output logic [10:0] r2_idx,
    output logic [6:0]  r2_rb,
    output logic [3:0]  r2_sym,
    output logic [3:0]  r2_exp0,
    output logic [3:0]  r2_exp1,
    output logic        r2_page,
    output logic [4:0]  r2_ts,
    output logic [31:0] r2_a0,
    output logic [31:0] r2_a1,

    // TO EGRESS
    output logic [4:0]  cycle,
    output logic        live_take,       // a live bin enters the pipeline at this edge
    output logic        live_pend_next   // a pass-through symbol is open or starting
);

    localparam logic [1:0] MODE_DROP = 2'd0;
    localparam logic [1:0] MODE_LIVE = 2'd1;
    localparam logic [1:0] MODE_CAP  = 2'd2;

    // FREE-RUNNING CYCLE COUNT

    always_ff @(posedge clk) begin
        if (!rst_n)
            cycle <= '0;
        else
            cycle <= cycle + 5'd1;
    end

    // EDGE 1 REGISTERS

    logic        r1_valid;
    logic        r1_cfg;
    logic        r1_sos;
    logic [10:0] r1_idx;
    logic [3:0]  r1_exp0;
    logic [3:0]  r1_exp1;
    logic [31:0] r1_a0;
    logic [31:0] r1_a1;
    logic [4:0]  r1_ts;
    logic        r1_clk;

    always_ff @(posedge clk) begin
        if (!rst_n)
            r1_valid <= 1'b0;
        else
            r1_valid <= in_valid;
    end

    sloc_clock_gate u_gate_r1 (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    always_ff @(posedge r1_clk) begin
        r1_cfg  <= in_cfg;
        r1_sos  <= in_sos;
        r1_idx  <= in_idx;
        r1_exp0 <= in_exp0;
        r1_exp1 <= in_exp1;
        r1_a0   <= in_a0;
        r1_a1   <= in_a1;
        r1_ts   <= cycle;
    end

    assign beat_present = r1_valid;
    assign cmd_addr     = r1_idx;
    assign cmd_opcode   = r1_a1[31:28];

    // PROTOCOL CHECKS

    logic        ignore;                 // bins without sos are ignored
    logic [1:0]  mode;
    logic [10:0] prev_idx;
    logic [3:0]  cur_sym;
    logic [3:0]  cur_exp0;
    logic [3:0]  cur_exp1;
    logic        is_bin;
    logic        start;
    logic        bad_sos;
    logic        next_ok;
    logic        orphan;
    logic        close_bad;
    logic        close_good;
    logic        accept;
    logic        open_next;
    logic        ignore_next;
    logic [1:0]  start_mode;

    assign is_bin     = r1_valid & ~r1_cfg;
    assign start      = is_bin & r1_sos & (r1_idx == 11'd0);
    assign bad_sos    = is_bin & r1_sos & (r1_idx != 11'd0);
    assign next_ok    = sym_open & is_bin & ~r1_sos & (r1_idx == prev_idx + 11'd1);
    assign orphan     = is_bin & ~r1_sos & ~sym_open;
    assign close_bad  = sym_open & ~next_ok;
    assign close_good = next_ok & (r1_idx == 11'd1271);
    assign accept     = start | next_ok;
    assign open_next  = start | (next_ok & ~close_good);
    assign proto_err  = close_bad | bad_sos | (orphan & ~ignore);
    assign ignore_next = ~start & (ignore | proto_err);
    assign cmd_valid  = r1_valid & r1_cfg & ~sym_open;

    always_comb begin
        if (est_ready)
            start_mode = MODE_LIVE;
        else if (buf_free)
            start_mode = MODE_CAP;
        else
            start_mode = MODE_DROP;
    end

    // CAPTURE AND DROP EVENTS

    assign cap_start    = start & (start_mode == MODE_CAP);
    assign cap_end      = close_good & (mode == MODE_CAP);
    assign cap_abort    = close_bad & (mode == MODE_CAP);
    assign cap_sym      = sym_count;
    assign cap_exp0     = r1_exp0;
    assign cap_exp1     = r1_exp1;
    assign sym_dropped  = start & (start_mode == MODE_DROP);
    assign store_sym_we = sym_dropped | cap_abort;
    assign store_sym    = sym_dropped ? sym_count : cur_sym;

    // SYMBOL STATE

    logic state_clk;

    sloc_clock_gate u_gate_state (
        .clk         (clk),
        .enable      (r1_valid | sym_open | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        if (!rst_n) begin
            sym_open  <= 1'b0;
            ignore    <= 1'b0;
            mode      <= MODE_DROP;
            sym_count <= '0;
        end else begin
            sym_open <= open_next;
            ignore   <= ignore_next;
            if (start)
                mode <= start_mode;
            if (slot_start)
                sym_count <= '0;
            else if (start)
                sym_count <= sym_count + 4'd1;
        end
    end

    always_ff @(posedge state_clk) begin
        if (accept)
            prev_idx <= r1_idx;
        if (start) begin
            cur_sym  <= sym_count;
            cur_exp0 <= r1_exp0;
            cur_exp1 <= r1_exp1;
        end
    end

    // EDGE 2 REGISTERS

    logic       bin_live;
    logic       bin_cap;
    logic [6:0] r1_rb;
    logic       r2_clk;

    // idx * 683 / 8192 equals idx / 12 rounded down for every index up to 1271.
    assign r1_rb = 7'((20'(r1_idx) * 20'd683) >> 13);

    assign bin_live  = start ? (start_mode == MODE_LIVE) : (next_ok & (mode == MODE_LIVE));
    assign bin_cap   = start ? (start_mode == MODE_CAP) : (next_ok & (mode == MODE_CAP));
    assign live_take = bin_live;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r2_live <= 1'b0;
            r2_cfg  <= 1'b0;
            r2_cap  <= 1'b0;
        end else begin
            r2_live <= bin_live;
            r2_cfg  <= cmd_valid;
            r2_cap  <= bin_cap;
        end
    end

    sloc_clock_gate u_gate_r2 (
        .clk         (clk),
        .enable      (accept | cmd_valid),
        .test_enable (scan_en),
        .gated_clk   (r2_clk)
    );

    always_ff @(posedge r2_clk) begin
        r2_idx  <= r1_idx;
        r2_rb   <= r1_rb;
        r2_sym  <= start ? sym_count : cur_sym;
        r2_exp0 <= start ? r1_exp0 : cur_exp0;
        r2_exp1 <= start ? r1_exp1 : cur_exp1;
        r2_page <= live_page;
        r2_ts   <= r1_ts;
        r2_a0   <= r1_a0;
        r2_a1   <= r1_a1;
    end

    // PASS-THROUGH SYMBOL IN FLIGHT

    logic port_live_sos;

    assign port_live_sos  = in_valid & ~in_cfg & in_sos & (in_idx == 11'd0) & est_ready_next & rst_n;
    assign live_pend_next = port_live_sos | (open_next & (start ? (start_mode == MODE_LIVE) : (mode == MODE_LIVE)));

endmodule
