// Complex product of an 8-bit canceller tap and a 16-bit bin.
module sloc_cmul_tap (
    input  logic [15:0] tap,            // real [7:0], imaginary [15:8]
    input  logic [31:0] bin,            // I [15:0], Q [31:16]
    output logic [24:0] product_re,
    output logic [24:0] product_im
);

    logic signed [7:0]  tap_re;
    logic signed [7:0]  tap_im;
    logic signed [15:0] bin_re;
    logic signed [15:0] bin_im;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;

    assign tap_re = tap[7:0];
    assign tap_im = tap[15:8];
    assign bin_re = bin[15:0];
    assign bin_im = bin[31:16];

    assign sum_re = tap_re * bin_re - tap_im * bin_im;
    assign sum_im = tap_re * bin_im + tap_im * bin_re;

    assign product_re = sum_re;
    assign product_im = sum_im;

endmodule
