diff --git a/rtl/sloc.sv b/rtl/sloc.sv
index 23813bf..da18be9 100644
--- a/rtl/sloc.sv
+++ b/rtl/sloc.sv
@@ -49,6 +49,7 @@ module sloc #(
     logic        cmd_valid;
     logic [10:0] cmd_addr;
     logic [3:0]  cmd_opcode;
+    logic [1:0]  cmd_comb;
     logic [3:0]  sym_count;
     logic        cap_start;
     logic        cap_end;
@@ -98,6 +99,7 @@ module sloc #(
         .cmd_valid      (cmd_valid),
         .cmd_addr       (cmd_addr),
         .cmd_opcode     (cmd_opcode),
+        .cmd_comb       (cmd_comb),
         .sym_count      (sym_count),
         .cap_start      (cap_start),
         .cap_end        (cap_end),
@@ -138,6 +140,7 @@ module sloc #(
     logic [3:0]  slot_exp1;
     logic        lane_valid;
     logic        lane_live;
+    logic        lane_rsrp;
     logic [10:0] lane_idx;
     logic [3:0]  lane_sym;
     logic [4:0]  lane_peer;
@@ -153,7 +156,7 @@ module sloc #(
     logic        resp_valid;
     logic [3:0]  resp_code;
     logic [10:0] resp_idx;
-    logic [31:0] resp_data;
+    logic [55:0] resp_data;
     logic        resp_pop;
     logic        event_valid;
     logic [6:0]  event_mask;
@@ -163,6 +166,9 @@ module sloc #(
     logic [1:0]  done_buf;
     logic [3:0]  done_sym;
     logic        done_take;
+    logic        rsrp_read;
+    logic [3:0]  rsrp_peer;
+    logic [55:0] rsrp_value;
 
     sloc_cfg u_cfg (
         .clk            (clk),
@@ -171,6 +177,7 @@ module sloc #(
         .cmd_valid      (cmd_valid),
         .cmd_addr       (cmd_addr),
         .cmd_opcode     (cmd_opcode),
+        .cmd_comb       (cmd_comb),
         .est_ready      (est_ready),
         .est_ready_next (est_ready_next),
         .live_page      (live_page),
@@ -179,6 +186,9 @@ module sloc #(
         .drain_start    (drain_start),
         .drain_cmd_buf  (drain_cmd_buf),
         .drain_cmd_page (drain_cmd_page),
+        .rsrp_read      (rsrp_read),
+        .rsrp_peer      (rsrp_peer),
+        .rsrp_value     (rsrp_value),
         .buf_state      (buf_state),
         .drain_run      (drain_run),
         .drain_buf      (drain_buf),
@@ -271,6 +281,7 @@ module sloc #(
     logic        p5_valid;
     logic        p5_live;
     logic        p5_emit;
+    logic        p5_rsrp;
     logic [10:0] p5_idx;
     logic [3:0]  p5_sym;
     logic [4:0]  p5_peer;
@@ -315,6 +326,7 @@ module sloc #(
         .p5_valid     (p5_valid),
         .p5_live      (p5_live),
         .p5_emit      (p5_emit),
+        .p5_rsrp      (p5_rsrp),
         .p5_idx       (p5_idx),
         .p5_sym       (p5_sym),
         .p5_peer      (p5_peer),
@@ -341,6 +353,7 @@ module sloc #(
         .p5_valid     (p5_valid),
         .p5_live      (p5_live),
         .p5_emit      (p5_emit),
+        .p5_rsrp      (p5_rsrp),
         .p5_idx       (p5_idx),
         .p5_sym       (p5_sym),
         .p5_peer      (p5_peer),
@@ -355,6 +368,7 @@ module sloc #(
         .p5_sine_data (p5_sine_data),
         .lane_valid   (lane_valid),
         .lane_live    (lane_live),
+        .lane_rsrp    (lane_rsrp),
         .lane_idx     (lane_idx),
         .lane_sym     (lane_sym),
         .lane_peer    (lane_peer),
@@ -410,4 +424,20 @@ module sloc #(
         .out_a1         (out_a1)
     );
 
