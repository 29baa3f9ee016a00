--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -3,7 +3,7 @@
 +test=modmul
 +test=doe
 +test=resets
-+test=reset_min
++test=reset_min +verilator+rand+reset+2 +verilator+seed+7
 +test=links
 +test=transcript
 +test=debug
--- a/tb/spdm_tb.sv
+++ b/tb/spdm_tb.sv
@@ -415,6 +415,8 @@
   initial begin
     wait (run_selected);
     if (test_name == "play") begin
+      scenario_key_after_reset = $test$plusargs("key_after_reset");
+      void'($value$plusargs("ring_reset_exchange=%d", scenario_ring_reset_exchange));
       play(vector_file);
       finish_run();
     end
--- a/tb/spdm_tb_common.svh
+++ b/tb/spdm_tb_common.svh
@@ -9,6 +9,9 @@
   int           meas_word;
   logic [383:0] chain_digest;
   logic [383:0] signing_key;
+  logic         key_shut_watch = 1'b0;
+  int           key_ready_in_debug = 0;
+  int           key_taken_at_debug = 0;
 
   // reporting
 
@@ -28,6 +31,9 @@
   endfunction
 
   task automatic finish_run();
+    if (key_shut_watch) begin
+      key_link_reopened("end of the run");
+    end
     failures += u_sha.protocol_errors;
     u_sha.protocol_errors = 0;
     if (failures == 0) begin
@@ -68,6 +74,9 @@
   // resets
 
   task automatic power_on();
+    if (key_shut_watch) begin
+      key_link_reopened("power-on");
+    end
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     u_sha.clear_log();
@@ -89,6 +98,9 @@
 
   // rst_n low for the given clk cycles, ending just after an edge
   task automatic pulse_core_reset(input int clk_cycles);
+    if (key_shut_watch) begin
+      key_link_reopened("rst_n");
+    end
     @(posedge clk);
     #(DRIVE_NS);
     rst_n = 1'b0;
@@ -97,6 +109,27 @@
     rst_n = 1'b1;
   endtask
 
+  // The same, with a key frame that the vault offers from the first cycle after the reset. The
+  // beats are queued between the last two edges, so the source drives them as rst_n rises.
+  task automatic pulse_core_reset_key_after(input int clk_cycles, input logic [383:0] key, input string label);
+    if (key_shut_watch) begin
+      key_link_reopened("rst_n");
+    end
+    u_key.flush();
+    @(posedge clk);
+    #(DRIVE_NS);
+    rst_n = 1'b0;
+    repeat (clk_cycles - 1) @(posedge clk);
+    @(negedge clk);
+    u_key.push_value(key, 1'b1);
+    @(posedge clk);
+    #(DRIVE_NS);
+    rst_n = 1'b1;
+    @(posedge clk);
+    check(key_valid === 1'b1 && key_first === 1'b1,
+          $sformatf("%s: the key frame is not offered in the first cycle after rst_n", label));
+  endtask
+
   task automatic pulse_ring_reset(input int ring_cycles);
     @(posedge ring_clk);
     #(DRIVE_NS);
@@ -439,6 +472,43 @@
                                                      u_rng.beats_taken - taken));
   endtask
 
