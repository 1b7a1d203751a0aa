diff --git a/rtl/bfd_cluster.v b/rtl/bfd_cluster.v
index 74d6863..599cc45 100644
--- a/rtl/bfd_cluster.v
+++ b/rtl/bfd_cluster.v
@@ -693,6 +693,25 @@ module bfd_cluster (
         .read_data       (data_beat)
     );
 
+    // copy of the maximum iteration count, taken from the register beat as engine 7 receives it
+    reg  [4:0] refresh_iterations;
+    wire       register_word = mask7[7] & load_first[7] & (load_kind[2*7 +: 2] == 2'd1);
+
+    always @(posedge core_clk) begin
+        if (!channel_reset_n[7]) begin
+            refresh_iterations <= 5'd0;
+        end else if (register_word) begin
+            refresh_iterations <= load_data[128*7 +: 5];
+        end
+    end
+
+    // A codeword that converged in its last permitted iteration enters the
+    // status FIFO with both the converged and the limit bit set. No engine
+    // sends that pair, so the FIFO keeps its width.
+    wire       refresh = status_high[5] & ~status_high[7] & (refresh_iterations != 5'd0)
+                       & (status_high[4:0] == refresh_iterations);
+    wire [7:0] status_marked = {status_high[7], status_high[6] | refresh, status_high[5:0]};
+
     // The status FIFO frees an entry only when its word is taken, so the
     // status path holds exactly four words.
     bfd_async_fifo #(
@@ -707,7 +726,7 @@ module bfd_cluster (
         .write_low       (status_push),
         .write_push      (status_push),
         .write_data_low  (status_low),
-        .write_data_high (status_high),
+        .write_data_high (status_marked),
         .write_read_ptr  (status_read_ptr),
         .read_clk        (fabric_clk),
         .read_rst_n      (fabric_reset_n),
@@ -722,8 +741,11 @@ module bfd_cluster (
     assign out_tlast = data_beat[272];
     assign out_tvalid = data_valid & fabric_reset_n;
 
-    // status word, bit 27 reserved
-    assign status_data = {5'd0, status_word[23:21], 3'd0, status_word[20:0]};
+    // status word, read-refresh bit 27 split from the limit bit
+    wire refresh_read = status_word[22] & status_word[21];
+    wire limit_read   = status_word[22] & ~status_word[21];
+
+    assign status_data = {4'd0, refresh_read, status_word[23], limit_read, status_word[21], 3'd0, status_word[20:0]};
     assign status_valid = status_word_valid & fabric_reset_n;
 
     // scan chains through the engines, chain 8 not stitched yet
