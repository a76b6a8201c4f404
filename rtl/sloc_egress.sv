// Live and drained-bin queues, east output register, late and drop counts.
module sloc_egress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // LANES AT EDGE 12
    input  logic        lane_valid,
    input  logic        lane_live,
    input  logic [10:0] lane_idx,
    input  logic [3:0]  lane_sym,
    input  logic [4:0]  lane_peer,
    input  logic [4:0]  lane_ts,
    input  logic [31:0] lane_a0,
    input  logic [31:0] lane_a1,

    // INGRESS
    input  logic [4:0]  cycle,
    input  logic        live_take,
    input  logic        live_pend_next,

    // RESPONSES, EVENTS AND DRAIN DONE
    input  logic        resp_valid,
    input  logic [3:0]  resp_code,
    input  logic [10:0] resp_idx,
    input  logic [31:0] resp_data,
    output logic        resp_pop,
    input  logic        event_valid,
    input  logic [6:0]  event_mask,
    input  logic [3:0]  last_store_sym,
    output logic        event_take,
    input  logic        done_valid,
    input  logic [1:0]  done_buf,
    input  logic [3:0]  done_sym,
    output logic        done_take,

    output logic        live_late,
    output logic        live_dropped,
    output logic        drained_sent,

    // EAST PORTS
    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_live,
    output logic        out_cfg,
    output logic [3:0]  out_sym,
    output logic [4:0]  out_peer,
    output logic [10:0] out_idx,
    output logic [31:0] out_a0,
    output logic [31:0] out_a1
);

    localparam int BEAT = 11 + 4 + 5 + 32 + 32;

    localparam logic [3:0] CODE_DRAIN_DONE = 4'h2;
    localparam logic [3:0] CODE_EVENT      = 4'h3;

    logic [BEAT-1:0] lane_beat;
    logic            load;

    assign lane_beat = {lane_idx, lane_sym, lane_peer, lane_a1, lane_a0};
    assign load      = ~out_valid | out_ready;

    // LIVE QUEUE

    logic [BEAT+4:0] live_q [8];
    logic [2:0]      live_wr;
    logic [2:0]      live_rd;
    logic [3:0]      live_count;
    logic            live_in;
    logic            live_bypass;
    logic            live_push;
    logic            live_pop;
    logic            live_clk;
    logic            live_lost;

    assign live_in     = lane_valid & lane_live;
    assign live_pop    = load & (live_count != 4'd0);
    assign live_bypass = live_in & load & (live_count == 4'd0);
    assign live_push   = live_in & ~live_bypass & ((live_count != 4'd8) | live_pop);
    assign live_lost   = live_in & ~live_bypass & ~live_push;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_count   <= '0;
            live_wr      <= '0;
            live_rd      <= '0;
            live_dropped <= 1'b0;
        end else begin
            live_count   <= live_count + {3'd0, live_push} - {3'd0, live_pop};
            live_dropped <= live_lost;
            if (live_push)
                live_wr <= live_wr + 3'd1;
            if (live_pop)
                live_rd <= live_rd + 3'd1;
        end
    end

    sloc_clock_gate u_gate_live (
        .clk         (clk),
        .enable      (live_push),
        .test_enable (scan_en),
        .gated_clk   (live_clk)
    );

    always_ff @(posedge live_clk)
        live_q[live_wr] <= {lane_ts, lane_beat};

    // LATE MARKS

    // A bin held for 32 cycles or more would wrap its 5-bit age, so each waiting bin is
    // marked while its age lies between 17 and 31 and keeps the mark until it leaves.
    logic [7:0] live_over;
    logic [7:0] live_mark;

    always_comb begin
        for (int e = 0; e < 8; e++)
            live_over[e] = 5'(cycle - live_q[e][BEAT+4:BEAT]) > 5'd16;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++)
            if (live_push & (live_wr == 3'(e)))
                live_mark[e] <= 1'b0;
            else
                live_mark[e] <= live_mark[e] | live_over[e];
    end

    // DRAINED-BIN QUEUE

    logic [BEAT-1:0] drain_q [16];
    logic [3:0]      drain_wr;
    logic [3:0]      drain_rd;
    logic [4:0]      drain_count;
    logic            drain_push;
    logic            drain_pop;
    logic            drain_clk;

    assign drain_push = lane_valid & ~lane_live;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_count <= '0;
            drain_wr    <= '0;
            drain_rd    <= '0;
        end else begin
            drain_count <= drain_count + {4'd0, drain_push} - {4'd0, drain_pop};
            if (drain_push)
                drain_wr <= drain_wr + 4'd1;
            if (drain_pop)
                drain_rd <= drain_rd + 4'd1;
        end
    end

    sloc_clock_gate u_gate_drain (
        .clk         (clk),
        .enable      (drain_push),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk)
        drain_q[drain_wr] <= lane_beat;

    // OUTPUT SELECT

    logic            pick_live;
    logic            pick_bypass;
    logic            pick_resp;
    logic            pick_event;
    logic            pick_done;
    logic            pick_drain;
    logic            next_valid;
    logic            next_cfg;
    logic            next_live;
    logic [4:0]      next_ts;
    logic [BEAT-1:0] next_beat;
    logic [BEAT+4:0] live_head;

    assign live_head   = live_q[live_rd];
    assign pick_live   = live_count != 4'd0;
    assign pick_bypass = ~pick_live & live_in;
    assign pick_resp   = ~pick_live & ~pick_bypass & resp_valid;
    assign pick_event  = ~pick_live & ~pick_bypass & ~resp_valid & event_valid;
    assign pick_done   = ~pick_live & ~pick_bypass & ~resp_valid & ~event_valid & done_valid;
    assign pick_drain  = ~pick_live & ~pick_bypass & ~resp_valid & ~event_valid & ~done_valid
                       & (drain_count != 5'd0);
    assign next_valid  = pick_live | pick_bypass | pick_resp | pick_event | pick_done | pick_drain;
    assign next_cfg    = pick_resp | pick_event | pick_done;
    assign next_live   = pick_live | pick_bypass;

    always_comb begin
        next_ts   = 5'd0;
        next_beat = drain_q[drain_rd];
        if (pick_live) begin
            next_ts   = live_head[BEAT+4:BEAT];
            next_beat = live_head[BEAT-1:0];
        end else if (pick_bypass) begin
            next_ts   = lane_ts;
            next_beat = lane_beat;
        end else if (pick_resp)
            next_beat = {resp_idx, 4'd0, 5'd0, resp_code, 28'd0, resp_data};
        else if (pick_event)
            next_beat = {11'd0, last_store_sym, 5'd0, CODE_EVENT, 28'd0, 25'd0, event_mask};
        else if (pick_done)
            next_beat = {9'd0, done_buf, done_sym, 5'd0, CODE_DRAIN_DONE, 28'd0, 32'd0};
    end

    assign resp_pop   = load & pick_resp;
    assign event_take = load & pick_event;
    assign done_take  = load & pick_done;
    assign drain_pop  = load & pick_drain;

    // OUTPUT REGISTER

    logic       out_is_live;
    logic       out_is_drain;
    logic [4:0] out_ts;
    logic       out_clk;

    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= next_valid;
    end

    sloc_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (load & next_valid),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_cfg      <= next_cfg;
        out_is_live  <= next_live;
        out_is_drain <= pick_drain;
        out_ts       <= next_ts;
        {out_idx, out_sym, out_peer, out_a1, out_a0} <= next_beat;
    end

    // TRANSFER REPORTS

    logic       transfer;
    logic [4:0] age;
    logic       out_mark;

    assign transfer = out_valid & out_ready;
    assign age      = cycle - out_ts;

    always_ff @(posedge clk) begin
        if (load)
            out_mark <= pick_live & (live_mark[live_rd] | live_over[live_rd]);
        else
            out_mark <= out_mark | (age > 5'd16);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_late    <= 1'b0;
            drained_sent <= 1'b0;
        end else begin
            live_late    <= transfer & out_is_live & (out_mark | (age > 5'd16));
            drained_sent <= transfer & out_is_drain;
        end
    end

    // PASS-THROUGH SYMBOL IN FLIGHT

    logic [5:0] live_inflight;
    logic       live_gone;
    logic       none_left;

    // A live bin leaves by transfer or by drop, never both in one cycle. The emptiness
    // test is written out so that out_ready passes few gates on its way to out_live.
    assign live_gone = (transfer & out_is_live) | live_lost;
    assign none_left = ~live_take & ((live_inflight == 6'd0) | ((live_inflight == 6'd1) & live_gone));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_inflight <= '0;
            out_live      <= 1'b0;
        end else begin
            live_inflight <= live_inflight + {5'd0, live_take} - {5'd0, live_gone};
            out_live      <= live_pend_next | ~none_left;
        end
    end

endmodule
