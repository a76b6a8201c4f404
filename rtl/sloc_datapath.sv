// Datapath from the peer lookup to the lanes' outputs, edges 6 to 12.
module sloc_datapath #(
    parameter int NTAPS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        block,
    input  logic        p5_valid,
    input  logic        p5_live,
    input  logic        p5_emit,
    input  logic [10:0] p5_idx,
    input  logic [3:0]  p5_sym,
    input  logic [4:0]  p5_peer,
    input  logic [5:0]  p5_shift0,
    input  logic [5:0]  p5_shift1,
    input  logic [4:0]  p5_ts,
    input  logic [31:0] p5_a0,
    input  logic [31:0] p5_a1,
    input  logic [91:0] p5_entry,
    input  logic        p5_sine_we,
    input  logic [7:0]  p5_sine_addr,
    input  logic [31:0] p5_sine_data,
    output logic        lane_valid,
    output logic        lane_live,
    output logic [10:0] lane_idx,
    output logic [3:0]  lane_sym,
    output logic [4:0]  lane_peer,
    output logic [4:0]  lane_ts,
    output logic [31:0] lane_a0,
    output logic [31:0] lane_a1,
    output logic        lane_sat0,
    output logic        lane_sat1,
    output logic        lane_credit
);

    logic                  valid6;
    logic                  valid7;
    logic                  send8;
    logic                  send9;
    logic                  send10;
    logic                  send11;
    logic [1:0]            quadrant6;
    logic [1:0]            quadrant8;
    logic                  unmapped8;
    logic [16:0]           factor_re;
    logic [16:0]           factor_im;
    logic [2*NTAPS*32-1:0] neighbour_a0;
    logic [2*NTAPS*32-1:0] neighbour_a1;
    logic [2*NTAPS*16-1:0] neighbour_tap;
    logic [2*NTAPS-1:0]    neighbour_hit;
    logic [31:0]           centre_a0;
    logic [31:0]           centre_a1;
    logic [5:0]            shift0_10;
    logic [5:0]            shift1_10;

    // RAMP

    sloc_ramp u_ramp (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .block        (block),
        .p5_valid     (p5_valid),
        .p5_idx       (p5_idx),
        .p5_ramp      (p5_entry[27:0]),
        .p5_sine_we   (p5_sine_we),
        .p5_sine_addr (p5_sine_addr),
        .p5_sine_data (p5_sine_data),
        .valid6       (valid6),
        .valid7       (valid7),
        .send8        (send8),
        .quadrant8    (quadrant8),
        .unmapped8    (unmapped8),
        .quadrant6    (quadrant6),
        .factor_re    (factor_re),
        .factor_im    (factor_im)
    );

    // TAP WINDOW AND METADATA

    sloc_taps #(
        .NTAPS (NTAPS)
    ) u_taps (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .p5_valid    (p5_valid),
        .p5_live     (p5_live),
        .p5_emit     (p5_emit),
        .p5_idx      (p5_idx),
        .p5_sym      (p5_sym),
        .p5_peer     (p5_peer),
        .p5_shift0   (p5_shift0),
        .p5_shift1   (p5_shift1),
        .p5_ts       (p5_ts),
        .p5_a0       (p5_a0),
        .p5_a1       (p5_a1),
        .p5_taps     (p5_entry[91:28]),
        .quadrant6   (quadrant6),
        .valid6      (valid6),
        .valid7      (valid7),
        .send8       (send8),
        .send9       (send9),
        .send10      (send10),
        .send11      (send11),
        .quadrant8   (quadrant8),
        .unmapped8   (unmapped8),
        .neighbour_a0      (neighbour_a0),
        .neighbour_a1      (neighbour_a1),
        .neighbour_tap     (neighbour_tap),
        .neighbour_hit     (neighbour_hit),
        .centre_a0   (centre_a0),
        .centre_a1   (centre_a1),
        .shift0_10   (shift0_10),
        .shift1_10   (shift1_10),
        .lane_valid  (lane_valid),
        .lane_live   (lane_live),
        .lane_idx    (lane_idx),
        .lane_sym    (lane_sym),
        .lane_peer   (lane_peer),
        .lane_ts     (lane_ts),
        .lane_credit (lane_credit)
    );

    // LANES

    sloc_lane #(
        .NTAPS (NTAPS)
    ) u_lane0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid7     (valid7),
        .send8      (send8),
        .send9      (send9),
        .send10     (send10),
        .send11     (send11),
        .neighbour_bin    (neighbour_a0),
        .neighbour_tap    (neighbour_tap),
        .neighbour_hit    (neighbour_hit),
        .centre_bin (centre_a0),
        .factor_re  (factor_re),
        .factor_im  (factor_im),
        .shift10    (shift0_10),
        .lane_bin   (lane_a0),
        .lane_sat   (lane_sat0)
    );

    sloc_lane #(
        .NTAPS (NTAPS)
    ) u_lane1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .valid7     (valid7),
        .send8      (send8),
        .send9      (send9),
        .send10     (send10),
        .send11     (send11),
        .neighbour_bin    (neighbour_a1),
        .neighbour_tap    (neighbour_tap),
        .neighbour_hit    (neighbour_hit),
        .centre_bin (centre_a1),
        .factor_re  (factor_re),
        .factor_im  (factor_im),
        .shift10    (shift1_10),
        .lane_bin   (lane_a1),
        .lane_sat   (lane_sat1)
    );

endmodule
