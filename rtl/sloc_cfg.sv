// Command decode, registers, counters, response queue and pending events.
module sloc_cfg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // COMMAND STAGE
    input  logic        cmd_valid,
    input  logic [10:0] cmd_addr,
    input  logic [3:0]  cmd_opcode,
    output logic        est_ready,
    output logic        est_ready_next,
    output logic        live_page,
    output logic        slot_start,
    output logic        discard_all,
    output logic        drain_start,
    output logic [1:0]  drain_cmd_buf,
    output logic        drain_cmd_page,

    // STATUS SOURCES
    input  logic [5:0]  buf_state,
    input  logic        drain_run,
    input  logic [1:0]  drain_buf,
    input  logic        drain_page,
    input  logic [3:0]  sym_count,
    input  logic [3:0]  slot_exp0,
    input  logic [3:0]  slot_exp1,

    // EVENT SOURCES
    input  logic        proto_err,
    input  logic        sym_dropped,
    input  logic        cap_abort,
    input  logic        store_sym_we,
    input  logic [3:0]  store_sym,
    input  logic        lane_valid,
    input  logic        lane_sat0,
    input  logic        lane_sat1,
    input  logic        live_late,
    input  logic        live_dropped,
    input  logic        drain_done,
    input  logic [3:0]  drain_sym,

    // EAST BEATS
    output logic        resp_valid,
    output logic [3:0]  resp_code,
    output logic [10:0] resp_idx,
    output logic [31:0] resp_data,
    input  logic        resp_pop,
    output logic        event_valid,
    output logic [6:0]  event_mask,
    output logic [3:0]  last_store_sym,
    input  logic        event_take,
    output logic        done_valid,
    output logic [1:0]  done_buf,
    output logic [3:0]  done_sym,
    input  logic        done_take
);

    localparam logic [3:0] OP_SLOT_START = 4'h6;
    localparam logic [3:0] OP_EST_READY  = 4'h7;
    localparam logic [3:0] OP_DRAIN      = 4'h8;
    localparam logic [3:0] OP_DISCARD    = 4'h9;
    localparam logic [3:0] OP_READ       = 4'hA;
    localparam logic [3:0] OP_WR_MAP     = 4'h4;

    localparam logic [3:0] CODE_READ_DATA = 4'h1;
    localparam logic [3:0] CODE_ERROR     = 4'hE;

    localparam logic [1:0] BUF_FULL = 2'd2;

    // COMMAND DECODE

    logic [3:0] opcode;
    logic       bad_opcode;
    logic       bad_map;
    logic       bad_read;
    logic       bad_drain;
    logic       refused;
    logic [3:0] reason;
    logic       read_ok;
    logic [1:0] buf_sel_state;

    assign opcode        = cmd_opcode;

    always_comb begin
        case (cmd_addr[1:0])
            2'd0:    buf_sel_state = buf_state[1:0];
            2'd1:    buf_sel_state = buf_state[3:2];
            default: buf_sel_state = buf_state[5:4];
        endcase
    end

    assign bad_opcode    = opcode >= 4'hB;
    assign bad_map       = (opcode == OP_WR_MAP) & (cmd_addr[6:0] > 7'd105);
    assign bad_read      = (opcode == OP_READ) & (cmd_addr[3:0] > 4'hB);
    assign bad_drain     = (opcode == OP_DRAIN)
                         & (drain_run | (cmd_addr[1:0] == 2'd3) | (buf_sel_state != BUF_FULL));
    assign refused       = bad_opcode | bad_map | bad_read | bad_drain;
    assign read_ok       = cmd_valid & (opcode == OP_READ) & ~bad_read;

    always_comb begin
        if (bad_opcode)
            reason = 4'd1;
        else if (bad_drain)
            reason = 4'd3;
        else
            reason = 4'd2;
    end

    assign slot_start     = cmd_valid & (opcode == OP_SLOT_START);
    assign discard_all    = cmd_valid & ((opcode == OP_SLOT_START) | (opcode == OP_DISCARD));
    assign drain_start    = cmd_valid & (opcode == OP_DRAIN) & ~bad_drain;
    assign drain_cmd_buf  = cmd_addr[1:0];
    assign drain_cmd_page = cmd_addr[2];

    // ESTIMATES READY AND LIVE PAGE

    always_comb begin
        est_ready_next = est_ready;
        if (slot_start)
            est_ready_next = 1'b0;
        else if (cmd_valid & (opcode == OP_EST_READY))
            est_ready_next = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            est_ready <= 1'b0;
            live_page <= 1'b0;
        end else begin
            est_ready <= est_ready_next;
            if (cmd_valid & (opcode == OP_EST_READY))
                live_page <= cmd_addr[0];
        end
    end

    // COUNTERS

    logic [1:0]  discarded;
    logic [15:0] count_protocol;
    logic [15:0] count_dropped;
    logic [15:0] count_discarded;
    logic [15:0] count_aborted;
    logic [15:0] count_sat0;
    logic [15:0] count_sat1;
    logic [15:0] count_late;
    logic [15:0] count_live_dropped;
    logic [15:0] count_resp_dropped;
    logic        resp_drop;

    always_comb begin
        discarded = 2'd0;
        for (int b = 0; b < 3; b++)
            if (buf_state[2 * b +: 2] == BUF_FULL)
                discarded = discarded + 2'd1;
        if (!discard_all)
            discarded = 2'd0;
    end

    sloc_counter u_count_protocol (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, proto_err}), .count (count_protocol)
    );

    sloc_counter u_count_dropped (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, sym_dropped}), .count (count_dropped)
    );

    sloc_counter u_count_discarded (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add (discarded), .count (count_discarded)
    );

    sloc_counter u_count_aborted (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, cap_abort}), .count (count_aborted)
    );

    sloc_counter u_count_sat0 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, lane_valid & lane_sat0}), .count (count_sat0)
    );

    sloc_counter u_count_sat1 (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, lane_valid & lane_sat1}), .count (count_sat1)
    );

    sloc_counter u_count_late (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, live_late}), .count (count_late)
    );

    sloc_counter u_count_live_dropped (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, live_dropped}), .count (count_live_dropped)
    );

    sloc_counter u_count_resp_dropped (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
        .add ({1'b0, resp_drop}), .count (count_resp_dropped)
    );

    always_ff @(posedge clk) begin
        if (!rst_n)
            last_store_sym <= '0;
        else if (store_sym_we)
            last_store_sym <= store_sym;
    end

    // REGISTER READ

    logic [31:0] status;
    logic [31:0] read_value;

    assign status = {8'd0, slot_exp1, slot_exp0, sym_count, drain_page, drain_buf, drain_run,
                     buf_state, live_page, est_ready};

    always_comb begin
        case (cmd_addr[3:0])
            4'h0:    read_value = 32'h534C_0001;
            4'h1:    read_value = status;
            4'h2:    read_value = {16'd0, count_protocol};
            4'h3:    read_value = {16'd0, count_dropped};
            4'h4:    read_value = {16'd0, count_discarded};
            4'h5:    read_value = {16'd0, count_aborted};
            4'h6:    read_value = {16'd0, count_sat0};
            4'h7:    read_value = {16'd0, count_sat1};
            4'h8:    read_value = {16'd0, count_late};
            4'h9:    read_value = {16'd0, count_live_dropped};
            4'hA:    read_value = {16'd0, count_resp_dropped};
            4'hB:    read_value = {28'd0, last_store_sym};
            default: read_value = 32'd0;
        endcase
    end

    // RESPONSE QUEUE

    logic        resp_push;
    logic        resp_full;
    logic [2:0]  resp_count;
    logic [1:0]  resp_wr;
    logic [1:0]  resp_rd;
    logic [3:0]  resp_code_q [4];
    logic [10:0] resp_idx_q [4];
    logic [31:0] resp_data_q [4];
    logic [3:0]  push_code;
    logic [10:0] push_idx;
    logic [31:0] push_data;
    logic        resp_clk;

    assign resp_full  = (resp_count == 3'd4) & ~resp_pop;
    assign resp_push  = cmd_valid & (refused | read_ok) & ~resp_full;
    assign resp_drop  = cmd_valid & (refused | read_ok) & resp_full;
    assign push_code  = refused ? CODE_ERROR : CODE_READ_DATA;
    assign push_idx   = refused ? cmd_addr : {7'd0, cmd_addr[3:0]};
    assign push_data  = refused ? {24'd0, reason, opcode} : read_value;
    assign resp_valid = resp_count != 3'd0;
    assign resp_code  = resp_code_q[resp_rd];
    assign resp_idx   = resp_idx_q[resp_rd];
    assign resp_data  = resp_data_q[resp_rd];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resp_count <= '0;
            resp_wr    <= '0;
            resp_rd    <= '0;
        end else begin
            resp_count <= resp_count + {2'd0, resp_push} - {2'd0, resp_pop};
            if (resp_push)
                resp_wr <= resp_wr + 2'd1;
            if (resp_pop)
                resp_rd <= resp_rd + 2'd1;
        end
    end

    sloc_clock_gate u_gate_resp (
        .clk         (clk),
        .enable      (resp_push),
        .test_enable (scan_en),
        .gated_clk   (resp_clk)
    );

    always_ff @(posedge resp_clk) begin
        resp_code_q[resp_wr] <= push_code;
        resp_idx_q[resp_wr]  <= push_idx;
        resp_data_q[resp_wr] <= push_data;
    end

    // PENDING EVENTS

    logic [6:0] new_events;

    assign new_events = {resp_drop, live_dropped, live_late, proto_err, cap_abort,
                         discarded != 2'd0, sym_dropped};
    assign event_valid = event_mask != 7'd0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            event_mask <= '0;
        else
            event_mask <= (event_take ? 7'd0 : event_mask) | new_events;
    end

    // DRAIN DONE FLAG

    always_ff @(posedge clk) begin
        if (!rst_n)
            done_valid <= 1'b0;
        else if (drain_done)
            done_valid <= 1'b1;
        else if (done_take)
            done_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (drain_done) begin
            done_buf <= drain_buf;
            done_sym <= drain_sym;
        end
    end

endmodule
