--- a/rtl/sloc.sv
+++ b/rtl/sloc.sv
@@ -230,6 +230,7 @@
         .clk            (clk),
         .rst_n          (rst_n),
         .scan_en        (scan_en),
+        .test_mode      (test_mode),
         .block          (block),
         .cap_start      (cap_start),
         .cap_end        (cap_end),
@@ -288,6 +289,7 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .scan_en      (scan_en),
+        .test_mode    (test_mode),
         .block        (block),
         .r2_live      (r2_live),
         .r2_cfg       (r2_cfg),
@@ -337,6 +339,7 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .scan_en      (scan_en),
+        .test_mode    (test_mode),
         .block        (block),
         .p5_valid     (p5_valid),
         .p5_live      (p5_live),
--- a/rtl/sloc_datapath.sv
+++ b/rtl/sloc_datapath.sv
@@ -5,6 +5,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        block,
     input  logic        p5_valid,
     input  logic        p5_live,
@@ -60,6 +61,7 @@
         .clk          (clk),
         .rst_n        (rst_n),
         .scan_en      (scan_en),
+        .test_mode    (test_mode),
         .block        (block),
         .p5_valid     (p5_valid),
         .p5_idx       (p5_idx),
--- a/rtl/sloc_macro_clock_gate.sv
+++ b/rtl/sloc_macro_clock_gate.sv
@@ -0,0 +1,16 @@
+// Clock gate of one memory macro. Its test enable is held low, so the
+// macro's clock stops whenever its enable is low, in scan shift too.
+module sloc_macro_clock_gate (
+    input  logic clk,
+    input  logic enable,
+    output logic gated_clk
+);
+
+    ICGx8DC_ASAP7_75t_L u_icg (
+        .CLK  (clk),
+        .ENA  (enable),
+        .SE   (1'b0),
+        .GCLK (gated_clk)
+    );
+
+endmodule
--- a/rtl/sloc_peer.sv
+++ b/rtl/sloc_peer.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        block,
 
     // LIVE AND CONFIGURATION BEATS AT EDGE 2
@@ -234,24 +235,38 @@
     assign table_read = r3_valid & map_entry[4];
     assign table_addr = r3_cfg ? r3_idx[4:0] : {r3_page, map_entry[3:0]};
 
+    // The tables' clocks run on every beat at edge 3 and on their writes.
+    // The map lookup behind table_read is too deep for the clock gates,
+    // which are clocked ahead of the registers, and ce still decides each
+    // access.
+    logic table_lo_clock;
+    logic table_hi_clock;
+
+    assign table_lo_clock = r3_valid | peer_lo_we;
+    assign table_hi_clock = r3_valid | peer_hi_we;
+
     sloc_sram_32x46 u_table_lo (
-        .clk   (clk),
-        .block (block),
-        .ce    (table_read | peer_lo_we),
-        .we    (peer_lo_we),
-        .addr  (table_addr),
-        .wdata (peer_data),
-        .rdata (entry_lo)
+        .clk          (clk),
+        .test_mode    (test_mode),
+        .block        (block),
+        .ce           (table_read | peer_lo_we),
+        .clock_enable (table_lo_clock),
+        .we           (peer_lo_we),
+        .addr         (table_addr),
+        .wdata        (peer_data),
+        .rdata        (entry_lo)
     );
 
     sloc_sram_32x46 u_table_hi (
-        .clk   (clk),
-        .block (block),
-        .ce    (table_read | peer_hi_we),
-        .we    (peer_hi_we),
-        .addr  (table_addr),
-        .wdata (peer_data),
-        .rdata (entry_hi)
+        .clk          (clk),
+        .test_mode    (test_mode),
+        .block        (block),
+        .ce           (table_read | peer_hi_we),
+        .clock_enable (table_hi_clock),
+        .we           (peer_hi_we),
+        .addr         (table_addr),
+        .wdata        (peer_data),
+        .rdata        (entry_hi)
     );
 
     // EDGE 5 REGISTERS
--- a/rtl/sloc_ramp.sv
+++ b/rtl/sloc_ramp.sv
@@ -3,6 +3,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        block,
     input  logic        p5_valid,
     input  logic [10:0] p5_idx,
@@ -79,13 +80,14 @@
     logic [31:0] sine_word;
 
     sloc_sram_256x32 u_sine (
-        .clk   (clk),
-        .block (block),
-        .ce    (valid6 | sine_we6),
-        .we    (sine_we6),
-        .addr  (sine_we6 ? sine_addr6 : phase6[11:4]),
-        .wdata (sine_data6),
-        .rdata (sine_word)
+        .clk       (clk),
+        .test_mode (test_mode),
+        .block     (block),
+        .ce        (valid6 | sine_we6),
+        .we        (sine_we6),
+        .addr      (sine_we6 ? sine_addr6 : phase6[11:4]),
+        .wdata     (sine_data6),
+        .rdata     (sine_word)
     );
 
     // EDGE 8 SINE-TABLE READ DATA
--- a/rtl/sloc_sram_256x32.sv
+++ b/rtl/sloc_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Sine-table macro wrapper, 256 words of 32 bits.
 module sloc_sram_256x32 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        block,          // test mode or reset
     input  logic        ce,
     input  logic        we,
@@ -9,8 +10,18 @@
     output logic [31:0] rdata
 );
 
