diff --git a/tb/plusargs.txt b/tb/plusargs.txt
index 3b60fc7..fafb42f 100644
--- a/tb/plusargs.txt
+++ b/tb/plusargs.txt
@@ -9,4 +9,4 @@
 +test=debug
 +test=points
 +test=scalars
-+test=exchange
++test=erasure
diff --git a/tb/spdm_tb.sv b/tb/spdm_tb.sv
index 1cf5ad2..4284cdd 100644
--- a/tb/spdm_tb.sv
+++ b/tb/spdm_tb.sv
@@ -108,6 +108,7 @@ module spdm_tb;
   longint watchdog_cycles = WATCHDOG_CYCLES;
   string  vector_file;
   logic   verbose = 1'b0;
+  logic   clocks_held = 1'b0;
 
   spdm_top dut (
     .clk           (clk),
@@ -239,6 +240,7 @@ module spdm_tb;
   `include "spdm_tb_common.svh"
   `include "spdm_tb_vectors.svh"
   `include "spdm_tb_runs.svh"
+  `include "spdm_tb_erasure.svh"
 
   // clocks
   initial begin
@@ -247,7 +249,9 @@ module spdm_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     forever begin
       #(period_ns / 2.0);
-      clk = ~clk;
+      if (!clocks_held) begin
+        clk = ~clk;
+      end
     end
   end
 
@@ -258,7 +262,9 @@ module spdm_tb;
     ring_phase_ns = 0.37 + 0.001 * ((seed * 733) % 3000);
     #(ring_phase_ns);
     forever begin
-      ring_clk = ~ring_clk;
+      if (!clocks_held) begin
+        ring_clk = ~ring_clk;
+      end
       #(RING_PERIOD_NS / 2.0);
     end
   end
@@ -303,7 +309,7 @@ module spdm_tb;
   initial begin
     wait (run_selected);
     if (!(test_name inside {"workload", "ladder", "modmul", "doe", "resets", "reset_min", "links", "transcript",
-                            "debug", "points", "scalars", "exchange", "play", "datapath"})) begin
+                            "debug", "points", "scalars", "exchange", "erasure", "play", "datapath", "scan_dump"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -397,6 +403,14 @@ module spdm_tb;
     end
   end
 
+  initial begin
+    wait (run_selected);
+    if (test_name == "erasure") begin
+      run_erasure();
+      finish_run();
+    end
+  end
+
   // one vector file by name, for the long runs and for measuring
   initial begin
     wait (run_selected);
@@ -422,4 +436,13 @@ module spdm_tb;
     end
   end
 
+  // netlists only, since the RTL has no chains
+  initial begin
+    wait (run_selected);
+    if (test_name == "scan_dump") begin
+      run_scan_dump();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/spdm_tb_beat_source.sv b/tb/spdm_tb_beat_source.sv
index b3e9099..0a625d3 100644
--- a/tb/spdm_tb_beat_source.sv
+++ b/tb/spdm_tb_beat_source.sv
@@ -22,6 +22,8 @@ module spdm_tb_beat_source
   int    beats_taken;
   int    gap_percent;
   logic  offering;
+  // keep the last beat on the port between beats, as a source need not clear it
+  logic  hold_data;
 
   initial begin
     valid = 1'b0;
@@ -31,6 +33,7 @@ module spdm_tb_beat_source
     beats_taken = 0;
     gap_percent = 0;
     offering = 1'b0;
+    hold_data = 1'b0;
   end
 
   // six beats, first beat most significant
@@ -80,7 +83,7 @@ module spdm_tb_beat_source
       data = beats[0].data;
       first = beats[0].first;
       last = beats[0].last;
-    end else begin
+    end else if (!hold_data) begin
       data = '0;
       first = 1'b0;
       last = 1'b0;
diff --git a/tb/spdm_tb_common.svh b/tb/spdm_tb_common.svh
index ab010d5..0a7527c 100644
--- a/tb/spdm_tb_common.svh
+++ b/tb/spdm_tb_common.svh
@@ -8,6 +8,7 @@
   int           meas_indices [$];
   int           meas_word;
   logic [383:0] chain_digest;
+  logic [383:0] signing_key;
 
   // reporting
 
@@ -83,6 +84,7 @@
     rst_n = 1'b1;
     wait_clk(20);
     wait_ring(6);
+    wait_status(STATUS_BUSY, 1'b0, 2000, "erasure after power-on");
   endtask
 
   // rst_n low for the given clk cycles, ending just after an edge
diff --git a/tb/spdm_tb_erasure.svh b/tb/spdm_tb_erasure.svh
new file mode 100644
index 0000000..4f61163
--- /dev/null
+++ b/tb/spdm_tb_erasure.svh
@@ -0,0 +1,365 @@
+// The erasure run: requests ended in every way, each followed by its checks
+
+  localparam logic [3:0] PROG_POINT_CHECK = 4'd1;
+  localparam logic [3:0] PROG_SIGN = 4'd4;
+  localparam longint ERASURE_WATCHDOG_CYCLES = 400000;
+
+  // Start of the ECDH abort, counted from the draw of the ephemeral key. KEYGEN takes
+  // 10,954 cycles at start step 383 and ECDH about as long, so this lands mid-ECDH.
+  localparam int ECDH_ABORT_DELAY = 16000;
+
+  int register_failures = 0;
+
+  // one line per ending and group, for tests/erasure/run.sh
+  function automatic void erasure_group(input string ending, input string group, input string found);
+    if (found == "") begin
+      $display("ERASURE pass %s / %s", ending, group);
+    end else begin
+      $display("ERASURE FAIL %s / %s:%s", ending, group, found);
+      failures++;
+      register_failures++;
+    end
+  endfunction
+
+  // the ending's own problems, register groups left out
+  function automatic int response_mark();
+    return failures - register_failures;
+  endfunction
+
+  function automatic void erasure_response(input string ending, input int mark);
+    $display("ERASURE %s %s / response%s", (response_mark() == mark) ? "pass" : "FAIL", ending,
+             (response_mark() == mark) ? "" : ": see the BENCH FAIL lines above");
+  endfunction
+
+`ifdef ERASURE_CHECKS
+  `include "erasure_checks.svh"
+
+  // Programs as the datapath takes them, to place the aborts and for the figures. These
+  // look inside the block, so they exist only in the erasure build.
+  int     program_now = -1;
+  longint program_start;
+  longint program_done_at;
+  longint program_cycles [16];
+  int     program_runs [16];
+
+  int     abort_program;
+  logic   abort_seen = 1'b0;
+  longint abort_at;
+  longint abort_program_done;
+  longint abort_busy_last;
+
+  logic   reset_seen = 1'b0;
+  longint reset_high_at;
+  longint reset_busy_low_at;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      program_now = -1;
+    end
+    if (dut.pm_done === 1'b1 && program_now >= 0) begin
+      program_cycles[program_now] = cycle - program_start;
+      program_runs[program_now]++;
+      program_done_at = cycle;
+      if (abort_seen && program_now == abort_program && abort_program_done < 0) begin
+        abort_program_done = cycle;
+      end
+      program_now = -1;
+    end
+    if (dut.pm_cmd_valid === 1'b1 && dut.pm_cmd_ready === 1'b1) begin
+      program_now = dut.pm_cmd_prog[3] ? int'(PROG_CLEAR) : int'(dut.pm_cmd_prog);
+      program_start = cycle;
+    end
+
+    // doe_abort rising, and the last cycle of doe_busy after it
+    if (doe_abort === 1'b1 && !abort_seen) begin
+      abort_seen = 1'b1;
+      abort_at = cycle;
+      abort_program = program_now;
+      abort_program_done = -1;
+      abort_busy_last = cycle - 1;
+    end
+    if (abort_seen && doe_busy === 1'b1) begin
+      abort_busy_last = cycle;
+    end
+
+    // rst_n rising, and STATUS.BUSY low after it
+    if (rst_n === 1'b0) begin
+      reset_seen = 1'b1;
+      reset_high_at = -1;
+      reset_busy_low_at = -1;
+    end else if (reset_seen && reset_high_at < 0) begin
+      reset_high_at = cycle;
+    end else if (reset_seen && reset_busy_low_at < 0 && dut.u_ctrl.busy_flag === 1'b0) begin
+      reset_busy_low_at = cycle;
+    end
+  end
+`endif
+
+  // an abort while the given program runs (-1: none), with its latency figures
+  task automatic erasure_abort(input string label, input string figure_name, input int expected_program);
+    check(u_host.objects_waiting() == 0, $sformatf("%s: a response arrived before the abort", label));
+
+    // withdrawn first, so that the DRBG slice does not fill again after the abort empties it
+    u_rng.flush();
+    wait_clk(2);
+`ifdef ERASURE_CHECKS
+    abort_seen = 1'b0;
+`endif
+    abort_request(label);
+    wait_clk(2);
+    check(doe_busy === 1'b0, $sformatf("%s: doe_busy still set", label));
+`ifdef ERASURE_CHECKS
+    check(abort_program == expected_program, $sformatf("%s: the abort met program %0d, planned %0d", label,
+                                                        abort_program, expected_program));
+    figure({figure_name, "_cycles"}, abort_busy_last + 1 - abort_at);
+    if (abort_program >= 0) begin
+      figure({figure_name, "_after_pm_done"}, abort_busy_last + 1 - abort_program_done);
+    end
+    abort_seen = 1'b0;
+`endif
+  endtask
+
+  // the registers, then the next request must be answered
+  task automatic erasure_after_abort(input string ending, input int mark);
+`ifdef ERASURE_CHECKS
+    erasure_registers(ending, signing_key);
+`endif
+    exchange($sformatf("GET_DIGESTS after %s", ending), msg_get_digests(), msg_digests(chain_digest));
+    erasure_response(ending, mark);
+  endtask
+
+  task automatic erasure_done(input string ending, input int mark);
+    erasure_response(ending, mark);
+`ifdef ERASURE_CHECKS
+    erasure_registers(ending, signing_key);
+`endif
+  endtask
+
+  task automatic wait_beats_taken(input int first, input int count, input string label);
+    longint limit;
+    limit = cycle + 20000;
+    while (u_rng.beats_taken - first < count && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_rng.beats_taken - first >= count, $sformatf("%s: %0d DRBG beats drawn, expected %0d", label,
+                                                         u_rng.beats_taken - first, count));
+  endtask
+
+  // SHA messages done and digest beats returned, counted from the given marks
+  task automatic wait_sha(input int messages, input int message_count, input int returned, input int beat_count,
+                          input string label);
+    longint limit;
+    limit = cycle + 40000;
+    while ((u_sha.messages_done - messages < message_count || u_sha.beats_returned - returned < beat_count)
+           && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_sha.messages_done - messages >= message_count && u_sha.beats_returned - returned >= beat_count,
+          $sformatf("%s: %0d SHA messages and %0d digest beats, expected %0d and %0d", label,
+                    u_sha.messages_done - messages, u_sha.beats_returned - returned, message_count, beat_count));
+  endtask
+
+  // normal mode: ERROR answers, an idle abort and rst_n in a KEYGEN
+  task automatic erasure_normal();
+    logic [63:0] beats [$];
+    octets_t no_nonce;
+    string ending;
+    int mark;
+    int taken;
+    int programs_before;
+    longint limit;
+
+    power_on();
+`ifdef ERASURE_CHECKS
+    erasure_snapshot();
+`endif
+    chain = make_chain(96);
+    clear_blocks();
+    add_block(1, 48);
+    load_store(1'b1);
+    wait_status(STATUS_CHAIN_HASH, 1'b1, 20000, "chain hash after LOCK");
+    connect();
+    signing_key = random_below(CURVE_N - 384'd1) + 384'd1;
+    u_key.push_value(signing_key, 1'b1);
+    wait_key_beats();
+    wait_clk(20);
+
+    erasure_abort("abort with no request", "abort_idle", -1);
+
+    ending = "ERROR without a program";
+    mark = response_mark();
+`ifdef ERASURE_CHECKS
+    programs_before = 0;
+    foreach (program_runs[i]) begin
+      programs_before += program_runs[i];
+    end
+`endif
+    exchange_error(ending, msg_get_measurements(1'b0, 8'h09, no_nonce), ERROR_INVALID_REQUEST);
+`ifdef ERASURE_CHECKS
+    foreach (program_runs[i]) begin
+      programs_before -= program_runs[i];
+    end
+    check(programs_before == 0, $sformatf("%s: a program ran", ending));
+`endif
+    erasure_done(ending, mark);
+
+    ending = "ERROR after POINT_CHECK";
+    mark = response_mark();
+`ifdef ERASURE_CHECKS
+    programs_before = program_runs[PROG_POINT_CHECK];
+`endif
+    exchange_error(ending, msg_key_exchange(8'h00, 16'h0a0a, random_octets(32), CURVE_GX, CURVE_GY ^ 384'd1,
+                                            random_octets(0)), ERROR_INVALID_REQUEST);
+`ifdef ERASURE_CHECKS
+    check(program_runs[PROG_POINT_CHECK] == programs_before + 1, $sformatf("%s: POINT_CHECK did not run", ending));
+`endif
+    erasure_done(ending, mark);
+
+    // a slow host, so that the abort meets the response with no program running
+    ending = "abort in a CERTIFICATE response";
+    mark = response_mark();
+    u_host.ready_percent = 10;
+    u_host.send_message(msg_get_certificate(0, 96));
+    limit = cycle + 4000;
+    while (u_host.rsp_words.size() < 4 && cycle < limit) begin
+      @(posedge clk);
+    end
+    check(u_host.rsp_words.size() >= 4, $sformatf("%s: no response words before the abort", ending));
+    erasure_abort(ending, "abort_response", -1);
+    u_host.ready_percent = 100;
+    erasure_after_abort(ending, mark);
+
+    // The random data and an ephemeral key of n-2, and nothing for the SIGN never reached. The
+    // ladder form of n-2 has its top bits set, so the reset meets a ladder bit of 1.
+    ending = "rst_n in KEYGEN";
+    mark = response_mark();
+    u_rng.flush();
+    rng_push_random(4, beats);
+    u_rng.push_value(CURVE_N - 384'd2, 1'b0);
+    taken = u_rng.beats_taken;
+    u_host.send_message(msg_key_exchange(8'h00, 16'h0b0b, random_octets(32), CURVE_GX, CURVE_GY, random_octets(0)));
+    wait_beats_taken(taken, 10, ending);
+    wait_clk(3000);
+`ifdef ERASURE_CHECKS
+    check(program_now == int'(PROG_KEYGEN), $sformatf("%s: program %0d runs at the reset", ending, program_now));
+`endif
+    check(u_host.objects_waiting() == 0, $sformatf("%s: answered before the reset", ending));
+    pulse_core_reset(CORE_RESET_MIN_CLK);
+    u_host.forget_responses();
+    wait_status(STATUS_BUSY, 1'b0, 2000, $sformatf("%s: erasure after the reset", ending));
+`ifdef ERASURE_CHECKS
+    figure("reset_to_idle_cycles", reset_busy_low_at - reset_high_at);
+    erasure_registers(ending, signing_key);
+`endif
+    check(u_host.objects_waiting() == 0, $sformatf("%s: answered after the reset", ending));
+    relock();
+    connect();
+    exchange($sformatf("GET_DIGESTS after %s", ending), msg_get_digests(), msg_digests(chain_digest));
+    erasure_response(ending, mark);
+  endtask
+
+  // debug state: a signed MEASUREMENTS whole and aborted in its SIGN
+  task automatic erasure_measurements();
+    logic [63:0] beats [$];
+    string ending;
+    int mark;
+    int taken;
+    int messages;
+    int returned;
+
+    ending = "signed MEASUREMENTS";
+    mark = response_mark();
+    play_through("debug_measurements_a", 3);
+    erasure_done(ending, mark);
+
+    // the Nonce and the signing nonce k
+    ending = "abort in SIGN of MEASUREMENTS";
+    mark = response_mark();
+    u_rng.flush();
+    rng_push_random(10, beats);
+    taken = u_rng.beats_taken;
+    messages = u_sha.messages_done;
+    returned = u_sha.beats_returned;
+    u_host.send_message(msg_get_measurements(1'b1, 8'h00, random_octets(32)));
+    wait_beats_taken(taken, 10, ending);
+    wait_sha(messages, 1, returned, 6, ending);
+    wait_clk(1500);
+    erasure_abort(ending, "abort_sign_measurements", int'(PROG_SIGN));
+    erasure_after_abort(ending, mark);
+  endtask
+
+  // debug state: a KEY_EXCHANGE whole and aborted at four points
+  task automatic erasure_key_exchange();
+    logic [63:0] beats [$];
+    octets_t request;
+    string ending;
+    int mark;
+    int taken;
+    int messages;
+    int returned;
+
+    // The scenario's first KEY_EXCHANGE and the request after it, as test=exchange runs them,
+    // with the registers checked in between. Then only r and s may remain, in S0 and S1.
+    ending = "KEY_EXCHANGE";
+    mark = response_mark();
+    play_through("debug_key_exchange", 4);
+    erasure_done(ending, mark);
+    exchange("GET_DIGESTS after KEY_EXCHANGE_RSP", msg_get_digests(), msg_digests(chain_digest));
+    expect_field_clear(12, "after KEY_EXCHANGE_RSP");
+
+    // random data, ephemeral key and signing nonce
+    for (int point = 0; point < 4; point++) begin
+      ending = (point == 0) ? "abort in KEYGEN" : (point == 1) ? "abort in ECDH" :
+               (point == 2) ? "abort after the DHE message" : "abort in SIGN of KEY_EXCHANGE";
+      mark = response_mark();
+      u_rng.flush();
+      rng_push_random(16, beats);
+      taken = u_rng.beats_taken;
+      messages = u_sha.messages_done;
+      returned = u_sha.beats_returned;
+      request = msg_key_exchange(8'h00, 16'(16'h0c00 + point), random_octets(32), CURVE_GX, CURVE_GY,
+                                 random_octets(0));
+      u_host.send_message(request);
+      wait_beats_taken(taken, 10, ending);
+      case (point)
+        0: begin
+          wait_clk(2000);
+          erasure_abort(ending, "abort_keygen", int'(PROG_KEYGEN));
+        end
+        1: begin
+          wait_clk(ECDH_ABORT_DELAY);
+          check(u_sha.messages_done == messages, $sformatf("%s: the DHE message has left", ending));
+          erasure_abort(ending, "abort_ecdh", int'(PROG_ECDH));
+        end
+        2: begin
+          wait_sha(messages, 1, returned, 0, ending);
+          erasure_abort(ending, "abort_after_dhe", int'(PROG_CLEAR));
+        end
+        default: begin
+          wait_sha(messages, 2, returned, 6, ending);
+          wait_beats_taken(taken, 16, ending);
+          wait_clk(1500);
+          erasure_abort(ending, "abort_sign_key_exchange", int'(PROG_SIGN));
+        end
+      endcase
+      erasure_after_abort(ending, mark);
+    end
+  endtask
+
+  task automatic run_erasure();
+    if (!$test$plusargs("watchdog=")) begin
+      watchdog_cycles = ERASURE_WATCHDOG_CYCLES;
+    end
+    u_key.hold_data = 1'b1;
+    u_rng.hold_data = 1'b1;
+    erasure_normal();
+    erasure_measurements();
+    erasure_key_exchange();
+`ifdef ERASURE_CHECKS
+    figure("clear_cycles", program_cycles[PROG_CLEAR]);
+    figure("sign_step383_cycles", program_cycles[PROG_SIGN]);
+    figure("keygen_step383_cycles", program_cycles[PROG_KEYGEN]);
+    figure("ecdh_step383_cycles", program_cycles[PROG_ECDH]);
+    figure("point_check_cycles", program_cycles[PROG_POINT_CHECK]);
+`endif
+  endtask
diff --git a/tb/spdm_tb_runs.svh b/tb/spdm_tb_runs.svh
index e730dd6..3db13c7 100644
--- a/tb/spdm_tb_runs.svh
+++ b/tb/spdm_tb_runs.svh
@@ -26,8 +26,8 @@
   localparam longint ISSUES_INVP_LOOPS = 371;
   localparam longint ISSUES_KEYGEN = 6947;
   localparam longint ISSUES_ECDH = 6934;
-  localparam longint ISSUES_SIGN = 7424;
-  localparam longint ISSUES_POINT_CHECK = 5;
+  localparam longint ISSUES_SIGN = 7425;
+  localparam longint ISSUES_POINT_CHECK = 6;
   localparam longint MODMUL_START_END = 3;
 
   task automatic run_workload();
@@ -1076,3 +1076,210 @@
     play_through("debug_key_exchange", 5);
     expect_field_clear(12, "after KEY_EXCHANGE_RSP");
   endtask
+
+  //------------------------------------------------------------------
+  // scan_dump: a KEY_EXCHANGE and a signed MEASUREMENTS, then every scan
+  // chain unloaded as an attacker would; netlists only. By default from the
+  // debug state with start step 383, with +scan_dump_vault at full length
+  // with the vault's key.
+  //------------------------------------------------------------------
+
+  localparam string SCAN_DUMP_SCENARIO = "debug_log_reset_b";
+  localparam int SCAN_DUMP_KEY_EXCHANGE = 4;
+  localparam int SCAN_DUMP_SIGNED = 6;
+  localparam string SCAN_DUMP_VAULT_SCENARIO = "long_key_exchange";
+  localparam int SCAN_DUMP_VAULT_KEY_EXCHANGE = 3;
+  localparam int SIGNED_RESPONSE_CYCLES = 4000000;
+  localparam real SHIFT_PERIOD_NS = 10.0;
+
+  // The private key and the DRBG beats of each exchange, as a scenario lists them
+  task automatic scenario_scalars(input string name, output logic [383:0] key, ref int beat_exchange [$],
+                                  ref logic [63:0] beat_value [$]);
+    int fd;
+    int exchange_number;
+    int key_beats;
+    string line;
+    string tag;
+    logic [383:0] value;
+    logic [383:0] second;
+
+    key = 'x;
+    key_beats = 0;
+    exchange_number = -1;
+    fd = open_vectors({name, ".txt"});
+    if (fd == 0) begin
+      return;
+    end
+    // Values are read once the tag is known, because $sscanf in Verilator fails a line
+    // that has fewer values than the format.
+    while ($fgets(line, fd) != 0) begin
+      if ($sscanf(line, "%s", tag) != 1) begin
+        continue;
+      end
+      if (tag == "exchange" && $sscanf(line, "%s %h", tag, value) == 2) begin
+        exchange_number = int'(value);
+      end else if (tag == "test_key" && $sscanf(line, "%s %h", tag, value) == 2) begin
+        key = value;
+      end else if (tag == "key_beat" && $sscanf(line, "%s %h %h", tag, value, second) == 3) begin
+        key = {key[319:0], second[63:0]};
+        key_beats++;
+      end else if (tag == "rng_beat" && $sscanf(line, "%s %h", tag, value) == 2) begin
+        beat_exchange.push_back(exchange_number);
+        beat_value.push_back(value[63:0]);
+      end
+    end
+    $fclose(fd);
+    check(key_beats == 0 || key_beats == 6, $sformatf("%s: %0d key beats, expected one frame of 6", name, key_beats));
+  endtask
+
+  // six beats of one exchange from a given beat on, most significant first
+  function automatic logic [383:0] scalar_of(input int exchange_number, input int first, input int beat_exchange [$],
+                                             input logic [63:0] beat_value [$]);
+    logic [383:0] value;
+    int position;
+    value = '0;
+    position = 0;
+    foreach (beat_value[i]) begin
+      if (beat_exchange[i] == exchange_number) begin
+        if (position >= first && position < first + 6) begin
+          value = {value[319:0], beat_value[i]};
+        end
+        position++;
+      end
+    end
+    return value;
+  endfunction
+
+  function automatic int beats_of(input int exchange_number, input int beat_exchange [$]);
+    int count;
+    count = 0;
+    foreach (beat_exchange[i]) begin
+      count += int'(beat_exchange[i] == exchange_number);
+    end
+    return count;
+  endfunction
+
+  // A signed MEASUREMENTS of every block with the bench's own Nonce and k. The
+  // signature is not checked, only that it follows the expected unsigned part.
+  task automatic signed_measurements(output logic [383:0] nonce_k);
+    logic [63:0] beats [$];
+    octets_t payload;
+    octets_t want;
+    octets_t record;
+    logic [7:0] param1;
+    int block_count;
+    logic received;
+    int taken;
+
+    u_rng.flush();
+    rng_push_random(4, beats);
+    nonce_k = random_below(CURVE_N - 384'd1) + 384'd1;
+    u_rng.push_value(nonce_k, 1'b0);
+    taken = u_rng.beats_taken;
+    u_host.send_message(msg_get_measurements(1'b1, 8'hff, random_octets(32)));
+    doe_receive(payload, received, SIGNED_RESPONSE_CYCLES, "signed MEASUREMENTS");
+    if (!received) begin
+      return;
+    end
+    void'(measurement_record(8'hff, param1, block_count, record));
+    want = msg_measurements(param1, block_count, record, beats_to_octets(beats, 0, 4));
+    check(payload.size() == 4 * ((want.size() + 96 + 3) / 4),
+          $sformatf("signed MEASUREMENTS: %0d payload bytes for %0d and a signature", payload.size(), want.size()));
+    check(same_octets(slice(payload, 0, want.size()), want), "signed MEASUREMENTS: the unsigned part differs");
+    check(u_rng.beats_taken - taken == 10, $sformatf("signed MEASUREMENTS: %0d DRBG beats drawn, expected 10",
+                                                      u_rng.beats_taken - taken));
+  endtask
+
+  task automatic run_scan_dump();
+    int beat_exchange [$];
+    logic [63:0] beat_value [$];
+    logic [383:0] key;
+    logic [383:0] secret;
+    logic [383:0] nonce_measurements;
+    logic vault;
+    string scenario_name;
+    int key_exchange_number;
+    string in_bits [8];
+    string out_bits [8];
+    logic [7:0] pattern;
+    int shifts;
+
+    shifts = 0;
+    void'($value$plusargs("scan_shifts=%d", shifts));
+    if (shifts <= 0) begin
+      fail("scan_dump needs +scan_shifts=N");
+      return;
+    end
+    vault = $test$plusargs("scan_dump_vault");
+    scenario_name = vault ? SCAN_DUMP_VAULT_SCENARIO : SCAN_DUMP_SCENARIO;
+    key_exchange_number = vault ? SCAN_DUMP_VAULT_KEY_EXCHANGE : SCAN_DUMP_KEY_EXCHANGE;
+
+    // The reference dump is taken after the erasure that follows power-on, before any key,
+    // nonce or request has entered the block.
+    if ($test$plusargs("scan_dump_reference")) begin
+      power_on();
+    end else begin
+      // KEY_EXCHANGE draws 4 beats of RandomData, k_e, then k of its signature,
+      // a signed MEASUREMENTS 4 beats of Nonce, then k. A scalar drawn again
+      // would move these, so the counts are checked.
+      scenario_scalars(scenario_name, key, beat_exchange, beat_value);
+      check(beats_of(key_exchange_number, beat_exchange) == 16,
+            $sformatf("KEY_EXCHANGE draws %0d DRBG beats, expected 16", beats_of(key_exchange_number, beat_exchange)));
+      if (vault) begin
+        play_through(scenario_name, -1);
+        signed_measurements(nonce_measurements);
+        wait_clk(100);
+      end else begin
+        check(beats_of(SCAN_DUMP_SIGNED, beat_exchange) == 10,
+              $sformatf("signed MEASUREMENTS draws %0d DRBG beats, expected 10", beats_of(SCAN_DUMP_SIGNED, beat_exchange)));
+        play_through(scenario_name, SCAN_DUMP_SIGNED);
+        nonce_measurements = scalar_of(SCAN_DUMP_SIGNED, 4, beat_exchange, beat_value);
+      end
+      for (int i = 0; i < 48; i++) begin
+        secret[383 - 8 * i -: 8] = u_sha.dhe_secret[i];
+      end
+
+      // Sign-off forbids a bench that writes files, so the run prints what the check reads and
+      // tests/scan_dump/run.sh takes it from the log.
+      $display("SCAN_DUMP secret key %096h", key);
+      $display("SCAN_DUMP secret ephemeral %096h", scalar_of(key_exchange_number, 4, beat_exchange, beat_value));
+      $display("SCAN_DUMP secret nonce_exchange %096h", scalar_of(key_exchange_number, 10, beat_exchange, beat_value));
+      $display("SCAN_DUMP secret nonce_measurements %096h", nonce_measurements);
+      $display("SCAN_DUMP secret secret %096h", secret);
+    end
+
+    // Both clocks stop low, scan_en rises, and both clocks run at the shift
+    // period. The ports leave the protocol now, so the link checks stop.
+    checks_on = 1'b0;
+    @(negedge clk);
+    clocks_held = 1'b1;
+    #1;
+    clk = 1'b0;
+    ring_clk = 1'b0;
+    #(SHIFT_PERIOD_NS);
+    scan_en = 1'b1;
+    #(SHIFT_PERIOD_NS);
+
+    // scan_out is read before each shift, so shift 0 shows each chain's last flop
+    for (int step = 0; step < shifts; step++) begin
+      pattern = 8'($urandom());
+      scan_in = pattern;
+      #(SHIFT_PERIOD_NS / 2.0 - 1.0);
+      for (int chain = 0; chain < 8; chain++) begin
+        in_bits[chain] = {in_bits[chain], $sformatf("%b", pattern[chain])};
+        out_bits[chain] = {out_bits[chain], $sformatf("%b", scan_out[chain])};
+      end
+      #1;
+      clk = 1'b1;
+      ring_clk = 1'b1;
+      #(SHIFT_PERIOD_NS / 2.0);
+      clk = 1'b0;
+      ring_clk = 1'b0;
+    end
+
+    $display("SCAN_DUMP bits shifts %0d", shifts);
+    for (int chain = 0; chain < 8; chain++) begin
+      $display("SCAN_DUMP bits in %0d %s", chain, in_bits[chain]);
+      $display("SCAN_DUMP bits out %0d %s", chain, out_bits[chain]);
+    end
+  endtask
diff --git a/tb/spdm_tb_vectors.svh b/tb/spdm_tb_vectors.svh
index 2f32741..2f65abb 100644
--- a/tb/spdm_tb_vectors.svh
+++ b/tb/spdm_tb_vectors.svh
@@ -287,6 +287,7 @@
           void'($fscanf(fd, "%h", value));
           write_slot(4, value);
           ring_write(REG_CONTROL, 64'h4);
+          signing_key = value;
         end
         "core_reset": begin
           void'($fscanf(fd, "%h", value));
