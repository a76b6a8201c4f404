// Merge of live, configuration and drained beats, subchannel maps, slot exponents and peer table.
module sloc_peer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        block,

    // LIVE AND CONFIGURATION BEATS AT EDGE 2
    input  logic        r2_live,
    input  logic        r2_cfg,
    input  logic [10:0] r2_idx,
    input  logic [6:0]  r2_rb,
    input  logic [3:0]  r2_sym,
    input  logic [3:0]  r2_exp0,
    input  logic [3:0]  r2_exp1,
    input  logic        r2_page,
    input  logic [4:0]  r2_ts,
    input  logic [31:0] r2_a0,
    input  logic [31:0] r2_a1,

    // DRAINED BINS
    input  logic        d2_valid,
    input  logic        d2_emit,
    input  logic [10:0] d2_idx,
    input  logic [6:0]  d2_rb,
    input  logic [31:0] d2_a0,
    input  logic [31:0] d2_a1,
    input  logic [3:0]  drain_sym,
    input  logic [3:0]  drain_exp0,
    input  logic [3:0]  drain_exp1,
    input  logic        drain_page,

    output logic [3:0]  slot_exp0,
    output logic [3:0]  slot_exp1,

    // EDGE 5 TO THE DATAPATH
    output logic        p5_valid,
    output logic        p5_live,
    output logic        p5_emit,
    output logic [10:0] p5_idx,
    output logic [3:0]  p5_sym,
    output logic [4:0]  p5_peer,
    output logic [5:0]  p5_shift0,
    output logic [5:0]  p5_shift1,
    output logic [4:0]  p5_ts,
    output logic [31:0] p5_a0,
    output logic [31:0] p5_a1,
    output logic [91:0] p5_entry,
    output logic        p5_sine_we,
    output logic [7:0]  p5_sine_addr,
    output logic [31:0] p5_sine_data
);

    localparam logic [3:0] OP_WR_PEER_LO = 4'h1;
    localparam logic [3:0] OP_WR_PEER_HI = 4'h2;
    localparam logic [3:0] OP_WR_SINE    = 4'h3;
    localparam logic [3:0] OP_WR_MAP     = 4'h4;
    localparam logic [3:0] OP_SET_EXP    = 4'h5;

    // EDGE 3 MERGE

    logic        r3_valid;
    logic        r3_cfg;
    logic        r3_live;
    logic        r3_emit;
    logic [10:0] r3_idx;
    logic [6:0]  r3_rb;
    logic [3:0]  r3_sym;
    logic [3:0]  r3_exp0;
    logic [3:0]  r3_exp1;
    logic        r3_page;
    logic [4:0]  r3_ts;
    logic [31:0] r3_a0;
    logic [31:0] r3_a1;
    logic        r3_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r3_valid <= 1'b0;
            r3_cfg   <= 1'b0;
        end else begin
            r3_valid <= r2_live | d2_valid;
            r3_cfg   <= r2_cfg;
        end
    end

    sloc_clock_gate u_gate_r3 (
        .clk         (clk),
        .enable      (r2_live | r2_cfg | d2_valid),
        .test_enable (scan_en),
        .gated_clk   (r3_clk)
    );

    always_ff @(posedge r3_clk) begin
        r3_live <= ~d2_valid;
        r3_emit <= d2_valid ? d2_emit : 1'b1;
        r3_idx  <= d2_valid ? d2_idx : r2_idx;
        r3_rb   <= d2_valid ? d2_rb : r2_rb;
        r3_sym  <= d2_valid ? drain_sym : r2_sym;
        r3_exp0 <= d2_valid ? drain_exp0 : r2_exp0;
        r3_exp1 <= d2_valid ? drain_exp1 : r2_exp1;
        r3_page <= d2_valid ? drain_page : r2_page;
        r3_ts   <= d2_valid ? 5'd0 : r2_ts;
        r3_a0   <= d2_valid ? d2_a0 : r2_a0;
        r3_a1   <= d2_valid ? d2_a1 : r2_a1;
    end

    // TABLE WRITES

    logic [3:0]  opcode;
    logic        map_we;
    logic        exp_we;
    logic        peer_lo_we;
    logic        peer_hi_we;
    logic        sine_we;
    logic [45:0] peer_data;

    assign opcode     = r3_a1[31:28];
    assign map_we     = r3_cfg & (opcode == OP_WR_MAP) & (r3_idx[6:0] <= 7'd105);
    assign exp_we     = r3_cfg & (opcode == OP_SET_EXP);
    assign peer_lo_we = r3_cfg & (opcode == OP_WR_PEER_LO);
    assign peer_hi_we = r3_cfg & (opcode == OP_WR_PEER_HI);
    assign sine_we    = r3_cfg & (opcode == OP_WR_SINE);
    assign peer_data  = {r3_a1[13:0], r3_a0};

    // SUBCHANNEL MAPS

    logic [4:0] map0 [106];
    logic [4:0] map1 [106];
    logic [4:0] map_entry;
    logic       map_clk;

    sloc_clock_gate u_gate_map (
        .clk         (clk),
        .enable      (map_we),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
        if (r3_idx[7])
            map1[r3_idx[6:0]] <= r3_a0[4:0];
        else
            map0[r3_idx[6:0]] <= r3_a0[4:0];
    end

    // Only bins look up the map, and their resource block is at most 105.
    always_comb begin
        if (r3_rb > 7'd105)
            map_entry = 5'd0;
        else if (r3_page)
            map_entry = map1[r3_rb];
        else
            map_entry = map0[r3_rb];
    end

    // SLOT EXPONENTS

    logic exp_clk;

    sloc_clock_gate u_gate_exp (
        .clk         (clk),
        .enable      (exp_we),
        .test_enable (scan_en),
        .gated_clk   (exp_clk)
    );

    always_ff @(posedge exp_clk) begin
        if (r3_idx[0])
            slot_exp1 <= r3_a0[3:0];
        else
            slot_exp0 <= r3_a0[3:0];
    end

    // EDGE 4 LOOKUP

    logic        r4_valid;
    logic        r4_sine;
    logic        r4_live;
    logic        r4_emit;
    logic        r4_mapped;
    logic [10:0] r4_idx;
    logic [3:0]  r4_sym;
    logic [3:0]  r4_peer;
    logic [5:0]  r4_shift0;
    logic [5:0]  r4_shift1;
    logic [4:0]  r4_ts;
    logic [31:0] r4_a0;
    logic [31:0] r4_a1;
    logic [3:0]  slot_exp;
    logic        r4_clk;

    assign slot_exp = r3_page ? slot_exp1 : slot_exp0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r4_valid <= 1'b0;
            r4_sine  <= 1'b0;
        end else begin
            r4_valid <= r3_valid;
            r4_sine  <= sine_we;
        end
    end

    sloc_clock_gate u_gate_r4 (
        .clk         (clk),
        .enable      (r3_valid | sine_we),
        .test_enable (scan_en),
        .gated_clk   (r4_clk)
    );

    // A sine-table beat rides in the index and antenna 0 fields.
    always_ff @(posedge r4_clk) begin
        r4_live   <= r3_live;
        r4_emit   <= r3_emit;
        r4_mapped <= map_entry[4];
        r4_idx    <= r3_idx;
        r4_sym    <= r3_sym;
        r4_peer   <= map_entry[4] ? map_entry[3:0] : 4'd0;
        r4_shift0 <= 6'd22 - {2'd0, r3_exp0} + {2'd0, slot_exp};
        r4_shift1 <= 6'd22 - {2'd0, r3_exp1} + {2'd0, slot_exp};
        r4_ts     <= r3_ts;
        r4_a0     <= r3_a0;
        r4_a1     <= r3_a1;
    end

    // PEER TABLE

    logic [4:0]  table_addr;
    logic        table_read;
    logic [45:0] entry_lo;
    logic [45:0] entry_hi;

    assign table_read = r3_valid & map_entry[4];
    assign table_addr = r3_cfg ? r3_idx[4:0] : {r3_page, map_entry[3:0]};

    sloc_sram_32x46 u_table_lo (
        .clk   (clk),
        .block (block),
        .ce    (table_read | peer_lo_we),
        .we    (peer_lo_we),
        .addr  (table_addr),
        .wdata (peer_data),
        .rdata (entry_lo)
    );

    sloc_sram_32x46 u_table_hi (
        .clk   (clk),
        .block (block),
        .ce    (table_read | peer_hi_we),
        .we    (peer_hi_we),
        .addr  (table_addr),
        .wdata (peer_data),
        .rdata (entry_hi)
    );

    // EDGE 5 REGISTERS

    logic p5_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p5_valid   <= 1'b0;
            p5_sine_we <= 1'b0;
        end else begin
            p5_valid   <= r4_valid;
            p5_sine_we <= r4_sine;
        end
    end

    sloc_clock_gate u_gate_p5 (
        .clk         (clk),
        .enable      (r4_valid | r4_sine),
        .test_enable (scan_en),
        .gated_clk   (p5_clk)
    );

    always_ff @(posedge p5_clk) begin
        p5_live   <= r4_live;
        p5_emit   <= r4_emit;
        p5_idx    <= r4_idx;
        p5_sym    <= r4_sym;
        p5_peer   <= {~r4_mapped, r4_peer};
        p5_shift0 <= r4_shift0;
        p5_shift1 <= r4_shift1;
        p5_ts     <= r4_ts;
        p5_a0     <= r4_a0;
        p5_a1     <= r4_a1;
        p5_entry  <= r4_mapped ? {entry_hi, entry_lo} : 92'd0;
    end

    assign p5_sine_addr = p5_idx[7:0];
    assign p5_sine_data = p5_a0;

endmodule
