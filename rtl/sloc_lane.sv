// One antenna's canceller, rotator and normalizer, edges 8 to 12.
module sloc_lane #(
    parameter int NTAPS = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    valid7,
    input  logic                    send8,
    input  logic                    send9,
    input  logic                    send10,
    input  logic                    send11,
    input  logic [2*NTAPS*32-1:0]   neighbour_bin,  // d = -NTAPS .. -1, +1 .. +NTAPS
    input  logic [2*NTAPS*16-1:0]   neighbour_tap,
    input  logic [2*NTAPS-1:0]      neighbour_hit,
    input  logic [31:0]             centre_bin,     // bin k at stage 8
    input  logic signed [16:0]      factor_re,      // stage 9
    input  logic signed [16:0]      factor_im,
    input  logic [5:0]              shift,          // stage 11
    output logic [31:0]             lane_bin,
    output logic                    lane_sat
);

    localparam int NEIGHBOURS = 2 * NTAPS;

    // EDGE 8 TAP PRODUCTS
    // A neighbour that is absent, of another stream or not adjacent is zeroed here.

    logic        clk8;
    logic [24:0] term_re [NEIGHBOURS];
    logic [24:0] term_im [NEIGHBOURS];
    logic [24:0] product8_re [NEIGHBOURS];
    logic [24:0] product8_im [NEIGHBOURS];

    sloc_clock_gate u_gate8 (
        .clk         (clk),
        .enable      (valid7),
        .test_enable (scan_en),
        .gated_clk   (clk8)
    );

    for (genvar n = 0; n < NEIGHBOURS; n++) begin : g_neighbour
        sloc_cmul_tap u_cmul (
            .tap        (neighbour_tap[16*n +: 16]),
            .bin        (neighbour_bin[32*n +: 32]),
            .product_re (term_re[n]),
            .product_im (term_im[n])
        );

        always_ff @(posedge clk8) begin
            product8_re[n] <= neighbour_hit[n] ? term_re[n] : 25'd0;
            product8_im[n] <= neighbour_hit[n] ? term_im[n] : 25'd0;
        end
    end

    // EDGE 9 CANCELLER SUM

    logic               clk9;
    logic signed [26:0] sum_re;
    logic signed [26:0] sum_im;
    logic signed [26:0] y9_re;
    logic signed [26:0] y9_im;

    sloc_clock_gate u_gate9 (
        .clk         (clk),
        .enable      (send8),
        .test_enable (scan_en),
        .gated_clk   (clk9)
    );

    always_comb begin
        sum_re = {{3{centre_bin[15]}}, centre_bin[15:0], 8'd0};
        sum_im = {{3{centre_bin[31]}}, centre_bin[31:16], 8'd0};
        for (int n = 0; n < NEIGHBOURS; n++) begin
            sum_re = sum_re - {{2{product8_re[n][24]}}, product8_re[n]};
            sum_im = sum_im - {{2{product8_im[n][24]}}, product8_im[n]};
        end
    end

    always_ff @(posedge clk9) begin
        y9_re <= sum_re;
        y9_im <= sum_im;
    end

    // EDGE 10 ROTATOR PRODUCTS

    logic               clk10;
    logic signed [42:0] product10_rr;
    logic signed [42:0] product10_ii;
    logic signed [42:0] product10_ri;
    logic signed [42:0] product10_ir;

    sloc_clock_gate u_gate10 (
        .clk         (clk),
        .enable      (send9),
        .test_enable (scan_en),
        .gated_clk   (clk10)
    );

    always_ff @(posedge clk10) begin
        product10_rr <= y9_re * factor_re;
        product10_ii <= y9_im * factor_im;
        product10_ri <= y9_re * factor_im;
        product10_ir <= y9_im * factor_re;
    end

    // EDGE 11 ROTATOR SUM

    logic               clk11;
    logic signed [43:0] z11_re;
    logic signed [43:0] z11_im;

    sloc_clock_gate u_gate11 (
        .clk         (clk),
        .enable      (send10),
        .test_enable (scan_en),
        .gated_clk   (clk11)
    );

    always_ff @(posedge clk11) begin
        z11_re <= product10_rr - product10_ii;
        z11_im <= product10_ri + product10_ir;
    end

    // EDGE 12 NORMALIZER

    logic        clk12;
    logic [15:0] out_re;
    logic [15:0] out_im;
    logic        clip_re;
    logic        clip_im;

    sloc_normalizer u_norm_re (
        .value   (z11_re),
        .shift   (shift),
        .result  (out_re),
        .clipped (clip_re)
    );

    sloc_normalizer u_norm_im (
        .value   (z11_im),
        .shift   (shift),
        .result  (out_im),
        .clipped (clip_im)
    );

    // The saturation flag is reset and must clear after its bin has left, which keeps this gate open one more cycle.
    sloc_clock_gate u_gate12 (
        .clk         (clk),
        .enable      (send11 | lane_sat | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk12)
    );

    always_ff @(posedge clk12) begin
        if (!rst_n)
            lane_sat <= 1'b0;
        else
            lane_sat <= send11 & (clip_re | clip_im);
    end

    always_ff @(posedge clk12) begin
        lane_bin <= {out_im, out_re};
    end

endmodule
