// Phase ramp, sine table and rotation factor, edges 6 to 9.
module sloc_ramp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        block,
    input  logic        p5_valid,
    input  logic [10:0] p5_idx,
    input  logic [27:0] p5_ramp,        // entry bits [27:0]: start, step
    input  logic        p5_sine_we,
    input  logic [7:0]  p5_sine_addr,
    input  logic [31:0] p5_sine_data,
    input  logic        valid6,
    input  logic        valid7,
    input  logic        send8,
    input  logic [1:0]  quadrant8,
    input  logic        unmapped8,
    output logic [1:0]  quadrant6,
    output logic [16:0] factor_re,
    output logic [16:0] factor_im
);

    // EDGE 6 PHASE MULTIPLY-ADD

    logic        clk6;
    logic [13:0] step;
    logic [13:0] start;
    logic [13:0] phase_next;
    logic [13:4] phase6;
    logic        unused;

    assign step       = p5_ramp[13:0];
    assign start      = p5_ramp[27:14];
    assign phase_next = start + {3'd0, p5_idx} * step;
    assign unused     = &{1'b0, phase_next[3:0]};

    sloc_clock_gate u_gate6 (
        .clk         (clk),
        .enable      (p5_valid),
        .test_enable (scan_en),
        .gated_clk   (clk6)
    );

    always_ff @(posedge clk6) begin
        phase6 <= phase_next[13:4];
    end

    assign quadrant6 = phase6[13:12];

    // SINE-TABLE WRITE
    // The write takes the macro slot at edge 7 that a bin would read in, which keeps it in stream order.

    logic        clk_write;
    logic        sine_we6;
    logic [7:0]  sine_addr6;
    logic [31:0] sine_data6;

    sloc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (p5_sine_we | sine_we6 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_write)
    );

    always_ff @(posedge clk_write) begin
        if (!rst_n)
            sine_we6 <= 1'b0;
        else
            sine_we6 <= p5_sine_we;
    end

    always_ff @(posedge clk_write) begin
        sine_addr6 <= p5_sine_addr;
        sine_data6 <= p5_sine_data;
    end

    // EDGE 7 SINE-TABLE ADDRESS

    logic [31:0] sine_word;

    sloc_sram_256x32 u_sine (
        .clk   (clk),
        .block (block),
        .ce    (valid6 | sine_we6),
        .we    (sine_we6),
        .addr  (sine_we6 ? sine_addr6 : phase6[11:4]),
        .wdata (sine_data6),
        .rdata (sine_word)
    );

    // EDGE 8 SINE-TABLE READ DATA

    logic        clk8;
    logic [31:0] sine8;

    sloc_clock_gate u_gate8 (
        .clk         (clk),
        .enable      (valid7),
        .test_enable (scan_en),
        .gated_clk   (clk8)
    );

    always_ff @(posedge clk8) begin
        sine8 <= sine_word;
    end

    // EDGE 9 FACTOR UNFOLD

    logic        clk9;
    logic [16:0] cosine;
    logic [16:0] sine;
    logic [16:0] unfold_re;
    logic [16:0] unfold_im;

    assign cosine = {sine8[15], sine8[15:0]};
    assign sine   = {sine8[31], sine8[31:16]};

    always_comb begin
        case (quadrant8)
            2'd0: begin
                unfold_re = cosine;
                unfold_im = sine;
            end
            2'd1: begin
                unfold_re = -sine;
                unfold_im = cosine;
            end
            2'd2: begin
                unfold_re = -cosine;
                unfold_im = -sine;
            end
            default: begin
                unfold_re = sine;
                unfold_im = -cosine;
            end
        endcase
    end

    sloc_clock_gate u_gate9 (
        .clk         (clk),
        .enable      (send8),
        .test_enable (scan_en),
        .gated_clk   (clk9)
    );

    // An unmapped bin is not rotated.
    always_ff @(posedge clk9) begin
        factor_re <= unmapped8 ? 17'd16384 : unfold_re;
        factor_im <= unmapped8 ? 17'd0 : unfold_im;
    end

endmodule
