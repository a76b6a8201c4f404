--- a/rtl/sloc_cfg.sv
+++ b/rtl/sloc_cfg.sv
@@ -230,7 +230,7 @@
 
     always_comb begin
         case (cmd_addr[3:0])
-            4'h0:    read_value = 32'h534C_0002;
+            4'h0:    read_value = 32'h534C_0003;
             4'h1:    read_value = status;
             4'h2:    read_value = {16'd0, count_protocol};
             4'h3:    read_value = {16'd0, count_dropped};
--- a/rtl/sloc_peer.sv
+++ b/rtl/sloc_peer.sv
@@ -183,6 +183,9 @@
 
     logic [13:0] rsrp_mask;
     logic [1:0]  rsrp_comb;
+    logic        rsrp_page;        // page that the filter passes
+    logic        rsrp_filter;      // measure only bins of rsrp_page
+    logic        page_hit;
     logic [15:0] sym_mask;
     logic        comb_hit;
     logic        measure;
@@ -197,11 +200,15 @@
 
     always_ff @(posedge rsrp_clk) begin
         if (!rst_n) begin
-            rsrp_mask <= '0;
-            rsrp_comb <= '0;
+            rsrp_mask   <= '0;
+            rsrp_comb   <= '0;
+            rsrp_page   <= 1'b0;
+            rsrp_filter <= 1'b0;
         end else begin
-            rsrp_mask <= r3_a0[13:0];
-            rsrp_comb <= r3_a0[15:14];
+            rsrp_mask   <= r3_a0[13:0];
+            rsrp_comb   <= r3_a0[15:14];
+            rsrp_page   <= r3_a0[16];
+            rsrp_filter <= r3_a0[17];
         end
     end
 
@@ -215,7 +222,8 @@
     end
 
     assign sym_mask = {2'd0, rsrp_mask};
-    assign measure  = map_entry[4] & sym_mask[r3_sym] & comb_hit;
+    assign page_hit = ~rsrp_filter | (r3_page == rsrp_page);
+    assign measure  = map_entry[4] & sym_mask[r3_sym] & comb_hit & page_hit;
 
     // EDGE 4 LOOKUP
 
