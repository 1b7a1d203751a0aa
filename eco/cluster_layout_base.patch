diff --git b/rtl/bfd_reset_sync.v a/rtl/bfd_reset_sync.v
index ec8e24e..1c1e144 100644
--- b/rtl/bfd_reset_sync.v
+++ a/rtl/bfd_reset_sync.v
@@ -5,8 +5,6 @@
 // domain's clock, so the other pin asserts and releases this domain only at
 // this clock's rising edges. The domain is released at the fourth edge after
 // both pins are high.
-// In test mode the stages are bypassed, and the domain follows both pins
-// without a clock.
 module bfd_reset_sync (
     input  wire clk,
     input  wire async_rst_n,
@@ -45,8 +43,7 @@ module bfd_reset_sync (
         end
     end
 
-    // In test mode take both pins straight, so that scan controls the reset and either pin still resets both
-    // domains.
-    assign sync_rst_n = test_mode ? either_rst_n : stage2;
+    // take the own pin straight in test mode, so scan controls the reset
+    assign sync_rst_n = test_mode ? async_rst_n : stage2;
 
 endmodule
