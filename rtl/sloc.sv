// NR-V2X sidelink per-peer offset compensator.
module sloc #(
    parameter int NTAPS = 2
) (
    input  logic        in_valid,
    input  logic        in_cfg,
    input  logic        in_sos,
    input  logic [10:0] in_idx,
    input  logic [3:0]  in_exp0,
    input  logic [3:0]  in_exp1,
    input  logic [31:0] in_a0,
    input  logic [31:0] in_a1,
    output logic        out_valid,
    input  logic        out_ready,
    output logic        out_live,
    output logic        out_cfg,
    output logic [3:0]  out_sym,
    output logic [4:0]  out_peer,
    output logic [10:0] out_idx,
    output logic [31:0] out_a0,
    output logic [31:0] out_a1,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Macro enables are held low in scan test and in reset.
    logic block;

    assign block    = test_mode | ~rst_n;
    assign scan_out = 8'd0;

    // INGRESS AND COMMAND STAGE

    logic        est_ready;
    logic        est_ready_next;
    logic        live_page;
    logic        slot_start;
    logic        discard_all;
    logic        drain_start;
    logic [1:0]  drain_cmd_buf;
    logic        drain_cmd_page;
    logic        buf_free;
    logic        beat_present;
    logic        sym_open;
    logic        cmd_valid;
    logic [10:0] cmd_addr;
    logic [3:0]  cmd_opcode;
    logic [3:0]  sym_count;
    logic        cap_start;
    logic        cap_end;
    logic        cap_abort;
    logic [3:0]  cap_sym;
    logic [3:0]  cap_exp0;
    logic [3:0]  cap_exp1;
    logic        proto_err;
    logic        sym_dropped;
    logic        store_sym_we;
    logic [3:0]  store_sym;
    logic        r2_live;
    logic        r2_cfg;
    logic        r2_cap;
    logic [10:0] r2_idx;
    logic [6:0]  r2_rb;
    logic [3:0]  r2_sym;
    logic [3:0]  r2_exp0;
    logic [3:0]  r2_exp1;
    logic        r2_page;
    logic [4:0]  r2_ts;
    logic [31:0] r2_a0;
    logic [31:0] r2_a1;
    logic [4:0]  cycle;
    logic        live_take;
    logic        live_pend_next;

    sloc_ingress u_ingress (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (in_valid),
        .in_cfg         (in_cfg),
        .in_sos         (in_sos),
        .in_idx         (in_idx),
        .in_exp0        (in_exp0),
        .in_exp1        (in_exp1),
        .in_a0          (in_a0),
        .in_a1          (in_a1),
        .est_ready      (est_ready),
        .est_ready_next (est_ready_next),
        .live_page      (live_page),
        .slot_start     (slot_start),
        .buf_free       (buf_free),
        .beat_present   (beat_present),
        .sym_open       (sym_open),
        .cmd_valid      (cmd_valid),
        .cmd_addr       (cmd_addr),
        .cmd_opcode     (cmd_opcode),
        .sym_count      (sym_count),
        .cap_start      (cap_start),
        .cap_end        (cap_end),
        .cap_abort      (cap_abort),
        .cap_sym        (cap_sym),
        .cap_exp0       (cap_exp0),
        .cap_exp1       (cap_exp1),
        .proto_err      (proto_err),
        .sym_dropped    (sym_dropped),
        .store_sym_we   (store_sym_we),
        .store_sym      (store_sym),
        .r2_live        (r2_live),
        .r2_cfg         (r2_cfg),
        .r2_cap         (r2_cap),
        .r2_idx         (r2_idx),
        .r2_rb          (r2_rb),
        .r2_sym         (r2_sym),
        .r2_exp0        (r2_exp0),
        .r2_exp1        (r2_exp1),
        .r2_page        (r2_page),
        .r2_ts          (r2_ts),
        .r2_a0          (r2_a0),
        .r2_a1          (r2_a1),
        .cycle          (cycle),
        .live_take      (live_take),
        .live_pend_next (live_pend_next)
    );

    // CONFIGURATION AND REGISTERS

    logic [5:0]  buf_state;
    logic        drain_run;
    logic [1:0]  drain_buf;
    logic        drain_page;
    logic        drain_done;
    logic [3:0]  drain_sym;
    logic [3:0]  slot_exp0;
    logic [3:0]  slot_exp1;
    logic        lane_valid;
    logic        lane_live;
    logic [10:0] lane_idx;
    logic [3:0]  lane_sym;
    logic [4:0]  lane_peer;
    logic [4:0]  lane_ts;
    logic [31:0] lane_a0;
    logic [31:0] lane_a1;
    logic        lane_sat0;
    logic        lane_sat1;
    logic        lane_credit;
    logic        live_late;
    logic        live_dropped;
    logic        drained_sent;
    logic        resp_valid;
    logic [3:0]  resp_code;
    logic [10:0] resp_idx;
    logic [31:0] resp_data;
    logic        resp_pop;
    logic        event_valid;
    logic [6:0]  event_mask;
    logic [3:0]  last_store_sym;
    logic        event_take;
    logic        done_valid;
    logic [1:0]  done_buf;
    logic [3:0]  done_sym;
    logic        done_take;

    sloc_cfg u_cfg (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_addr       (cmd_addr),
        .cmd_opcode     (cmd_opcode),
        .est_ready      (est_ready),
        .est_ready_next (est_ready_next),
        .live_page      (live_page),
        .slot_start     (slot_start),
        .discard_all    (discard_all),
        .drain_start    (drain_start),
        .drain_cmd_buf  (drain_cmd_buf),
        .drain_cmd_page (drain_cmd_page),
        .buf_state      (buf_state),
        .drain_run      (drain_run),
        .drain_buf      (drain_buf),
        .drain_page     (drain_page),
        .sym_count      (sym_count),
        .slot_exp0      (slot_exp0),
        .slot_exp1      (slot_exp1),
        .proto_err      (proto_err),
        .sym_dropped    (sym_dropped),
        .cap_abort      (cap_abort),
        .store_sym_we   (store_sym_we),
        .store_sym      (store_sym),
        .lane_valid     (lane_valid),
        .lane_sat0      (lane_sat0),
        .lane_sat1      (lane_sat1),
        .live_late      (live_late),
        .live_dropped   (live_dropped),
        .drain_done     (drain_done),
        .drain_sym      (drain_sym),
        .resp_valid     (resp_valid),
        .resp_code      (resp_code),
        .resp_idx       (resp_idx),
        .resp_data      (resp_data),
        .resp_pop       (resp_pop),
        .event_valid    (event_valid),
        .event_mask     (event_mask),
        .last_store_sym (last_store_sym),
        .event_take     (event_take),
        .done_valid     (done_valid),
        .done_buf       (done_buf),
        .done_sym       (done_sym),
        .done_take      (done_take)
    );

    // SYMBOL STORE

    logic        d2_valid;
    logic        d2_emit;
    logic [10:0] d2_idx;
    logic [6:0]  d2_rb;
    logic [31:0] d2_a0;
    logic [31:0] d2_a1;
    logic [3:0]  drain_exp0;
    logic [3:0]  drain_exp1;

    sloc_store #(
        .NTAPS (NTAPS)
    ) u_store (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .block          (block),
        .cap_start      (cap_start),
        .cap_end        (cap_end),
        .cap_abort      (cap_abort),
        .cap_sym        (cap_sym),
        .cap_exp0       (cap_exp0),
        .cap_exp1       (cap_exp1),
        .buf_free       (buf_free),
        .discard_all    (discard_all),
        .drain_start    (drain_start),
        .drain_cmd_buf  (drain_cmd_buf),
        .drain_cmd_page (drain_cmd_page),
        .r2_cap         (r2_cap),
        .r2_idx         (r2_idx),
        .r2_a0          (r2_a0),
        .r2_a1          (r2_a1),
        .beat_present   (beat_present),
        .sym_open       (sym_open),
        .lane_credit    (lane_credit),
        .drained_sent   (drained_sent),
        .d2_valid       (d2_valid),
        .d2_emit        (d2_emit),
        .d2_idx         (d2_idx),
        .d2_rb          (d2_rb),
        .d2_a0          (d2_a0),
        .d2_a1          (d2_a1),
        .drain_sym      (drain_sym),
        .drain_exp0     (drain_exp0),
        .drain_exp1     (drain_exp1),
        .drain_page     (drain_page),
        .buf_state      (buf_state),
        .drain_run      (drain_run),
        .drain_buf      (drain_buf),
        .drain_done     (drain_done)
    );

    // MERGE, MAPS AND PEER TABLE

    logic        p5_valid;
    logic        p5_live;
    logic        p5_emit;
    logic [10:0] p5_idx;
    logic [3:0]  p5_sym;
    logic [4:0]  p5_peer;
    logic [5:0]  p5_shift0;
    logic [5:0]  p5_shift1;
    logic [4:0]  p5_ts;
    logic [31:0] p5_a0;
    logic [31:0] p5_a1;
    logic [91:0] p5_entry;
    logic        p5_sine_we;
    logic [7:0]  p5_sine_addr;
    logic [31:0] p5_sine_data;

    sloc_peer u_peer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .block        (block),
        .r2_live      (r2_live),
        .r2_cfg       (r2_cfg),
        .r2_idx       (r2_idx),
        .r2_rb        (r2_rb),
        .r2_sym       (r2_sym),
        .r2_exp0      (r2_exp0),
        .r2_exp1      (r2_exp1),
        .r2_page      (r2_page),
        .r2_ts        (r2_ts),
        .r2_a0        (r2_a0),
        .r2_a1        (r2_a1),
        .d2_valid     (d2_valid),
        .d2_emit      (d2_emit),
        .d2_idx       (d2_idx),
        .d2_rb        (d2_rb),
        .d2_a0        (d2_a0),
        .d2_a1        (d2_a1),
        .drain_sym    (drain_sym),
        .drain_exp0   (drain_exp0),
        .drain_exp1   (drain_exp1),
        .drain_page   (drain_page),
        .slot_exp0    (slot_exp0),
        .slot_exp1    (slot_exp1),
        .p5_valid     (p5_valid),
        .p5_live      (p5_live),
        .p5_emit      (p5_emit),
        .p5_idx       (p5_idx),
        .p5_sym       (p5_sym),
        .p5_peer      (p5_peer),
        .p5_shift0    (p5_shift0),
        .p5_shift1    (p5_shift1),
        .p5_ts        (p5_ts),
        .p5_a0        (p5_a0),
        .p5_a1        (p5_a1),
        .p5_entry     (p5_entry),
        .p5_sine_we   (p5_sine_we),
        .p5_sine_addr (p5_sine_addr),
        .p5_sine_data (p5_sine_data)
    );

    // RAMP, TAP WINDOW AND LANES

    sloc_datapath #(
        .NTAPS (NTAPS)
    ) u_datapath (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .block        (block),
        .p5_valid     (p5_valid),
        .p5_live      (p5_live),
        .p5_emit      (p5_emit),
        .p5_idx       (p5_idx),
        .p5_sym       (p5_sym),
        .p5_peer      (p5_peer),
        .p5_shift0    (p5_shift0),
        .p5_shift1    (p5_shift1),
        .p5_ts        (p5_ts),
        .p5_a0        (p5_a0),
        .p5_a1        (p5_a1),
        .p5_entry     (p5_entry),
        .p5_sine_we   (p5_sine_we),
        .p5_sine_addr (p5_sine_addr),
        .p5_sine_data (p5_sine_data),
        .lane_valid   (lane_valid),
        .lane_live    (lane_live),
        .lane_idx     (lane_idx),
        .lane_sym     (lane_sym),
        .lane_peer    (lane_peer),
        .lane_ts      (lane_ts),
        .lane_a0      (lane_a0),
        .lane_a1      (lane_a1),
        .lane_sat0    (lane_sat0),
        .lane_sat1    (lane_sat1),
        .lane_credit  (lane_credit)
    );

    // EAST EDGE

    sloc_egress u_egress (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_valid     (lane_valid),
        .lane_live      (lane_live),
        .lane_idx       (lane_idx),
        .lane_sym       (lane_sym),
        .lane_peer      (lane_peer),
        .lane_ts        (lane_ts),
        .lane_a0        (lane_a0),
        .lane_a1        (lane_a1),
        .cycle          (cycle),
        .live_take      (live_take),
        .live_pend_next (live_pend_next),
        .resp_valid     (resp_valid),
        .resp_code      (resp_code),
        .resp_idx       (resp_idx),
        .resp_data      (resp_data),
        .resp_pop       (resp_pop),
        .event_valid    (event_valid),
        .event_mask     (event_mask),
        .last_store_sym (last_store_sym),
        .event_take     (event_take),
        .done_valid     (done_valid),
        .done_buf       (done_buf),
        .done_sym       (done_sym),
        .done_take      (done_take),
        .live_late      (live_late),
        .live_dropped   (live_dropped),
        .drained_sent   (drained_sent),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_live       (out_live),
        .out_cfg        (out_cfg),
        .out_sym        (out_sym),
        .out_peer       (out_peer),
        .out_idx        (out_idx),
        .out_a0         (out_a0),
        .out_a1         (out_a1)
    );

endmodule
