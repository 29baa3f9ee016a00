`timescale 1ns / 1ps

// Four-state reset check of spdm_top: no control output may be unknown after reset
module tb_xprop;

  // minimum reset lengths at the ports
  localparam int CORE_RESET_CYCLES = 9;
  localparam int RING_RESET_CYCLES = 3;

  // The core clock runs at 832 ps, because the 1 ps grid would round the halves of 833 ps up to 834 ps.
  localparam real CORE_HALF_NS = 0.416;
  localparam real RING_HALF_NS = 2.0;
  localparam int IDLE_CYCLES = 100;
  localparam int WAIT_LIMIT = 400;
  localparam int MIN_CORE_CHECKS = 1000;
  localparam int MIN_RING_CHECKS = 250;
  localparam int REPORTS_PER_SIGNAL = 3;

  localparam logic [31:0] DOE_HEADER_SPDM = 32'h0001_0001;
  localparam logic [31:0] DOE_HEADER_OTHER = 32'h0002_0001;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        doe_req_valid;
  logic        doe_req_ready;
  logic [31:0] doe_req_data;
  logic        doe_req_last;
  logic        doe_rsp_valid;
  logic        doe_rsp_ready;
  logic [31:0] doe_rsp_data;
  logic        doe_rsp_last;
  logic        doe_abort;
  logic        doe_busy;
  logic        doe_error;
  logic        sha_msg_valid;
  logic        sha_msg_ready;
  logic [63:0] sha_msg_data;
  logic        sha_msg_first;
  logic        sha_msg_last;
  logic [2:0]  sha_msg_bytes;
  logic [1:0]  sha_msg_kind;
  logic        sha_dig_valid;
  logic        sha_dig_ready;
  logic [63:0] sha_dig_data;
  logic        sha_dig_last;
  logic        key_valid;
  logic        key_ready;
  logic [63:0] key_data;
  logic        key_first;
  logic        key_last;
  logic        rng_valid;
  logic        rng_ready;
  logic [63:0] rng_data;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  spdm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .doe_req_valid  (doe_req_valid),
    .doe_req_ready  (doe_req_ready),
    .doe_req_data   (doe_req_data),
    .doe_req_last   (doe_req_last),
    .doe_rsp_valid  (doe_rsp_valid),
    .doe_rsp_ready  (doe_rsp_ready),
    .doe_rsp_data   (doe_rsp_data),
    .doe_rsp_last   (doe_rsp_last),
    .doe_abort      (doe_abort),
    .doe_busy       (doe_busy),
    .doe_error      (doe_error),
    .sha_msg_valid  (sha_msg_valid),
    .sha_msg_ready  (sha_msg_ready),
    .sha_msg_data   (sha_msg_data),
    .sha_msg_first  (sha_msg_first),
    .sha_msg_last   (sha_msg_last),
    .sha_msg_bytes  (sha_msg_bytes),
    .sha_msg_kind   (sha_msg_kind),
    .sha_dig_valid  (sha_dig_valid),
    .sha_dig_ready  (sha_dig_ready),
    .sha_dig_data   (sha_dig_data),
    .sha_dig_last   (sha_dig_last),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .key_first      (key_first),
    .key_last       (key_last),
    .rng_valid      (rng_valid),
    .rng_ready      (rng_ready),
    .rng_data       (rng_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks, the ring's phase drawn from the seed
  real ring_phase_ns;

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_HALF_NS) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_phase_ns = real'($urandom_range(3999)) / 1000.0;
    #(ring_phase_ns);
    forever begin
      #(RING_HALF_NS) ring_clk = ~ring_clk;
    end
  end

  // unknown outputs by name
  int unknown_count [string];
  realtime first_unknown [string];
  int core_checks;
  logic start_unknown;
  int ring_checks;
  logic core_checking;
  logic ring_checking;

  function automatic void expect_known(input string name, input logic [63:0] value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    if (unknown_count[name] <= REPORTS_PER_SIGNAL) begin
      $display("XPROP unknown %s = %b at %0.1f ns", name, value, $realtime);
    end
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      expect_known("doe_req_ready", 64'(doe_req_ready));
      expect_known("doe_rsp_valid", 64'(doe_rsp_valid));
      expect_known("doe_rsp_last", 64'(doe_rsp_last));
      expect_known("doe_busy", 64'(doe_busy));
      expect_known("doe_error", 64'(doe_error));
      expect_known("sha_msg_valid", 64'(sha_msg_valid));
      expect_known("sha_msg_first", 64'(sha_msg_first));
      expect_known("sha_msg_last", 64'(sha_msg_last));
      expect_known("sha_msg_bytes", 64'(sha_msg_bytes));
      expect_known("sha_msg_kind", 64'(sha_msg_kind));
      expect_known("sha_dig_ready", 64'(sha_dig_ready));
      expect_known("key_ready", 64'(key_ready));
      expect_known("rng_ready", 64'(rng_ready));
      if (doe_rsp_valid === 1'b1) begin
        expect_known("doe_rsp_data", 64'(doe_rsp_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      expect_known("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", 64'(ring_out_data));
      end
    end
  end

  // transfers seen, to show that the traffic reached the outputs
  int response_words;
  int message_beats;
  int message_ends;
  int ring_flits_out;

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_flits_out += int'(ring_out_valid === 1'b1);
    end
  end

  // Inputs change on the falling edge. A word shown there is taken at the next
  // rising edge when the ready seen at the same falling edge is high.

  int core_waits_expired;

  task automatic doe_send(input logic [31:0] words [$]);
    int index;
    int waited;
    index = 0;
    waited = 0;
    while (index < words.size() && waited < WAIT_LIMIT) begin
      @(negedge clk);
      doe_req_valid = 1'b1;
      doe_req_data = words[index];
      doe_req_last = (index == words.size() - 1);
      if (doe_req_ready === 1'b1) begin
        index++;
        waited = 0;
      end else begin
        waited++;
      end
    end
    if (index < words.size()) begin
      core_waits_expired++;
    end
    @(negedge clk);
    doe_req_valid = 1'b0;
    doe_req_last = 1'b0;
    doe_req_data = '0;
  endtask

  task automatic key_send();
    logic [63:0] beats [6];
    int beat;
    int waited;
    foreach (beats[i]) begin
      beats[i] = {$urandom(), $urandom()};
    end
    beat = 0;
    waited = 0;
    while (beat < 6 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      key_valid = 1'b1;
      key_data = beats[beat];
      key_first = (beat == 0);
      key_last = (beat == 5);
      if (key_ready === 1'b1) begin
        beat++;
        waited = 0;
      end else begin
        waited++;
      end
    end
    if (beat < 6) begin
      core_waits_expired++;
    end
    @(negedge clk);
    key_valid = 1'b0;
    key_first = 1'b0;
    key_last = 1'b0;
    key_data = '0;
  endtask

  task automatic digest_send();
    logic [63:0] beats [6];
    int beat;
    int waited;
    foreach (beats[i]) begin
      beats[i] = {$urandom(), $urandom()};
    end
    beat = 0;
    waited = 0;
    while (beat < 6 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      sha_dig_valid = 1'b1;
      sha_dig_data = beats[beat];
      sha_dig_last = (beat == 5);
      if (sha_dig_ready === 1'b1) begin
        beat++;
        waited = 0;
      end else begin
        waited++;
      end
    end
    if (beat < 6) begin
      core_waits_expired++;
    end
    @(negedge clk);
    sha_dig_valid = 1'b0;
    sha_dig_last = 1'b0;
    sha_dig_data = '0;
  endtask

  // Sinks take words at random, and the DRBG always offers one.
  logic traffic_on;

  always @(negedge clk) begin
    if (traffic_on) begin
      doe_rsp_ready = ($urandom_range(3) != 0);
      sha_msg_ready = ($urandom_range(1) != 0);
      rng_valid = 1'b1;
      if (rng_ready === 1'b1) begin
        rng_data = {$urandom(), $urandom()};
      end
    end else begin
      doe_rsp_ready = 1'b0;
      sha_msg_ready = 1'b0;
      rng_valid = 1'b0;
    end
    response_words += int'(doe_rsp_valid === 1'b1 && doe_rsp_ready === 1'b1);
    message_beats += int'(sha_msg_valid === 1'b1 && sha_msg_ready === 1'b1);
    message_ends += int'(sha_msg_valid === 1'b1 && sha_msg_ready === 1'b1 && sha_msg_last === 1'b1);
  end

  task automatic doe_abort_pulse();
    @(negedge clk);
    doe_abort = 1'b1;
    @(negedge clk);
    doe_abort = 1'b0;
  endtask

  // register ring frames, one flit a cycle
  task automatic ring_send(input logic [15:0] flits [$]);
    foreach (flits[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flits[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_read(input logic [1:0] node, input logic [11:0] address);
    ring_send('{{2'b01, node, address}});
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [63:0] value);
    ring_send('{{2'b10, 2'b00, address}, value[63:48], value[47:32], value[31:16], value[15:0]});
  endtask

  // resets of one domain alone, at the minimum length
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // ring responses come back as a header flit 11 00 and, for a read, four data flits
  task automatic ring_wait_response();
    int waited;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!(ring_out_valid === 1'b1 && ring_out_data[15:12] === 4'b1100) && waited < WAIT_LIMIT);
    repeat (6) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_read_wait(input logic [11:0] address);
    ring_read(2'b00, address);
    ring_wait_response();
  endtask

  task automatic ring_write_wait(input logic [11:0] address, input logic [63:0] value);
    ring_write(address, value);
    ring_wait_response();
  endtask

  task automatic wait_message_end();
    int ends_before;
    int waited;
    ends_before = message_ends;
    waited = 0;
    while (message_ends == ends_before && waited < 4 * WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic idle_core(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // A small certificate store, then LOCK: 64 bytes of chain and one measurement block
  // (Index 1, specification 1, MeasurementSize 12) in words 8 and 9.
  task automatic ring_load_and_lock();
    ring_read_wait(12'h000);
    ring_write_wait(12'h003, 64'd64);
    ring_write_wait(12'h004, 64'd8);
    ring_write_wait(12'h005, 64'd16);
    ring_write_wait(12'h006, 64'd1);
    for (int word = 0; word < 8; word++) begin
      ring_write_wait(12'h400 + 12'(word), {$urandom(), $urandom()});
    end
    ring_write_wait(12'h408, {32'h0101_0c00, $urandom()});
    ring_write_wait(12'h409, {$urandom(), $urandom()});
    ring_write_wait(12'h002, 64'd1);
    ring_read_wait(12'h001);
  endtask

  task automatic traffic();
    // requests on every interface while the store is loaded
    fork
      begin
        doe_send('{DOE_HEADER_SPDM, 32'd3, 32'h0000_8410});
        idle_core(150);
        doe_send('{DOE_HEADER_OTHER, 32'd3, 32'h0000_8410});
        doe_send('{DOE_HEADER_SPDM, 32'd4, 32'h0000_e111, 32'h0000_0000});
      end
      key_send();
      ring_load_and_lock();
    join

    // the store's hashes go out and their digests come back
    fork
      begin
        wait_message_end();
        digest_send();
        wait_message_end();
        digest_send();
      end
      begin
        ring_read(2'b01, 12'h001);
        ring_read_wait(12'h001);
      end
    join

    // a reset of each domain alone, in the middle of a transfer
    fork
      doe_send('{DOE_HEADER_SPDM, 32'd3, 32'h0000_8410});
      begin
        idle_core(2);
        core_reset();
      end
      begin
        ring_write(12'h003, 64'd1);
        ring_reset();
      end
    join

    // traffic again after both resets, with an abort
    fork
      begin
        doe_send('{DOE_HEADER_SPDM, 32'd3, 32'h0000_8410});
        idle_core(20);
        doe_abort_pulse();
        doe_send('{DOE_HEADER_SPDM, 32'd3, 32'h0000_8410});
      end
      key_send();
      begin
        ring_read_wait(12'h000);
        ring_send('{16'h0123});
      end
    join
  endtask

  // run
  initial begin
    core_checks = 0;
    response_words = 0;
    message_beats = 0;
    message_ends = 0;
    ring_flits_out = 0;
    ring_checks = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_waits_expired = 0;
    traffic_on = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    doe_req_valid = 1'b0;
    doe_req_data = '0;
    doe_req_last = 1'b0;
    doe_rsp_ready = 1'b0;
    doe_abort = 1'b0;
    sha_msg_ready = 1'b0;
    sha_dig_valid = 1'b0;
    sha_dig_data = '0;
    sha_dig_last = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    key_first = 1'b0;
    key_last = 1'b0;
    rng_valid = 1'b0;
    rng_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets from power-on, each at its minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // A simulator that starts registers at 0 would pass this check without showing anything.
    #(CORE_HALF_NS / 2);
    start_unknown = $isunknown({doe_error, ring_out_valid, sha_msg_first, sha_msg_last, sha_msg_bytes,
                                sha_msg_kind, doe_rsp_last});
    fork
      begin
        repeat (CORE_RESET_CYCLES) begin
          @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) begin
          @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    idle_core(IDLE_CYCLES);
    traffic_on = 1'b1;
    traffic();
    idle_core(IDLE_CYCLES);
    traffic_on = 1'b0;
    idle_core(IDLE_CYCLES);
    finish_run();
  end

  task automatic finish_run();
    int unknown_signals;
    unknown_signals = unknown_count.size();
    $display("XPROP checked %0d core cycles and %0d ring cycles, ring phase %0.3f ns", core_checks, ring_checks,
             ring_phase_ns);
    $display("XPROP traffic: %0d response words, %0d SHA message beats, %0d ring flits out, %0d inputs not taken",
             response_words, message_beats, ring_flits_out, core_waits_expired);
    foreach (unknown_count[name]) begin
      $display("XPROP unknown output %s in %0d cycles, first at %0.1f ns", name, unknown_count[name],
               first_unknown[name]);
    end
    if (!start_unknown) begin
      $display("XPROP FAIL no output was unknown before reset, so the run was not four-state");
      $error("no unknown start");
    end else if (core_checks < MIN_CORE_CHECKS || ring_checks < MIN_RING_CHECKS) begin
      $display("XPROP FAIL too few cycles checked");
      $error("too few cycles checked");
    end else if (unknown_signals != 0) begin
      $display("XPROP FAIL %0d control outputs unknown after reset", unknown_signals);
      $error("unknown control outputs");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(50us);
    $display("XPROP FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
