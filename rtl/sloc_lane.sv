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
    input  logic [5:0]              shift10,
    output logic [31:0]             lane_bin,
    output logic                    lane_sat
);

    localparam int NEIGHBOURS = 2 * NTAPS;

    // EDGE 8 TAP PRODUCTS
    // A neighbour that is absent, of another stream or not adjacent is zeroed here.

    logic               clk8;
    logic signed [23:0] product8_rr [NEIGHBOURS];
    logic signed [23:0] product8_ii [NEIGHBOURS];
    logic signed [23:0] product8_ri [NEIGHBOURS];
    logic signed [23:0] product8_ir [NEIGHBOURS];

    sloc_clock_gate u_gate8 (
        .clk         (clk),
        .enable      (valid7),
        .test_enable (scan_en),
        .gated_clk   (clk8)
    );

    for (genvar n = 0; n < NEIGHBOURS; n++) begin : g_neighbour
        logic signed [7:0]  tap_re;
        logic signed [7:0]  tap_im;
        logic signed [15:0] bin_re;
        logic signed [15:0] bin_im;

        assign tap_re = neighbour_tap[16*n +: 8];
        assign tap_im = neighbour_tap[16*n+8 +: 8];
        assign bin_re = neighbour_bin[32*n +: 16];
        assign bin_im = neighbour_bin[32*n+16 +: 16];

        always_ff @(posedge clk8) begin
            product8_rr[n] <= neighbour_hit[n] ? tap_re * bin_re : 24'sd0;
            product8_ii[n] <= neighbour_hit[n] ? tap_im * bin_im : 24'sd0;
            product8_ri[n] <= neighbour_hit[n] ? tap_re * bin_im : 24'sd0;
            product8_ir[n] <= neighbour_hit[n] ? tap_im * bin_re : 24'sd0;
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
            sum_re = sum_re - 27'(product8_rr[n]) + 27'(product8_ii[n]);
            sum_im = sum_im - 27'(product8_ri[n]) - 27'(product8_ir[n]);
        end
    end

    always_ff @(posedge clk9) begin
        y9_re <= sum_re;
        y9_im <= sum_im;
    end

    // EDGE 10 ROTATOR PARTIAL PRODUCTS
    // Each 27 x 17 product is registered as two halves, split at bit 8 of the factor, to fit the cycle.

    logic               clk10;
    logic signed [8:0]  factor_re_high;
    logic signed [8:0]  factor_re_low;
    logic signed [8:0]  factor_im_high;
    logic signed [8:0]  factor_im_low;
    logic signed [35:0] product10_rr_high;
    logic signed [34:0] product10_rr_low;
    logic signed [35:0] product10_ii_high;
    logic signed [34:0] product10_ii_low;
    logic signed [35:0] product10_ri_high;
    logic signed [34:0] product10_ri_low;
    logic signed [35:0] product10_ir_high;
    logic signed [34:0] product10_ir_low;

    assign factor_re_high = factor_re[16:8];
    assign factor_re_low  = {1'b0, factor_re[7:0]};
    assign factor_im_high = factor_im[16:8];
    assign factor_im_low  = {1'b0, factor_im[7:0]};

    sloc_clock_gate u_gate10 (
        .clk         (clk),
        .enable      (send9),
        .test_enable (scan_en),
        .gated_clk   (clk10)
    );

    always_ff @(posedge clk10) begin
        product10_rr_high <= y9_re * factor_re_high;
        product10_rr_low  <= y9_re * factor_re_low;
        product10_ii_high <= y9_im * factor_im_high;
        product10_ii_low  <= y9_im * factor_im_low;
        product10_ri_high <= y9_re * factor_im_high;
        product10_ri_low  <= y9_re * factor_im_low;
        product10_ir_high <= y9_im * factor_re_high;
        product10_ir_low  <= y9_im * factor_re_low;
    end

    // EDGE 11 ROTATOR SUM
    // The normalizer's rounding constant is added here with the partial products.
    // The sum cannot wrap, because a 27-bit y times a 17-bit factor stays within 2^42.

    logic               clk11;
    logic signed [43:0] half;
    logic signed [43:0] sum11_re;
    logic signed [43:0] sum11_im;
    logic signed [43:0] rounded11_re;
    logic signed [43:0] rounded11_im;
    logic [5:0]         shift11;

    assign half     = 44'sd1 <<< (shift10 - 6'd1);
    assign sum11_re = ((44'(product10_rr_high) - 44'(product10_ii_high)) <<< 8) + 44'(product10_rr_low) - 44'(product10_ii_low);
    assign sum11_im = ((44'(product10_ri_high) + 44'(product10_ir_high)) <<< 8) + 44'(product10_ri_low) + 44'(product10_ir_low);

    sloc_clock_gate u_gate11 (
        .clk         (clk),
        .enable      (send10),
        .test_enable (scan_en),
        .gated_clk   (clk11)
    );

    always_ff @(posedge clk11) begin
        rounded11_re <= sum11_re + half;
        rounded11_im <= sum11_im + half;
        shift11      <= shift10;
    end

    // EDGE 12 NORMALIZER

    logic        clk12;
    logic [15:0] out_re;
    logic [15:0] out_im;
    logic        clip_re;
    logic        clip_im;

    sloc_normalizer u_norm_re (
        .rounded (rounded11_re),
        .shift   (shift11),
        .result  (out_re),
        .clipped (clip_re)
    );

    sloc_normalizer u_norm_im (
        .rounded (rounded11_im),
        .shift   (shift11),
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
