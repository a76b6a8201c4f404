// Shared tap window, window checks and bin metadata from edge 6 to edge 12.
module sloc_taps #(
    parameter int NTAPS = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    p5_valid,
    input  logic                    p5_live,
    input  logic                    p5_emit,
    input  logic [10:0]             p5_idx,
    input  logic [3:0]              p5_sym,
    input  logic [4:0]              p5_peer,
    input  logic [5:0]              p5_shift0,
    input  logic [5:0]              p5_shift1,
    input  logic [4:0]              p5_ts,
    input  logic [31:0]             p5_a0,
    input  logic [31:0]             p5_a1,
    input  logic [63:0]             p5_taps,        // entry bits [91:28]
    input  logic [1:0]              quadrant6,
    output logic                    valid6,
    output logic                    valid7,
    output logic                    send8,
    output logic                    send9,
    output logic                    send10,
    output logic                    send11,
    output logic [1:0]              quadrant8,
    output logic                    unmapped8,
    output logic [2*NTAPS*32-1:0]   neighbour_a0,
    output logic [2*NTAPS*32-1:0]   neighbour_a1,
    output logic [2*NTAPS*16-1:0]   neighbour_tap,
    output logic [2*NTAPS-1:0]      neighbour_hit,
    output logic [31:0]             centre_a0,
    output logic [31:0]             centre_a1,
    output logic [5:0]              shift0_10,
    output logic [5:0]              shift1_10,
    output logic                    lane_valid,
    output logic                    lane_live,
    output logic [10:0]             lane_idx,
    output logic [3:0]              lane_sym,
    output logic [4:0]              lane_peer,
    output logic [4:0]              lane_ts,
    output logic                    lane_credit
);

    localparam logic [11:0] LAST_IDX = 12'd1271;

    logic [15:0] p5_tap_m2;
    logic [15:0] p5_tap_m1;
    logic [15:0] p5_tap_p1;
    logic [15:0] p5_tap_p2;

    assign p5_tap_m2 = p5_taps[15:0];
    assign p5_tap_m1 = p5_taps[31:16];
    assign p5_tap_p1 = p5_taps[47:32];
    assign p5_tap_p2 = p5_taps[63:48];

    // EDGE 6 WINDOW

    logic        clk6;
    logic [31:0] bin6_a0;
    logic [31:0] bin6_a1;
    logic [10:0] idx6;
    logic        live6;
    logic        emit6;
    logic [3:0]  sym6;
    logic [4:0]  peer6;
    logic [4:0]  ts6;
    logic [5:0]  shift0_6;
    logic [5:0]  shift1_6;
    logic [15:0] tap_p1_6;
    logic [15:0] tap_m1_6;

    sloc_clock_gate u_gate6 (
        .clk         (clk),
        .enable      (p5_valid),
        .test_enable (scan_en),
        .gated_clk   (clk6)
    );

    always_ff @(posedge clk6) begin
        bin6_a0  <= p5_a0;
        bin6_a1  <= p5_a1;
        idx6     <= p5_idx;
        live6    <= p5_live;
        emit6    <= p5_emit;
        sym6     <= p5_sym;
        peer6    <= p5_peer;
        ts6      <= p5_ts;
        shift0_6 <= p5_shift0;
        shift1_6 <= p5_shift1;
        tap_p1_6 <= p5_tap_p1;
        tap_m1_6 <= p5_tap_m1;
    end

    // EDGE 7 WINDOW CENTRE

    logic        clk7;
    logic [31:0] bin7_a0;
    logic [31:0] bin7_a1;
    logic [10:0] idx7;
    logic        live7;
    logic        emit7;
    logic [3:0]  sym7;
    logic [4:0]  peer7;
    logic [4:0]  ts7;
    logic [5:0]  shift0_7;
    logic [5:0]  shift1_7;
    logic [1:0]  quadrant7;
    logic [15:0] tap_m1_7;

    sloc_clock_gate u_gate7 (
        .clk         (clk),
        .enable      (valid6),
        .test_enable (scan_en),
        .gated_clk   (clk7)
    );

    always_ff @(posedge clk7) begin
        bin7_a0   <= bin6_a0;
        bin7_a1   <= bin6_a1;
        idx7      <= idx6;
        live7     <= live6;
        emit7     <= emit6;
        sym7      <= sym6;
        peer7     <= peer6;
        ts7       <= ts6;
        shift0_7  <= shift0_6;
        shift1_7  <= shift1_6;
        quadrant7 <= quadrant6;
        tap_m1_7  <= tap_m1_6;
    end

    // EDGE 8 WINDOW AND CENTRE TERM

    logic        clk8;
    logic [31:0] bin8_a0;
    logic [31:0] bin8_a1;
    logic [10:0] idx8;
    logic        live8;
    logic [3:0]  sym8;
    logic [4:0]  peer8;
    logic [4:0]  ts8;
    logic [5:0]  shift0_8;
    logic [5:0]  shift1_8;
    logic [15:0] tap_m1_8;

    sloc_clock_gate u_gate8 (
        .clk         (clk),
        .enable      (valid7),
        .test_enable (scan_en),
        .gated_clk   (clk8)
    );

    always_ff @(posedge clk8) begin
        bin8_a0   <= bin7_a0;
        bin8_a1   <= bin7_a1;
        idx8      <= idx7;
        live8     <= live7;
        sym8      <= sym7;
        peer8     <= peer7;
        ts8       <= ts7;
        shift0_8  <= shift0_7;
        shift1_8  <= shift1_7;
        quadrant8 <= quadrant7;
        tap_m1_8  <= tap_m1_7;
    end

    assign unmapped8 = peer8[4];
    assign centre_a0 = bin8_a0;
    assign centre_a1 = bin8_a1;

    // EDGE 9 WINDOW AND METADATA

    logic        clk9;
    logic [10:0] idx9;
    logic        live9;
    logic [3:0]  sym9;
    logic [4:0]  peer9;
    logic [4:0]  ts9;
    logic [5:0]  shift0_9;
    logic [5:0]  shift1_9;
    logic        valid8;
    logic        valid9;

    sloc_clock_gate u_gate9 (
        .clk         (clk),
        .enable      (valid8),
        .test_enable (scan_en),
        .gated_clk   (clk9)
    );

    always_ff @(posedge clk9) begin
        idx9     <= idx8;
        live9    <= live8;
        sym9     <= sym8;
        peer9    <= peer8;
        ts9      <= ts8;
        shift0_9 <= shift0_8;
        shift1_9 <= shift1_8;
    end

    // WINDOW CHECKS
    // A neighbour counts only if it is a bin of the centre's stream with exactly index k + d.

    logic [11:0] centre_idx;
    logic        hit_m1;
    logic        hit_p1;
    logic        right_done;
    logic        send7;
    logic        credit7;

    assign centre_idx = {1'b0, idx7};
    assign hit_m1     = valid8 & (live8 == live7) & ({1'b0, idx8} + 12'd1 == centre_idx);
    assign hit_p1     = valid6 & (live6 == live7) & ({1'b0, idx6} == centre_idx + 12'd1);

    if (NTAPS == 2) begin : g_two
        logic [31:0] bin9_a0;
        logic [31:0] bin9_a1;
        logic [15:0] tap_m2_6;
        logic [15:0] tap_m2_7;
        logic [15:0] tap_m2_8;
        logic [15:0] tap_m2_9;
        logic        hit_m2;
        logic        hit_p2;

        always_ff @(posedge clk6)
            tap_m2_6 <= p5_tap_m2;

        always_ff @(posedge clk7)
            tap_m2_7 <= tap_m2_6;

        always_ff @(posedge clk8)
            tap_m2_8 <= tap_m2_7;

        always_ff @(posedge clk9) begin
            bin9_a0  <= bin8_a0;
            bin9_a1  <= bin8_a1;
            tap_m2_9 <= tap_m2_8;
        end

        assign hit_m2 = valid9 & (live9 == live7) & ({1'b0, idx9} + 12'd2 == centre_idx);
        assign hit_p2 = p5_valid & (p5_live == live7) & ({1'b0, p5_idx} == centre_idx + 12'd2);

        assign neighbour_a0  = {p5_a0, bin6_a0, bin8_a0, bin9_a0};
        assign neighbour_a1  = {p5_a1, bin6_a1, bin8_a1, bin9_a1};
        assign neighbour_tap = {p5_tap_p2, tap_p1_6, tap_m1_8, tap_m2_9};
        assign neighbour_hit = {hit_p2, hit_p1, hit_m1, hit_m2};

        assign right_done = (hit_p1 | centre_idx == LAST_IDX) & (hit_p2 | centre_idx >= LAST_IDX - 12'd1);
    end else begin : g_one
        logic unused;

        assign unused = &{1'b0, p5_tap_m2, p5_tap_p2};

        assign neighbour_a0  = {bin6_a0, bin8_a0};
        assign neighbour_a1  = {bin6_a1, bin8_a1};
        assign neighbour_tap = {tap_p1_6, tap_m1_8};
        assign neighbour_hit = {hit_p1, hit_m1};

        assign right_done = hit_p1 | centre_idx == LAST_IDX;
    end

    // A drained bin with a right neighbour missing is not sent and returns its queue credit instead.
    assign send7   = valid7 & (live7 | (emit7 & right_done));
    assign credit7 = valid7 & ~live7 & emit7 & ~right_done;

    // EDGES 10 AND 11 METADATA

    logic        clk10;
    logic        clk11;
    logic [10:0] idx10;
    logic        live10;
    logic [3:0]  sym10;
    logic [4:0]  peer10;
    logic [4:0]  ts10;
    logic [10:0] idx11;
    logic        live11;
    logic [3:0]  sym11;
    logic [4:0]  peer11;
    logic [4:0]  ts11;

    sloc_clock_gate u_gate10 (
        .clk         (clk),
        .enable      (send9),
        .test_enable (scan_en),
        .gated_clk   (clk10)
    );

    always_ff @(posedge clk10) begin
        idx10     <= idx9;
        live10    <= live9;
        sym10     <= sym9;
        peer10    <= peer9;
        ts10      <= ts9;
        shift0_10 <= shift0_9;
        shift1_10 <= shift1_9;
    end

    sloc_clock_gate u_gate11 (
        .clk         (clk),
        .enable      (send10),
        .test_enable (scan_en),
        .gated_clk   (clk11)
    );

    always_ff @(posedge clk11) begin
        idx11  <= idx10;
        live11 <= live10;
        sym11  <= sym10;
        peer11 <= peer10;
        ts11   <= ts10;
    end

    // EDGE 12 LANE METADATA

    logic clk12;

    sloc_clock_gate u_gate12 (
        .clk         (clk),
        .enable      (send11),
        .test_enable (scan_en),
        .gated_clk   (clk12)
    );

    always_ff @(posedge clk12) begin
        lane_live <= live11;
        lane_idx  <= idx11;
        lane_sym  <= sym11;
        lane_peer <= peer11;
        lane_ts   <= ts11;
    end

    // VALID, SEND AND CREDIT BITS

    logic clk_ctrl;
    logic credit8;
    logic credit9;
    logic credit10;
    logic credit11;
    logic busy;

    assign busy = valid6 | valid7 | valid8 | valid9
                | send8 | send9 | send10 | send11 | lane_valid
                | credit8 | credit9 | credit10 | credit11 | lane_credit;

    sloc_clock_gate u_gate_ctrl (
        .clk         (clk),
        .enable      (p5_valid | busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_ctrl)
    );

    always_ff @(posedge clk_ctrl) begin
        if (!rst_n) begin
            valid6      <= 1'b0;
            valid7      <= 1'b0;
            valid8      <= 1'b0;
            valid9      <= 1'b0;
            send8       <= 1'b0;
            send9       <= 1'b0;
            send10      <= 1'b0;
            send11      <= 1'b0;
            lane_valid  <= 1'b0;
            credit8     <= 1'b0;
            credit9     <= 1'b0;
            credit10    <= 1'b0;
            credit11    <= 1'b0;
            lane_credit <= 1'b0;
        end else begin
            valid6      <= p5_valid;
            valid7      <= valid6;
            valid8      <= valid7;
            valid9      <= valid8;
            send8       <= send7;
            send9       <= send8;
            send10      <= send9;
            send11      <= send10;
            lane_valid  <= send11;
            credit8     <= credit7;
            credit9     <= credit8;
            credit10    <= credit9;
            credit11    <= credit10;
            lane_credit <= credit11;
        end
    end

endmodule
