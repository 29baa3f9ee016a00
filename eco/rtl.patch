--- a/rtl/spdm_ctrl.sv
+++ b/rtl/spdm_ctrl.sv
@@ -342,6 +342,7 @@
   logic [63:0] rng_beat;
   logic        key_hold;
   logic        key_clear;
+  logic        keyin_ready;
   logic        test_load;
   logic [2:0]  key_select;
   logic [63:0] key_word;
@@ -600,8 +601,8 @@
   spdm_ctrl_keyin u_keyin (
     .clk         (clk),
     .rst_n       (rst_n),
-    .key_valid   (key_valid),
-    .key_ready   (key_ready),
+    .key_valid   (key_valid & ~debug),
+    .key_ready   (keyin_ready),
     .key_data    (key_data),
     .key_first   (key_first),
     .key_last    (key_last),
@@ -616,6 +617,8 @@
     .key_good    (key_good)
   );
 
+  // The key link is shut in the debug state: no beat of the vault's key enters the slice there.
+  assign key_ready = keyin_ready & ~debug;
   assign key_select = 3'd5 - index[2:0];
   assign key_clear = (state == JOB_DEBUG_WAIT) & pm_done;
   assign test_load = (state == JOB_TEST_KEY) & fm_ack;
--- a/rtl/spdm_ctrl_keyin.sv
+++ b/rtl/spdm_ctrl_keyin.sv
@@ -3,7 +3,8 @@
 // everything up to the next key_first is dropped. Each beat is written straight
 // into the key register and compared with n, so the status of a complete key is
 // known one cycle after its sixth beat. The test key of the debug state enters
-// through the same register and the same range check.
+// through the same register and the same range check. A core reset and DEBUG_ENTER's clear
+// write zero into every word of the key register, and the clear empties the slice.
 module spdm_ctrl_keyin (
   input  logic        clk,
   input  logic        rst_n,
@@ -59,7 +60,7 @@
   spdm_skid #(.WIDTH(66), .CLEAR_DATA(1'b1)) u_skid (
     .clk       (clk),
     .rst_n     (rst_n),
-    .flush     (1'b0),
+    .flush     (clear),
     .in_valid  (key_valid),
     .in_ready  (key_ready),
     .in_data   ({key_first, key_last, key_data}),
@@ -91,9 +92,11 @@
     end
   end
 
-  // key register, written in place
+  // key register, written in place, and zero in each cycle of a core reset and of the clear
   always_ff @(posedge clk) begin
-    if (step) begin
+    if (!rst_n || clear) begin
+      key_value <= '0;
+    end else if (step) begin
       case (step_index)
         3'd0:    key_value[383:320] <= step_data;
         3'd1:    key_value[319:256] <= step_data;
