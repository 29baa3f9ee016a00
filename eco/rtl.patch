--- a/rtl/spdm_ctrl.sv
+++ b/rtl/spdm_ctrl.sv
@@ -763,18 +763,25 @@
     end
   end
 
-  // the request stays up until the datapath acknowledges it
+  // The request stays up until the datapath acknowledges it. fm_wdata can hold a word of d or of a
+  // drawn scalar, so a core reset and DEBUG_ENTER's key clear also write zero into it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fm_req <= 1'b0;
-    end else if (fm_go) begin
-      fm_req <= 1'b1;
-      fm_write <= fm_go_write;
-      fm_addr <= fm_go_addr;
-      fm_wdata <= fm_go_data;
-    end else if (fm_ack) begin
-      fm_req <= 1'b0;
       fm_wdata <= 64'd0;
+    end else begin
+      if (fm_go) begin
+        fm_req <= 1'b1;
+        fm_write <= fm_go_write;
+        fm_addr <= fm_go_addr;
+        fm_wdata <= fm_go_data;
+      end else if (fm_ack) begin
+        fm_req <= 1'b0;
+        fm_wdata <= 64'd0;
+      end
+      if (key_clear) begin
+        fm_wdata <= 64'd0;
+      end
     end
   end
 