+    // RECEIVED POWER
+
+    sloc_rsrp u_rsrp (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .scan_en    (scan_en),
+        .lane_valid (lane_valid),
+        .lane_rsrp  (lane_rsrp),
+        .lane_peer  (lane_peer[3:0]),
+        .lane_a0    (lane_a0),
+        .lane_a1    (lane_a1),
+        .read_clear (rsrp_read),
+        .read_peer  (rsrp_peer),
+        .read_value (rsrp_value)
+    );
+
 endmodule
diff --git a/rtl/sloc_cfg.sv b/rtl/sloc_cfg.sv
index 07bdba2..302b26f 100644
--- a/rtl/sloc_cfg.sv
+++ b/rtl/sloc_cfg.sv
@@ -8,6 +8,7 @@ module sloc_cfg (
     input  logic        cmd_valid,
     input  logic [10:0] cmd_addr,
     input  logic [3:0]  cmd_opcode,
+    input  logic [1:0]  cmd_comb,
     output logic        est_ready,
     output logic        est_ready_next,
     output logic        live_page,
@@ -16,6 +17,9 @@ module sloc_cfg (
     output logic        drain_start,
     output logic [1:0]  drain_cmd_buf,
     output logic        drain_cmd_page,
+    output logic        rsrp_read,
+    output logic [3:0]  rsrp_peer,
+    input  logic [55:0] rsrp_value,
 
     // STATUS SOURCES
     input  logic [5:0]  buf_state,
@@ -44,7 +48,7 @@ module sloc_cfg (
     output logic        resp_valid,
     output logic [3:0]  resp_code,
     output logic [10:0] resp_idx,
-    output logic [31:0] resp_data,
+    output logic [55:0] resp_data,
     input  logic        resp_pop,
     output logic        event_valid,
     output logic [6:0]  event_mask,
@@ -61,9 +65,12 @@ module sloc_cfg (
     localparam logic [3:0] OP_DRAIN      = 4'h8;
     localparam logic [3:0] OP_DISCARD    = 4'h9;
     localparam logic [3:0] OP_READ       = 4'hA;
+    localparam logic [3:0] OP_RSRP_CFG   = 4'hB;
+    localparam logic [3:0] OP_RSRP_READ  = 4'hC;
     localparam logic [3:0] OP_WR_MAP     = 4'h4;
 
     localparam logic [3:0] CODE_READ_DATA = 4'h1;
+    localparam logic [3:0] CODE_RSRP_DATA = 4'h4;
     localparam logic [3:0] CODE_ERROR     = 4'hE;
 
     localparam logic [1:0] BUF_FULL = 2'd2;
@@ -75,6 +82,7 @@ module sloc_cfg (
     logic       bad_map;
     logic       bad_read;
     logic       bad_drain;
+    logic       bad_comb;
     logic       refused;
     logic [3:0] reason;
     logic       read_ok;
@@ -90,13 +98,16 @@ module sloc_cfg (
         endcase
     end
 
-    assign bad_opcode    = opcode >= 4'hB;
+    assign bad_opcode    = opcode > OP_RSRP_READ;
     assign bad_map       = (opcode == OP_WR_MAP) & (cmd_addr[6:0] > 7'd105);
     assign bad_read      = (opcode == OP_READ) & (cmd_addr[3:0] > 4'hB);
     assign bad_drain     = (opcode == OP_DRAIN)
                          & (drain_run | (cmd_addr[1:0] == 2'd3) | (buf_sel_state != BUF_FULL));
-    assign refused       = bad_opcode | bad_map | bad_read | bad_drain;
+    assign bad_comb      = (opcode == OP_RSRP_CFG) & (cmd_comb == 2'd3);
+    assign refused       = bad_opcode | bad_map | bad_read | bad_drain | bad_comb;
     assign read_ok       = cmd_valid & (opcode == OP_READ) & ~bad_read;
+    assign rsrp_read     = cmd_valid & (opcode == OP_RSRP_READ);
+    assign rsrp_peer     = cmd_addr[3:0];
 
     always_comb begin
         if (bad_opcode)
@@ -219,7 +230,7 @@ module sloc_cfg (
 
     always_comb begin
         case (cmd_addr[3:0])
-            4'h0:    read_value = 32'h534C_0001;
+            4'h0:    read_value = 32'h534C_0002;
             4'h1:    read_value = status;
             4'h2:    read_value = {16'd0, count_protocol};
             4'h3:    read_value = {16'd0, count_dropped};
@@ -244,18 +255,32 @@ module sloc_cfg (
     logic [1:0]  resp_rd;
     logic [3:0]  resp_code_q [4];
     logic [10:0] resp_idx_q [4];
-    logic [31:0] resp_data_q [4];
+    logic [55:0] resp_data_q [4];
+    logic        answer;
     logic [3:0]  push_code;
     logic [10:0] push_idx;
-    logic [31:0] push_data;
+    logic [55:0] push_data;
     logic        resp_clk;
 
     assign resp_full  = (resp_count == 3'd4) & ~resp_pop;
-    assign resp_push  = cmd_valid & (refused | read_ok) & ~resp_full;
-    assign resp_drop  = cmd_valid & (refused | read_ok) & resp_full;
-    assign push_code  = refused ? CODE_ERROR : CODE_READ_DATA;
+    assign answer     = cmd_valid & (refused | read_ok | rsrp_read);
+    assign resp_push  = answer & ~resp_full;
+    assign resp_drop  = answer & resp_full;
     assign push_idx   = refused ? cmd_addr : {7'd0, cmd_addr[3:0]};
-    assign push_data  = refused ? {24'd0, reason, opcode} : read_value;
+
+    always_comb begin
+        if (refused) begin
+            push_code = CODE_ERROR;
+            push_data = {48'd0, reason, opcode};
+        end else if (opcode == OP_RSRP_READ) begin
+            push_code = CODE_RSRP_DATA;
+            push_data = rsrp_value;
+        end else begin
+            push_code = CODE_READ_DATA;
+            push_data = {24'd0, read_value};
+        end
+    end
+
     assign resp_valid = resp_count != 3'd0;
     assign resp_code  = resp_code_q[resp_rd];
     assign resp_idx   = resp_idx_q[resp_rd];
diff --git a/rtl/sloc_datapath.sv b/rtl/sloc_datapath.sv
index 5a0d91d..3be12f2 100644
--- a/rtl/sloc_datapath.sv
+++ b/rtl/sloc_datapath.sv
@@ -9,6 +9,7 @@ module sloc_datapath #(
     input  logic        p5_valid,
     input  logic        p5_live,
     input  logic        p5_emit,
+    input  logic        p5_rsrp,
     input  logic [10:0] p5_idx,
     input  logic [3:0]  p5_sym,
     input  logic [4:0]  p5_peer,
@@ -23,6 +24,7 @@ module sloc_datapath #(
     input  logic [31:0] p5_sine_data,
     output logic        lane_valid,
     output logic        lane_live,
+    output logic        lane_rsrp,
     output logic [10:0] lane_idx,
     output logic [3:0]  lane_sym,
     output logic [4:0]  lane_peer,
@@ -88,6 +90,7 @@ module sloc_datapath #(
         .p5_valid    (p5_valid),
         .p5_live     (p5_live),
         .p5_emit     (p5_emit),
+        .p5_rsrp     (p5_rsrp),
         .p5_idx      (p5_idx),
         .p5_sym      (p5_sym),
         .p5_peer     (p5_peer),
@@ -116,6 +119,7 @@ module sloc_datapath #(
         .shift1_10   (shift1_10),
         .lane_valid  (lane_valid),
         .lane_live   (lane_live),
+        .lane_rsrp   (lane_rsrp),
         .lane_idx    (lane_idx),
         .lane_sym    (lane_sym),
         .lane_peer   (lane_peer),
diff --git a/rtl/sloc_egress.sv b/rtl/sloc_egress.sv
index ec414a7..4497bd7 100644
--- a/rtl/sloc_egress.sv
+++ b/rtl/sloc_egress.sv
@@ -23,7 +23,7 @@ module sloc_egress (
     input  logic        resp_valid,
     input  logic [3:0]  resp_code,
     input  logic [10:0] resp_idx,
-    input  logic [31:0] resp_data,
+    input  logic [55:0] resp_data,
     output logic        resp_pop,
     input  logic        event_valid,
     input  logic [6:0]  event_mask,
@@ -199,7 +199,7 @@ module sloc_egress (
             next_ts   = lane_ts;
             next_beat = lane_beat;
         end else if (pick_resp)
-            next_beat = {resp_idx, 4'd0, 5'd0, resp_code, 28'd0, resp_data};
+            next_beat = {resp_idx, 4'd0, 5'd0, resp_code, 4'd0, resp_data};
         else if (pick_event)
             next_beat = {11'd0, last_store_sym, 5'd0, CODE_EVENT, 28'd0, 25'd0, event_mask};
         else if (pick_done)
diff --git a/rtl/sloc_ingress.sv b/rtl/sloc_ingress.sv
index 670df3b..7d0b673 100644
--- a/rtl/sloc_ingress.sv
+++ b/rtl/sloc_ingress.sv
@@ -25,6 +25,7 @@ module sloc_ingress (
     output logic        cmd_valid,       // configuration beat to execute
     output logic [10:0] cmd_addr,
     output logic [3:0]  cmd_opcode,
+    output logic [1:0]  cmd_comb,        // data[15:14], the comb of RSRP_CFG
     output logic [3:0]  sym_count,
 
     // SYMBOL EVENTS
@@ -113,6 +114,7 @@ module sloc_ingress (
     assign beat_present = r1_valid;
     assign cmd_addr     = r1_idx;
     assign cmd_opcode   = r1_a1[31:28];
+    assign cmd_comb     = r1_a0[15:14];
 
     // PROTOCOL CHECKS
 
diff --git a/rtl/sloc_peer.sv b/rtl/sloc_peer.sv
index b8264bf..df89aee 100644
--- a/rtl/sloc_peer.sv
+++ b/rtl/sloc_peer.sv
@@ -37,6 +37,7 @@ module sloc_peer (
     output logic        p5_valid,
     output logic        p5_live,
     output logic        p5_emit,
+    output logic        p5_rsrp,         // bin is measured for received power
     output logic [10:0] p5_idx,
     output logic [3:0]  p5_sym,
     output logic [4:0]  p5_peer,
@@ -56,6 +57,7 @@ module sloc_peer (
     localparam logic [3:0] OP_WR_SINE    = 4'h3;
     localparam logic [3:0] OP_WR_MAP     = 4'h4;
     localparam logic [3:0] OP_SET_EXP    = 4'h5;
+    localparam logic [3:0] OP_RSRP_CFG   = 4'hB;
 
     // EDGE 3 MERGE
 
@@ -113,6 +115,7 @@ module sloc_peer (
     logic        peer_lo_we;
     logic        peer_hi_we;
     logic        sine_we;
+    logic        rsrp_we;
     logic [45:0] peer_data;
 
     assign opcode     = r3_a1[31:28];
@@ -121,6 +124,7 @@ module sloc_peer (
     assign peer_lo_we = r3_cfg & (opcode == OP_WR_PEER_LO);
     assign peer_hi_we = r3_cfg & (opcode == OP_WR_PEER_HI);
     assign sine_we    = r3_cfg & (opcode == OP_WR_SINE);
+    assign rsrp_we    = r3_cfg & (opcode == OP_RSRP_CFG) & (r3_a0[15:14] != 2'd3);
     assign peer_data  = {r3_a1[13:0], r3_a0};
 
     // SUBCHANNEL MAPS
@@ -172,12 +176,53 @@ module sloc_peer (
             slot_exp0 <= r3_a0[3:0];
     end
 
+    // RECEIVED-POWER SELECTION
+    // The mask and comb are applied here and not at the lanes, so that RSRP_CFG acts in stream
+    // order like a map write. The verdict rides with the bin to the received-power unit.
+
+    logic [13:0] rsrp_mask;
+    logic [1:0]  rsrp_comb;
+    logic [15:0] sym_mask;
+    logic        comb_hit;
+    logic        measure;
+    logic        rsrp_clk;
+
+    sloc_clock_gate u_gate_rsrp (
+        .clk         (clk),
+        .enable      (rsrp_we | ~rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (rsrp_clk)
+    );
+
+    always_ff @(posedge rsrp_clk) begin
+        if (!rst_n) begin
+            rsrp_mask <= '0;
+            rsrp_comb <= '0;
+        end else begin
+            rsrp_mask <= r3_a0[13:0];
+            rsrp_comb <= r3_a0[15:14];
+        end
+    end
+
+    always_comb begin
+        case (rsrp_comb)
+            2'd0:    comb_hit = 1'b1;
+            2'd1:    comb_hit = ~r3_idx[0];
+            2'd2:    comb_hit = r3_idx[0];
+            default: comb_hit = 1'b0;
+        endcase
+    end
+
+    assign sym_mask = {2'd0, rsrp_mask};
+    assign measure  = map_entry[4] & sym_mask[r3_sym] & comb_hit;
+
     // EDGE 4 LOOKUP
 
     logic        r4_valid;
     logic        r4_sine;
     logic        r4_live;
     logic        r4_emit;
+    logic        r4_rsrp;
     logic        r4_mapped;
     logic [10:0] r4_idx;
     logic [3:0]  r4_sym;
@@ -213,6 +258,7 @@ module sloc_peer (
     always_ff @(posedge r4_clk) begin
         r4_live   <= r3_live;
         r4_emit   <= r3_emit;
+        r4_rsrp   <= measure;
         r4_mapped <= map_entry[4];
         r4_idx    <= r3_idx;
         r4_sym    <= r3_sym;
@@ -278,6 +324,7 @@ module sloc_peer (
     always_ff @(posedge p5_clk) begin
         p5_live   <= r4_live;
         p5_emit   <= r4_emit;
+        p5_rsrp   <= r4_rsrp;
         p5_idx    <= r4_idx;
         p5_sym    <= r4_sym;
         p5_peer   <= {~r4_mapped, r4_peer};
diff --git a/rtl/sloc_rsrp.sv b/rtl/sloc_rsrp.sv
new file mode 100644
index 0000000..213c130
--- /dev/null
+++ b/rtl/sloc_rsrp.sv
@@ -0,0 +1,185 @@
+// Per-peer received power of the corrected bins, edges 13 to 15, with read and clear.
+module sloc_rsrp (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        scan_en,
+
+    // LANES AT EDGE 12
+    input  logic        lane_valid,
+    input  logic        lane_rsrp,      // symbol mask, comb and mapped peer, judged at the map lookup
+    input  logic [3:0]  lane_peer,
+    input  logic [31:0] lane_a0,
+    input  logic [31:0] lane_a1,
+
+    // COMMAND STAGE
+    input  logic        read_clear,
+    input  logic [3:0]  read_peer,
+    output logic [55:0] read_value      // {count, sum}
+);
+
+    localparam int PEERS = 16;
+
+    // EDGE 13 SQUARES
+
+    logic               take;
+    logic               valid13;
+    logic               clk13;
+    logic signed [15:0] i0;
+    logic signed [15:0] q0;
+    logic signed [15:0] i1;
+    logic signed [15:0] q1;
+    logic [30:0]        square13_i0;
+    logic [30:0]        square13_q0;
+    logic [30:0]        square13_i1;
+    logic [30:0]        square13_q1;
+    logic [3:0]         peer13;
+
+    assign take = lane_valid & lane_rsrp;
+    assign i0   = lane_a0[15:0];
+    assign q0   = lane_a0[31:16];
+    assign i1   = lane_a1[15:0];
+    assign q1   = lane_a1[31:16];
+
+    sloc_clock_gate u_gate13 (
+        .clk         (clk),
+        .enable      (take),
+        .test_enable (scan_en),
+        .gated_clk   (clk13)
+    );
+
+    // A square of a 16-bit value is at most 2^30, so bit 31 of the product is always 0.
+    always_ff @(posedge clk13) begin
+        square13_i0 <= 31'(i0 * i0);
+        square13_q0 <= 31'(q0 * q0);
+        square13_i1 <= 31'(i1 * i1);
+        square13_q1 <= 31'(q1 * q1);
+        peer13      <= lane_peer;
+    end
+
+    // EMPTY MARKS
+    // A read or a reset only marks an accumulator empty, so the accumulators need no reset and
+    // are written by updates alone.
+
+    logic [PEERS-1:0] empty;
+    logic [PEERS-1:0] update;
+    logic [PEERS-1:0] clear;
+    logic             valid14;
+    logic [3:0]       peer14;
+    logic             empty_clk;
+
+    always_comb begin
+        for (int p = 0; p < PEERS; p++) begin
+            update[p] = valid14 & (peer14 == 4'(p));
+            clear[p]  = read_clear & (read_peer == 4'(p));
+        end
+    end
+
+    sloc_clock_gate u_gate_empty (
+        .clk         (clk),
+        .enable      (valid14 | read_clear | ~rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (empty_clk)
+    );
+
+    always_ff @(posedge empty_clk) begin
+        if (!rst_n)
+            empty <= '1;
+        else
+            empty <= (empty | clear) & ~update;
+    end
+
+    // EDGE 14 ENERGY AND HELD ACCUMULATOR
+    // The peer's accumulator is selected a cycle ahead of the add, and an update of the same peer
+    // at this edge is forwarded. A read at this edge is only flagged, to keep the command decode
+    // off the wide select.
+
+    logic        clk14;
+    logic [32:0] energy14;
+    logic [56:0] held14;
+    logic        cleared14;
+    logic [56:0] accumulator [PEERS];   // {count, sum overflow, sum}
+    logic [56:0] new_value;
+    logic [56:0] held_next;
+    logic        forward;
+
+    assign forward = valid14 & (peer14 == peer13);
+
+    always_comb begin
+        if (forward)
+            held_next = new_value;
+        else if (empty[peer13])
+            held_next = '0;
+        else
+            held_next = accumulator[peer13];
+    end
+
+    sloc_clock_gate u_gate14 (
+        .clk         (clk),
+        .enable      (valid13),
+        .test_enable (scan_en),
+        .gated_clk   (clk14)
+    );
+
+    always_ff @(posedge clk14) begin
+        energy14  <= 33'(square13_i0) + 33'(square13_q0) + 33'(square13_i1) + 33'(square13_q1);
+        peer14    <= peer13;
+        held14    <= held_next;
+        cleared14 <= read_clear & (read_peer == peer13) & ~forward;
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            valid13 <= 1'b0;
+            valid14 <= 1'b0;
+        end else begin
+            valid13 <= take;
+            valid14 <= valid13;
+        end
+    end
+
+    // EDGE 15 ACCUMULATE
+    // The sum keeps its carry as a sticky overflow bit and is clipped when read, which keeps the
+    // saturation out of the add. A read of the peer in this cycle or the last starts the new sum.
+
+    logic        restart;
+    logic [15:0] held_count;
+    logic [40:0] next_sum;
+    logic [15:0] next_count;
+
+    assign restart    = cleared14 | (read_clear & (read_peer == peer14));
+    assign held_count = held14[56:41];
+    assign next_sum   = {1'b0, held14[39:0]} + {8'd0, energy14};
+    assign next_count = (&held_count) ? held_count : held_count + 16'd1;
+
+    always_comb begin
+        if (restart)
+            new_value = {16'd1, 8'd0, energy14};
+        else
+            new_value = {next_count, held14[40] | next_sum[40], next_sum[39:0]};
+    end
+
+    for (genvar p = 0; p < PEERS; p++) begin : g_peer
+        logic        peer_clk;
+        logic [56:0] value;
+
+        sloc_clock_gate u_gate (
+            .clk         (clk),
+            .enable      (update[p]),
+            .test_enable (scan_en),
+            .gated_clk   (peer_clk)
+        );
+
+        always_ff @(posedge peer_clk)
+            value <= new_value;
+
+        assign accumulator[p] = value;
+    end
+
+    // READ
+
+    logic [56:0] read_held;
+
+    assign read_held  = empty[read_peer] ? '0 : accumulator[read_peer];
+    assign read_value = {read_held[56:41], read_held[40] ? 40'hFF_FFFF_FFFF : read_held[39:0]};
+
+endmodule
diff --git a/rtl/sloc_taps.sv b/rtl/sloc_taps.sv
index 4898c7f..a493ece 100644
--- a/rtl/sloc_taps.sv
+++ b/rtl/sloc_taps.sv
@@ -8,6 +8,7 @@ module sloc_taps #(
     input  logic                    p5_valid,
     input  logic                    p5_live,
     input  logic                    p5_emit,
+    input  logic                    p5_rsrp,
     input  logic [10:0]             p5_idx,
     input  logic [3:0]              p5_sym,
     input  logic [4:0]              p5_peer,
@@ -36,6 +37,7 @@ module sloc_taps #(
     output logic [5:0]              shift1_10,
     output logic                    lane_valid,
     output logic                    lane_live,
+    output logic                    lane_rsrp,
     output logic [10:0]             lane_idx,
     output logic [3:0]              lane_sym,
     output logic [4:0]              lane_peer,
@@ -63,6 +65,7 @@ module sloc_taps #(
     logic [10:0] idx6;
     logic        live6;
     logic        emit6;
+    logic        rsrp6;
     logic [3:0]  sym6;
     logic [4:0]  peer6;
     logic [4:0]  ts6;
@@ -84,6 +87,7 @@ module sloc_taps #(
         idx6     <= p5_idx;
         live6    <= p5_live;
         emit6    <= p5_emit;
+        rsrp6    <= p5_rsrp;
         sym6     <= p5_sym;
         peer6    <= p5_peer;
         ts6      <= p5_ts;
@@ -101,6 +105,7 @@ module sloc_taps #(
     logic [10:0] idx7;
     logic        live7;
     logic        emit7;
+    logic        rsrp7;
     logic [3:0]  sym7;
     logic [4:0]  peer7;
     logic [4:0]  ts7;
@@ -122,6 +127,7 @@ module sloc_taps #(
         idx7      <= idx6;
         live7     <= live6;
         emit7     <= emit6;
+        rsrp7     <= rsrp6;
         sym7      <= sym6;
         peer7     <= peer6;
         ts7       <= ts6;
@@ -138,6 +144,7 @@ module sloc_taps #(
     logic [31:0] bin8_a1;
     logic [10:0] idx8;
     logic        live8;
+    logic        rsrp8;
     logic [3:0]  sym8;
     logic [4:0]  peer8;
     logic [4:0]  ts8;
@@ -157,6 +164,7 @@ module sloc_taps #(
         bin8_a1   <= bin7_a1;
         idx8      <= idx7;
         live8     <= live7;
+        rsrp8     <= rsrp7;
         sym8      <= sym7;
         peer8     <= peer7;
         ts8       <= ts7;
@@ -175,6 +183,7 @@ module sloc_taps #(
     logic        clk9;
     logic [10:0] idx9;
     logic        live9;
+    logic        rsrp9;
     logic [3:0]  sym9;
     logic [4:0]  peer9;
     logic [4:0]  ts9;
@@ -193,6 +202,7 @@ module sloc_taps #(
     always_ff @(posedge clk9) begin
         idx9     <= idx8;
         live9    <= live8;
+        rsrp9    <= rsrp8;
         sym9     <= sym8;
         peer9    <= peer8;
         ts9      <= ts8;
@@ -271,11 +281,13 @@ module sloc_taps #(
     logic        clk11;
     logic [10:0] idx10;
     logic        live10;
+    logic        rsrp10;
     logic [3:0]  sym10;
     logic [4:0]  peer10;
     logic [4:0]  ts10;
     logic [10:0] idx11;
     logic        live11;
+    logic        rsrp11;
     logic [3:0]  sym11;
     logic [4:0]  peer11;
     logic [4:0]  ts11;
@@ -290,6 +302,7 @@ module sloc_taps #(
     always_ff @(posedge clk10) begin
         idx10     <= idx9;
         live10    <= live9;
+        rsrp10    <= rsrp9;
         sym10     <= sym9;
         peer10    <= peer9;
         ts10      <= ts9;
@@ -307,6 +320,7 @@ module sloc_taps #(
     always_ff @(posedge clk11) begin
         idx11  <= idx10;
         live11 <= live10;
+        rsrp11 <= rsrp10;
         sym11  <= sym10;
         peer11 <= peer10;
         ts11   <= ts10;
@@ -325,6 +339,7 @@ module sloc_taps #(
 
     always_ff @(posedge clk12) begin
         lane_live <= live11;
+        lane_rsrp <= rsrp11;
         lane_idx  <= idx11;
         lane_sym  <= sym11;
         lane_peer <= peer11;
