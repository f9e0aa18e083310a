diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index 0509ae7..cf98593 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -247,7 +247,7 @@ module control_registers #(
             cfg_stop <= 1'b0;
             cfg_read_lead_a <= 8'h28;
             cfg_read_lead_b <= 8'h28;
-            cfg_batch_timeout <= 16'h0400;
+            cfg_batch_timeout <= 16'h0100;
             cfg_axi_attr <= 24'h00_3003;
         end else begin
             if (write_control) begin
@@ -453,7 +453,7 @@ module control_registers #(
     end
 
     // METAL REVISION
-    localparam logic [3:0] METAL_REVISION = 4'h0;
+    localparam logic [3:0] METAL_REVISION = 4'h1;
 
     logic [3:0] metal_revision;
 