+    // The macro's clock runs only on an edge that its enable takes, and
+    // never in test mode. The force on ce_in and we_in stays as it is.
+    logic macro_clk;
+
+    sloc_macro_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (ce & ~test_mode),
+        .gated_clk (macro_clk)
+    );
+
     fakeram7_256x32 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce & ~block),
         .we_in   (we & ~block),
         .addr_in (addr),
--- a/rtl/sloc_sram_256x64.sv
+++ b/rtl/sloc_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Store macro wrapper, 256 words of 64 bits.
 module sloc_sram_256x64 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        block,          // test mode or reset
     input  logic        ce,
     input  logic        we,
@@ -9,8 +10,18 @@
     output logic [63:0] rdata
 );
 
+    // The macro's clock runs only on an edge that its enable takes, and
+    // never in test mode. The force on ce_in and we_in stays as it is.
+    logic macro_clk;
+
+    sloc_macro_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (ce & ~test_mode),
+        .gated_clk (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce & ~block),
         .we_in   (we & ~block),
         .addr_in (addr),
--- a/rtl/sloc_sram_32x46.sv
+++ b/rtl/sloc_sram_32x46.sv
@@ -1,16 +1,28 @@
 // Peer-table macro wrapper, 32 words of 46 bits.
 module sloc_sram_32x46 (
     input  logic        clk,
+    input  logic        test_mode,
     input  logic        block,          // test mode or reset
     input  logic        ce,
+    input  logic        clock_enable,   // ce or a superset of it
     input  logic        we,
     input  logic [4:0]  addr,
     input  logic [45:0] wdata,
     output logic [45:0] rdata
 );
 
+    // The macro's clock runs only on an edge that clock_enable takes, and
+    // never in test mode. The force on ce_in and we_in stays as it is.
+    logic macro_clk;
+
+    sloc_macro_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (clock_enable & ~test_mode),
+        .gated_clk (macro_clk)
+    );
+
     fakeram_32x46 u_macro (
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce & ~block),
         .we_in   (we & ~block),
         .addr_in (addr),
--- a/rtl/sloc_store.sv
+++ b/rtl/sloc_store.sv
@@ -5,6 +5,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
+    input  logic        test_mode,
     input  logic        block,
 
     // SYMBOL EVENTS AT THE COMMAND STAGE
@@ -316,23 +317,25 @@
             assign addr = wsel ? wr_word[7:0] : rd_next[8:1];
 
             sloc_sram_256x64 u_sram_a0 (
-                .clk   (clk),
-                .block (block),
-                .ce    (wsel | rsel),
-                .we    (wsel),
-                .addr  (addr),
-                .wdata (wr_data0),
-                .rdata (rdata0[b][m])
+                .clk       (clk),
+                .test_mode (test_mode),
+                .block     (block),
+                .ce        (wsel | rsel),
+                .we        (wsel),
+                .addr      (addr),
+                .wdata     (wr_data0),
+                .rdata     (rdata0[b][m])
             );
 
             sloc_sram_256x64 u_sram_a1 (
-                .clk   (clk),
-                .block (block),
-                .ce    (wsel | rsel),
-                .we    (wsel),
-                .addr  (addr),
-                .wdata (wr_data1),
-                .rdata (rdata1[b][m])
+                .clk       (clk),
+                .test_mode (test_mode),
+                .block     (block),
+                .ce        (wsel | rsel),
+                .we        (wsel),
+                .addr      (addr),
+                .wdata     (wr_data1),
+                .rdata     (rdata1[b][m])
             );
         end
     end
