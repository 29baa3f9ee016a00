diff --git a/rtl/spdm_ctrl.sv b/rtl/spdm_ctrl.sv
index f99c98d..a8f3224 100644
--- a/rtl/spdm_ctrl.sv
+++ b/rtl/spdm_ctrl.sv
@@ -263,7 +263,9 @@ module spdm_ctrl (
     JOB_TEST_KEY,
     JOB_DEBUG,
     JOB_DEBUG_WAIT,
-    JOB_SEQUENCE
+    JOB_SEQUENCE,
+    RESET_CLEAR,
+    RESET_CLEAR_WAIT
   } state_t;
 
   typedef enum logic [2:0] {
@@ -620,7 +622,7 @@ module spdm_ctrl (
 
   // Every abort empties the slice. Beats taken on the link before the abort count as
   // consumed, so they must not come back in the next response.
-  spdm_skid #(.WIDTH(64)) u_rng_skid (
+  spdm_skid #(.WIDTH(64), .CLEAR_DATA(1'b1)) u_rng_skid (
     .clk       (clk),
     .rst_n     (rst_n),
     .flush     (abort_req),
@@ -676,6 +678,7 @@ module spdm_ctrl (
         pm_cmd_valid = ~abort_pending_now & (step_action == ACT_PM) & (phase == 2'd0);
       end
       ABORT_CLEAR,
+      RESET_CLEAR,
       JOB_DEBUG: begin
         pm_cmd_valid = 1'b1;
         pm_cmd_prog = PROG_CLEAR[3:0];
@@ -768,6 +771,7 @@ module spdm_ctrl (
       fm_wdata <= fm_go_data;
     end else if (fm_ack) begin
       fm_req <= 1'b0;
+      fm_wdata <= 64'd0;
     end
   end
 
@@ -775,9 +779,10 @@ module spdm_ctrl (
   // main state machine
   assign engine_idle = (state == IDLE) & ~program_running & ~lock_pending & ~request_active & ~abort_pending;
 
+  // A core reset can cut a program short, so the datapath and field memory are erased first.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state <= IDLE;
+      state <= RESET_CLEAR;
       pc <= 7'd0;
       phase <= 2'd0;
       index <= 4'd0;
@@ -807,6 +812,7 @@ module spdm_ctrl (
 
       if (feed_valid && feed_ready) begin
         feed_valid <= 1'b0;
+        feed_data <= 64'd0;
       end
       if (await_low && !req_valid) begin
         await_low <= 1'b0;
@@ -860,6 +866,7 @@ module spdm_ctrl (
           if (abort_pending_now) begin
             asm_abort <= 1'b1;
             feed_valid <= 1'b0;
+            feed_data <= 64'd0;
             phase <= 2'd0;
             state <= ABORT_DRAIN;
           end else begin
@@ -1091,6 +1098,19 @@ module spdm_ctrl (
           end
         end
 
+        // erasure after a core reset
+        RESET_CLEAR: begin
+          if (pm_cmd_ready) begin
+            state <= RESET_CLEAR_WAIT;
+          end
+        end
+
+        RESET_CLEAR_WAIT: begin
+          if (pm_done) begin
+            state <= IDLE;
+          end
+        end
+
         // register jobs
         JOB_FIELD: begin
           if (phase == 2'd0) begin
diff --git a/rtl/spdm_ctrl_keyin.sv b/rtl/spdm_ctrl_keyin.sv
index 0fcdeb8..6c63232 100644
--- a/rtl/spdm_ctrl_keyin.sv
+++ b/rtl/spdm_ctrl_keyin.sv
@@ -56,7 +56,7 @@ module spdm_ctrl_keyin (
   logic         key_nonzero;
 
   // port registers
-  spdm_skid #(.WIDTH(66)) u_skid (
+  spdm_skid #(.WIDTH(66), .CLEAR_DATA(1'b1)) u_skid (
     .clk       (clk),
     .rst_n     (rst_n),
     .flush     (1'b0),
diff --git a/rtl/spdm_ladder_seq.sv b/rtl/spdm_ladder_seq.sv
index 5ec9466..808611a 100644
--- a/rtl/spdm_ladder_seq.sv
+++ b/rtl/spdm_ladder_seq.sv
@@ -122,6 +122,7 @@ module spdm_ladder_seq (
   localparam logic [7:0] L_SMUL = 8'd141;
   localparam logic [7:0] L_SMUL_LOOP = 8'd159;
   localparam logic [7:0] L_INVP = 8'd203;
+  localparam logic [7:0] L_WIPE = 8'd253;
 
   // encoders of the ROM table
   function automatic word_t encode(input logic [3:0] op, input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus, input logic [2:0] flag);
@@ -190,7 +191,7 @@ module spdm_ladder_seq (
       8'd008: rom_word = clr(S8);
       8'd009: rom_word = clr(S9);
       8'd010: rom_word = clr(SP);
-      8'd011: rom_word = stop();
+      8'd011: rom_word = call(L_WIPE, NONE);
       // POINT_CHECK
       8'd012: rom_word = cmp(S9, P, F_VALID_SET);
       8'd013: rom_word = cmp(S4, P, F_VALID_AND);
@@ -207,7 +208,7 @@ module spdm_ladder_seq (
       8'd024: rom_word = clr(S6);
       8'd025: rom_word = clr(S7);
       8'd026: rom_word = clr(S8);
-      8'd027: rom_word = stop();
+      8'd027: rom_word = call(L_WIPE, NONE);
       // KEYGEN
       8'd028: rom_word = call(L_SMUL, GXM);
       8'd029: rom_word = mul(S6, GXM, S1, MOD_P);
@@ -314,7 +315,7 @@ module spdm_ladder_seq (
       8'd128: rom_word = clr(S7);
       8'd129: rom_word = clr(S8);
       8'd130: rom_word = clr(S9);
-      8'd131: rom_word = stop();
+      8'd131: rom_word = call(L_WIPE, NONE);
       // LADDER
       8'd132: rom_word = call(L_SMUL_LOOP, S4);
       8'd133: rom_word = clr(S6);
@@ -442,6 +443,10 @@ module spdm_ladder_seq (
       8'd250: rom_word = mul(S2, S2, S2, MOD_P);
       8'd251: rom_word = mul(S2, S2, S1, MOD_P);
       8'd252: rom_word = ret();
+      // WIPE
+      8'd253: rom_word = mul(S8, ZERO, ZERO, MOD_P);
+      8'd254: rom_word = add(S8, ZERO, ZERO, MOD_P);
+      8'd255: rom_word = stop();
       default: rom_word = stop();
     endcase
   end
@@ -747,6 +752,8 @@ module spdm_ladder_seq (
     end
     if ((state == BIT_WAIT) & op_done) begin
       ladder_bit <= fetch_word[loop_position[5:0]];
+    end else if ((state == DRAIN) || !rst_n) begin
+      ladder_bit <= 1'b0;
     end
   end
 
diff --git a/rtl/spdm_pmul.sv b/rtl/spdm_pmul.sv
index fd19785..68ea87f 100644
--- a/rtl/spdm_pmul.sv
+++ b/rtl/spdm_pmul.sv
@@ -260,9 +260,7 @@ module spdm_pmul #(
   end
 
   always_ff @(posedge clk) begin
-    if (fm_read_pending) begin
-      fm_rdata <= fram1_data;
-    end
+    fm_rdata <= fm_read_pending ? fram1_data : 64'd0;
   end
 
   // field memory ports
diff --git a/rtl/spdm_rsp_asm.sv b/rtl/spdm_rsp_asm.sv
index b108760..762e94e 100644
--- a/rtl/spdm_rsp_asm.sv
+++ b/rtl/spdm_rsp_asm.sv
@@ -458,11 +458,14 @@ module spdm_rsp_asm (
   assign asm_cmd_ready = (state == IDLE) & ~asm_busy;
   assign asm_busy = (state != IDLE) | decoder_busy | tr_valid | pass_valid | word_valid;
 
-  // segment engine
+  // Segment engine. The word registers return to zero at the end of each segment and at an
+  // abort, since a DHE segment carries words of the shared secret.
   always_ff @(posedge clk) begin
     if (!rst_n || asm_abort) begin
       state <= IDLE;
       rsp_start <= 1'b0;
+      raw <= 64'd0;
+      piece <= 64'd0;
     end else begin
       rsp_start <= 1'b0;
       case (state)
@@ -532,6 +535,10 @@ module spdm_rsp_asm (
         DELIVER: begin
           if (sinks_free) begin
             state <= piece_last ? IDLE : ISSUE;
+            if (piece_last) begin
+              raw <= 64'd0;
+              piece <= 64'd0;
+            end
           end
         end
 
@@ -573,6 +580,7 @@ module spdm_rsp_asm (
       end
       if (pass_valid && pass_ready) begin
         pass_valid <= 1'b0;
+        pass_data <= 64'd0;
       end
       if (word_valid && (word_ready || asm_abort)) begin
         word_valid <= 1'b0;
diff --git a/rtl/spdm_skid.sv b/rtl/spdm_skid.sv
index de2620e..bf4c36f 100644
--- a/rtl/spdm_skid.sv
+++ b/rtl/spdm_skid.sv
@@ -1,6 +1,7 @@
 // Two-entry valid/ready register slice with in_ready and out_valid from flops
 module spdm_skid #(
-  parameter int WIDTH = 64
+  parameter int WIDTH = 64,
+  parameter bit CLEAR_DATA = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -41,13 +42,16 @@ module spdm_skid #(
     end
   end
 
-  // data
+  // Data. With CLEAR_DATA an entry holds zero once its beat has moved on, so a slice that
+  // carries key or nonce words keeps no copy of a beat after it has been used.
   always_ff @(posedge clk) begin
     if (advance) begin
-      main_data <= spare_valid ? spare_data : in_data;
+      main_data <= spare_valid ? spare_data : (CLEAR_DATA && !take ? '0 : in_data);
     end
     if (take && !advance) begin
       spare_data <= in_data;
+    end else if (CLEAR_DATA && advance) begin
+      spare_data <= '0;
     end
   end
 
diff --git a/rtl/spdm_transcript.sv b/rtl/spdm_transcript.sv
index d80886a..c40c4e5 100644
--- a/rtl/spdm_transcript.sv
+++ b/rtl/spdm_transcript.sv
@@ -548,7 +548,8 @@ module spdm_transcript (
   end
 
   spdm_skid #(
-    .WIDTH (71)
+    .WIDTH      (71),
+    .CLEAR_DATA (1'b1)
   ) u_msg_slice (
     .clk       (clk),
     .rst_n     (rst_n),
