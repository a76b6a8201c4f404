// Sine-table macro wrapper, 256 words of 32 bits.
module sloc_sram_256x32 (
    input  logic        clk,
    input  logic        block,          // test mode or reset
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce & ~block),
        .we_in   (we & ~block),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
