diff --git a/tb/spdm_tb_common.svh b/tb/spdm_tb_common.svh
index ab010d5..0c75cf7 100644
--- a/tb/spdm_tb_common.svh
+++ b/tb/spdm_tb_common.svh
@@ -83,6 +83,7 @@
     rst_n = 1'b1;
     wait_clk(20);
     wait_ring(6);
+    wait_status(STATUS_BUSY, 1'b0, 2000, "erasure after power-on");
   endtask
 
   // rst_n low for the given clk cycles, ending just after an edge