+  // key link in the debug state
+
+  // key_ready cycles and key beats taken since the debug state began; the link must stay shut
+  // until the next core reset
+
+  always @(posedge clk) begin
+    if (key_shut_watch && rst_n === 1'b1 && key_ready !== 1'b0) begin
+      key_ready_in_debug++;
+    end
+  end
+
+  task automatic key_link_shut();
+    key_ready_in_debug = 0;
+    key_taken_at_debug = u_key.beats_taken;
+    key_shut_watch = 1'b1;
+  endtask
+
+  // the checks before a reset ends the debug state; what the vault still offers is withdrawn
+  task automatic key_link_reopened(input string label);
+    key_shut_watch = 1'b0;
+    check(key_ready_in_debug == 0, $sformatf("key link before %s: key_ready high in %0d cycles of the debug state",
+                                             label, key_ready_in_debug));
+    check(u_key.beats_taken == key_taken_at_debug,
+          $sformatf("key link before %s: %0d key beats taken in the debug state", label,
+                    u_key.beats_taken - key_taken_at_debug));
+    u_key.flush();
+  endtask
+
+  function automatic void key_frame_rest(input logic [383:0] key);
+    for (int i = 3; i < 6; i++) begin
+      u_key.push_beat(key[383 - 64 * i -: 64], 1'b0, i == 5);
+    end
+    for (int frame = 0; frame < 3; frame++) begin
+      u_key.push_value(random_below(CURVE_N - 384'd1) + 384'd1, 1'b1);
+    end
+  endfunction
+
   // debug-state engine access
 
   task automatic enter_debug();
@@ -448,6 +518,47 @@
     check(value[STATUS_DEBUG] === 1'b1, $sformatf("STATUS %016h after DEBUG_ENTER", value));
   endtask
 
+  // DEBUG_ENTER with three beats of a new key frame taken. The vault offers the rest and three
+  // more frames at full rate once the debug state has begun. With trickle it offers them from
+  // the start of the entry, one beat in about 30 cycles, so that beats are in flight while the
+  // entry runs. The entry forgets the key, and from then on the link takes nothing.
+  task automatic enter_debug_in_key_frame(input string label, input logic trickle);
+    logic [383:0] key;
+    logic [63:0] value;
+    longint limit;
+    int taken;
+
+    key = random_below(CURVE_N - 384'd1) + 384'd1;
+    u_key.flush();
+    taken = u_key.beats_taken;
+    for (int i = 0; i < 3; i++) begin
+      u_key.push_beat(key[383 - 64 * i -: 64], i == 0, 1'b0);
+    end
+    limit = cycle + 2000;
+    while (u_key.beats_taken - taken < 3 && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_key.beats_taken - taken == 3, $sformatf("%s: %0d key beats taken before DEBUG_ENTER", label,
+                                                     u_key.beats_taken - taken));
+    if (trickle) begin
+      u_key.gap_percent = 97;
+      key_frame_rest(key);
+    end
+    ring_write(REG_CONTROL, 64'h2);
+    key_link_shut();
+    u_key.gap_percent = 0;
+    if (!trickle) begin
+      key_frame_rest(key);
+    end
+    read_status(value);
+    check(value[STATUS_DEBUG] === 1'b1 && value[STATUS_KEY_VALID] === 1'b0 && value[STATUS_KEY_RANGE] === 1'b0
+          && value[STATUS_TEST_KEY] === 1'b0, $sformatf("%s: STATUS %016h after DEBUG_ENTER", label, value));
+    check(u_key.pending() != 0, $sformatf("%s: the vault has nothing left to offer", label));
+`ifdef ERASURE_CHECKS
+    erasure_after_debug_enter(label);
+`endif
+  endtask
+
   task automatic write_slot(input int slot, input logic [383:0] value);
     for (int w = 0; w < 6; w++) begin
       ring_write(REG_FIELD + 12'(6 * slot + w), value[64 * w +: 64]);
--- a/tb/spdm_tb_erasure.svh
+++ b/tb/spdm_tb_erasure.svh
@@ -249,15 +249,31 @@
     wait_status(STATUS_BUSY, 1'b0, 2000, $sformatf("%s: erasure after the reset", ending));
 `ifdef ERASURE_CHECKS
     figure("reset_to_idle_cycles", reset_busy_low_at - reset_high_at);
-    erasure_registers(ending, signing_key);
+    erasure_registers(ending, '0);
 `endif
     check(u_host.objects_waiting() == 0, $sformatf("%s: answered after the reset", ending));
     relock();
     connect();
     exchange($sformatf("GET_DIGESTS after %s", ending), msg_get_digests(), msg_digests(chain_digest));
     erasure_response(ending, mark);
+
+    // a key frame cut by rst_n, then one offered as rst_n ends
+    ending = "rst_n in a key frame";
+    mark = response_mark();
+    key_cut_by_reset(ending);
+    erasure_response(ending, mark);
+    ending = "key frame as rst_n ends";
+    mark = response_mark();
+    key_after_reset(ending);
+    erasure_response(ending, mark);
   endtask
 
+`ifdef ERASURE_CHECKS
+  task automatic erasure_after_debug_enter(input string label);
+    erasure_registers(label, '0);
+  endtask
+`endif
+
   // debug state: a signed MEASUREMENTS whole and aborted in its SIGN
   task automatic erasure_measurements();
     logic [63:0] beats [$];
@@ -269,7 +285,9 @@
 
     ending = "signed MEASUREMENTS";
     mark = response_mark();
+    scenario_debug_in_key_frame = 2;
     play_through("debug_measurements_a", 3);
+    scenario_debug_in_key_frame = 0;
     erasure_done(ending, mark);
 
     // the Nonce and the signing nonce k
--- a/tb/spdm_tb_runs.svh
+++ b/tb/spdm_tb_runs.svh
@@ -408,6 +408,32 @@
     end
   endtask
 
+  // A read with a frame for another node passing while it is open, and a second read behind
+  // them, which must be answered busy. A single read before each pair moves the open read
+  // into each entry of the node's answer queue in turn.
+  task automatic ring_reads_behind_transfers();
+    logic [15:0] passing [$];
+    logic [63:0] value;
+    logic [11:0] status;
+    int ticket;
+    int second_ticket;
+    passing = '{16'h5123};
+    for (int i = 0; i < 4; i++) begin
+      ring_expect(REG_ID, ID_VALUE, $sformatf("read before pair %0d", i));
+      u_ring.send_request(1'b0, REG_ID, '0, ticket);
+      u_ring.send_flits(passing);
+      u_ring.send_request(1'b0, REG_ID, '0, second_ticket);
+      u_ring.wait_response(ticket, 1'b0, value, status);
+      check(status == RING_DONE && value == ID_VALUE,
+            $sformatf("pair %0d: the open read answered %03h, read %016h", i, status, value));
+      u_ring.wait_response(second_ticket, 1'b0, value, status);
+      check(status == 12'h008, $sformatf("pair %0d: the read behind it answered %03h, expected busy", i, status));
+      wait_ring(4);
+    end
+  endtask
+
+  localparam longint RESETS_WATCHDOG_CYCLES = 100000;
+
   task automatic run_resets();
     logic [63:0] value;
     logic [63:0] read_value;
@@ -417,6 +443,10 @@
     int ticket;
     int second_ticket;
 
+    if (!$test$plusargs("watchdog=")) begin
+      watchdog_cycles = RESETS_WATCHDOG_CYCLES;
+    end
+
     // SHA messages of every length modulo 8 across eight core resets, and
     // requests aborted while they arrive
     play("chain_lengths");
@@ -486,6 +516,7 @@
     ring_expect(REG_CHAIN_BYTES, 64'(chain.size()), "CHAIN_BYTES after ring_rst_n");
     measure("MEASUREMENTS after ring_rst_n", 8'hff);
     ring_pass_through();
+    ring_reads_behind_transfers();
 
     // ring_rst_n alone while the core runs DEBUG_ENTER, whose CLEAR holds
     // the access open for about 100 cycles. The access still takes effect,
@@ -518,6 +549,12 @@
     rst_n = 1'b1;
     wait_status(STATUS_BUSY, 1'b0, 2000, "erasure after the held rst_n");
     ring_expect(REG_ID, ID_VALUE, "ID after the held rst_n");
+
+    // ring_rst_n alone during an unsigned MEASUREMENTS in the debug state; the test key loaded
+    // before it still signs the next request as the model does
+    scenario_ring_reset_exchange = 3;
+    play_through("debug_measurements_c", 4);
+    scenario_ring_reset_exchange = -1;
   endtask
 
   //------------------------------------------------------------------
@@ -667,6 +704,9 @@
     if (received) begin
       expect_message("GET_VERSION after the shortest power-on reset", payload, msg_version());
     end
+    ring_read(REG_STATUS, now);
+    check(now[STATUS_KEY_VALID] === 1'b0 && now[STATUS_KEY_RANGE] === 1'b0 && now[STATUS_TEST_KEY] === 1'b0,
+          $sformatf("STATUS %016h after the shortest power-on reset: a key", now));
 
     // in each phase of a write and of a read, and just after each, for
     // each kind of reset
@@ -714,6 +754,76 @@
     if (received) begin
       expect_message("GET_VERSION after resets in mixed traffic", payload, msg_version());
     end
+
+    for (int kind = 0; kind < 3; kind++) begin
+      key_across_min_reset(kind, 1'b0);
+      if (kind != 1) begin
+        key_across_min_reset(kind, 1'b1);
+      end
+    end
+  endtask
+
+  task automatic wait_key_taken(input int limit_cycles, input string label);
+    longint limit;
+    limit = cycle + limit_cycles;
+    while (u_key.pending() != 0 && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_key.pending() == 0, $sformatf("%s: %0d key beats not taken", label, u_key.pending()));
+  endtask
+
+  // A key loaded, then each kind of reset at its minimum: a core reset forgets the key and a
+  // ring reset leaves it. With frame_after, the vault offers a new frame as rst_n rises, and it
+  // is taken.
+  task automatic key_across_min_reset(input int kind, input logic frame_after);
+    string label;
+    logic [63:0] value;
+    logic [383:0] key;
+
+    label = $sformatf("key across a %s reset%s", kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring",
+                      frame_after ? " and a frame after it" : "");
+    u_key.flush();
+    u_key.push_value(random_below(CURVE_N - 384'd1) + 384'd1, 1'b1);
+    wait_key_taken(2000, label);
+    wait_clk(20);
+    read_status(value);
+    check(value[STATUS_KEY_VALID] === 1'b1, $sformatf("%s: STATUS %016h before the reset", label, value));
+
+    key = random_below(CURVE_N - 384'd1) + 384'd1;
+    fork
+      begin
+        if (kind != 1) begin
+          rst_n = 1'b0;
+          #(CORE_RESET_MIN_NS);
+          rst_n = 1'b1;
+          if (frame_after) begin
+            u_key.push_value(key, 1'b1);
+          end
+        end
+      end
+      begin
+        if (kind != 0) begin
+          ring_rst_n = 1'b0;
+          u_ring.node_reset();
+          #(RING_RESET_MIN_NS);
+          ring_rst_n = 1'b1;
+        end
+      end
+    join
+    wait_ring(8);
+    wait_status(STATUS_BUSY, 1'b0, 2000, label);
+    if (frame_after) begin
+      wait_key_taken(2000, label);
+      wait_clk(20);
+    end
+    read_status(value);
+    if (kind == 1 || frame_after) begin
+      check(value[STATUS_KEY_VALID] === 1'b1 && value[STATUS_KEY_RANGE] === 1'b0,
+            $sformatf("%s: STATUS %016h, expected a valid key", label, value));
+    end else begin
+      check(value[STATUS_KEY_VALID] === 1'b0 && value[STATUS_KEY_RANGE] === 1'b0,
+            $sformatf("%s: STATUS %016h, expected no key", label, value));
+    end
   endtask
 
   //------------------------------------------------------------------
@@ -901,6 +1011,86 @@
     connect();
     nonce_cut(1'b0, 3);
     nonce_cut(1'b0, 1);
+
+    key_cut_by_reset("rst_n in a key frame");
+    key_after_reset("key frame as rst_n ends");
+  endtask
+
+  // rst_n alone with three beats of a new frame taken, after a valid key. The vault offers the
+  // rest after the reset, and the block drops it.
+  task automatic key_cut_by_reset_alone(input string label);
+    logic [383:0] key;
+    logic [63:0] value;
+    longint limit;
+    int taken;
+
+    u_key.flush();
+    u_key.push_value(random_below(CURVE_N - 384'd1) + 384'd1, 1'b1);
+    wait_key_taken(2000, label);
+    wait_clk(20);
+    read_status(value);
+    check(value[STATUS_KEY_VALID] === 1'b1, $sformatf("%s: STATUS %016h before the frame", label, value));
+
+    key = random_below(CURVE_N - 384'd1) + 384'd1;
+    taken = u_key.beats_taken;
+    for (int i = 0; i < 3; i++) begin
+      u_key.push_beat(key[383 - 64 * i -: 64], i == 0, 1'b0);
+    end
+    limit = cycle + 2000;
+    while (u_key.beats_taken - taken < 3 && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_key.beats_taken - taken == 3, $sformatf("%s: %0d beats taken before the reset", label,
+                                                     u_key.beats_taken - taken));
+    pulse_core_reset(CORE_RESET_MIN_CLK);
+    for (int i = 3; i < 6; i++) begin
+      u_key.push_beat(key[383 - 64 * i -: 64], 1'b0, i == 5);
+    end
+    wait_status(STATUS_BUSY, 1'b0, 2000, label);
+    wait_key_taken(2000, label);
+    wait_clk(20);
+    read_status(value);
+    check(value[STATUS_KEY_VALID] === 1'b0 && value[STATUS_KEY_RANGE] === 1'b0,
+          $sformatf("%s: STATUS %016h, expected no key", label, value));
+  endtask
+
+  // the same, and with no key signing requests get ERROR Busy
+  task automatic key_cut_by_reset(input string label);
+    key_cut_by_reset_alone(label);
+`ifdef ERASURE_CHECKS
+    erasure_registers(label, '0);
+`endif
+    relock();
+    connect();
+    exchange_error($sformatf("%s: signed MEASUREMENTS", label), msg_get_measurements(1'b1, 8'h00, random_octets(32)),
+                   ERROR_BUSY);
+    exchange_error($sformatf("%s: KEY_EXCHANGE", label),
+                   msg_key_exchange(8'h00, 16'h0303, random_octets(32), CURVE_GX, CURVE_GY, random_octets(0)),
+                   ERROR_BUSY);
+  endtask
+
+  // A frame offered from the first cycle after rst_n is taken whole. A KEY_EXCHANGE with a point
+  // off the curve then fails its point check, which only a valid key reaches.
+  task automatic key_after_reset(input string label);
+    logic [383:0] key;
+    logic [63:0] value;
+
+    key = random_below(CURVE_N - 384'd1) + 384'd1;
+    pulse_core_reset_key_after(CORE_RESET_MIN_CLK, key, label);
+    wait_status(STATUS_BUSY, 1'b0, 2000, label);
+    wait_key_taken(2000, label);
+    wait_clk(20);
+    read_status(value);
+    check(value[STATUS_KEY_VALID] === 1'b1 && value[STATUS_KEY_RANGE] === 1'b0,
+          $sformatf("%s: STATUS %016h, expected a valid key", label, value));
+`ifdef ERASURE_CHECKS
+    erasure_registers(label, key);
+`endif
+    relock();
+    connect();
+    exchange_error($sformatf("%s: KEY_EXCHANGE off the curve", label),
+                   msg_key_exchange(8'h00, 16'h0404, random_octets(32), CURVE_GX, CURVE_GY ^ 384'd1, random_octets(0)),
+                   ERROR_INVALID_REQUEST);
   endtask
 
   //------------------------------------------------------------------
@@ -939,8 +1129,10 @@
     longint limit;
     int messages;
 
-    // the first signed MEASUREMENTS of the scenario
+    // the first signed MEASUREMENTS of the scenario, entered with a key frame in flight
+    scenario_debug_in_key_frame = 1;
     play_through("debug_measurements_a", 3);
+    scenario_debug_in_key_frame = 0;
 
     // after a signed response only r and s may remain, in S0 and S1
     expect_field_clear(12, "after a signed MEASUREMENTS");
--- a/tb/spdm_tb_vectors.svh
+++ b/tb/spdm_tb_vectors.svh
@@ -11,6 +11,12 @@
   logic    lock_hashed;
   string   scenario;
   string   scenario_exchange;
+  // DEBUG_ENTER in a key frame (1 with the vault paused during the entry, 2 offering slowly),
+  // and a ring reset in the traffic of one exchange (-1: none)
+  int      scenario_debug_in_key_frame = 0;
+  int      scenario_ring_reset_exchange = -1;
+  // the scenario's key loaded by a frame offered as a core reset ends, after a frame cut by it
+  logic    scenario_key_after_reset = 1'b0;
 
   function automatic int open_vectors(input string name);
     int fd;
@@ -136,6 +142,10 @@
 
   task automatic wait_key_beats();
     longint limit;
+    // the debug state leaves the vault's beats on the link
+    if (key_shut_watch) begin
+      return;
+    end
     limit = cycle + 4000;
     while (u_key.pending() != 0 && cycle < limit) begin
       @(posedge clk);
@@ -191,6 +201,42 @@
     chain_digest = sha384(chain);
   endfunction
 
+  // ring_rst_n alone at its minimum while a request runs and a ring read is in flight; the
+  // core keeps its state, and the node answers again after the reset
+  task automatic ring_reset_in_traffic(input string label);
+    int ticket;
+    wait_clk(30);
+    u_ring.send_request(1'b0, REG_STATUS, '0, ticket);
+    wait_ring(2);
+    pulse_ring_reset(RING_RESET_MIN_RING);
+    u_ring.drive_now = 1'b1;
+    first_ring_access(1'b0, REG_ID, '0, ID_VALUE, $sformatf("%s: read right after ring_rst_n", label));
+    ring_expect(REG_ID, ID_VALUE, $sformatf("%s: ID after ring_rst_n", label));
+  endtask
+
+  // The scenario's vault key, loaded before its first line: a frame cut by a core reset, then
+  // the key offered from the first cycle after a second one. Neither reset leaves a trace that
+  // the scenario can see, since the store is not yet locked.
+  task automatic scenario_key_first(input string name);
+    int beat_exchange [$];
+    logic [63:0] beat_value [$];
+    logic [383:0] key;
+    logic [63:0] value;
+
+    scenario_scalars(name, key, beat_exchange, beat_value);
+    if ($isunknown(key)) begin
+      fail($sformatf("%s: no vault key to load first", name));
+      return;
+    end
+    key_cut_by_reset_alone($sformatf("%s: rst_n in a key frame", name));
+    pulse_core_reset_key_after(CORE_RESET_MIN_CLK, key, $sformatf("%s: key frame as rst_n ends", name));
+    wait_status(STATUS_BUSY, 1'b0, 2000, $sformatf("%s: erasure after rst_n", name));
+    wait_key_beats();
+    wait_clk(20);
+    read_status(value);
+    check(value[STATUS_KEY_VALID] === 1'b1, $sformatf("%s: STATUS %016h after the key frame", name, value));
+  endtask
+
   // one scenario file, from power-on
   task automatic play(input string name);
     play_through(name, -1);
@@ -219,6 +265,9 @@
     sha_checked = 0;
     lock_waiting = 1'b0;
     lock_hashed = 1'b0;
+    if (scenario_key_after_reset) begin
+      scenario_key_first(name);
+    end
     fd = open_vectors({name, ".txt"});
     if (fd == 0) begin
       return;
@@ -268,7 +317,9 @@
         end
         "key_beat": begin
           void'($fscanf(fd, "%h %h", value, second));
-          u_key.push_beat(second[63:0], value[0], value[1]);
+          if (!scenario_key_after_reset) begin
+            u_key.push_beat(second[63:0], value[0], value[1]);
+          end
         end
         "rng_beat": begin
           void'($fscanf(fd, "%h", value));
@@ -277,7 +328,12 @@
         "debug_enter": begin
           void'($fscanf(fd, "%h", value));
           wait_key_beats();
-          ring_write(REG_CONTROL, 64'h2);
+          if (scenario_debug_in_key_frame != 0) begin
+            enter_debug_in_key_frame($sformatf("%s DEBUG_ENTER in a key frame", scenario),
+                                     scenario_debug_in_key_frame == 2);
+          end else begin
+            ring_write(REG_CONTROL, 64'h2);
+          end
         end
         "start_step": begin
           void'($fscanf(fd, "%h", value));
@@ -310,6 +366,9 @@
           void'($fscanf(fd, "%h", value));
           read_words(fd, int'(value), words);
           u_host.send_words(words, -1);
+          if (scenario_exchange == $sformatf("%0d", scenario_ring_reset_exchange)) begin
+            ring_reset_in_traffic($sformatf("%s exchange %s", scenario, scenario_exchange));
+          end
         end
         "response_words": begin
           void'($fscanf(fd, "%h", value));
