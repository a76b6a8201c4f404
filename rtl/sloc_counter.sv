// Saturating event counter, cleared only by reset.
module sloc_counter #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [1:0]       add,
    output logic [WIDTH-1:0] count
);

    logic             gated_clk;
    logic [WIDTH:0]   sum;

    sloc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((add != 2'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign sum = {1'b0, count} + {{(WIDTH - 1){1'b0}}, add};

    always_ff @(posedge gated_clk) begin
        if (!rst_n)
            count <= '0;
        else if (sum[WIDTH])
            count <= '1;
        else
            count <= sum[WIDTH-1:0];
    end

endmodule
