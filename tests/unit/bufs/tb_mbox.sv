// Unit testbench of the DOE mailbox: framing, buffers, back-pressure, abort and reset
module tb_mbox;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT inputs
  logic        rst_n;
  logic        scan_en;
  logic        doe_req_valid;
  logic [31:0] doe_req_data;
  logic        doe_req_last;
  logic        doe_rsp_ready;
  logic        doe_abort;
  logic        req_release;
  logic        rx_rd_en;
  logic [6:0]  rx_rd_addr;
  logic        rsp_start;
  logic [15:0] rsp_bytes;
  logic        tx_valid;
  logic [63:0] tx_data;
  logic        abort_done;
  logic        engine_busy;

  // DUT outputs
  logic        doe_req_ready;
  logic        doe_rsp_valid;
  logic [31:0] doe_rsp_data;
  logic        doe_rsp_last;
  logic        doe_busy;
  logic        doe_error;
  logic        req_valid;
  logic [10:0] req_bytes;
  logic [63:0] rx_rd_data;
  logic        rsp_idle;
  logic        tx_ready;
  logic        rsp_done;
  logic        abort_req;

  spdm_doe_mbox dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .doe_req_valid (doe_req_valid),
    .doe_req_ready (doe_req_ready),
    .doe_req_data  (doe_req_data),
    .doe_req_last  (doe_req_last),
    .doe_rsp_valid (doe_rsp_valid),
    .doe_rsp_ready (doe_rsp_ready),
    .doe_rsp_data  (doe_rsp_data),
    .doe_rsp_last  (doe_rsp_last),
    .doe_abort     (doe_abort),
    .doe_busy      (doe_busy),
    .doe_error     (doe_error),
    .req_valid     (req_valid),
    .req_bytes     (req_bytes),
    .req_release   (req_release),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_addr    (rx_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .rsp_idle      (rsp_idle),
    .rsp_start     (rsp_start),
    .rsp_bytes     (rsp_bytes),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .rsp_done      (rsp_done),
    .abort_req     (abort_req),
    .abort_done    (abort_done),
    .engine_busy   (engine_busy)
  );

  // bookkeeping
  int errors = 0;
  int scenario_errors = 0;
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    scenario_errors++;
    if (errors < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic scenario_end(input string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, scenario_errors);
    end
    scenario_errors = 0;
  endtask

  // Every output must be stable while the inputs change inside a cycle.
  logic probe_enable = 1'b0;

  always @(negedge clk) begin
    if (probe_enable) begin
      automatic logic [129:0] inputs_saved;
      automatic logic [159:0] noise;
      automatic logic [116:0] outputs_before;
      automatic logic [116:0] outputs_after;
      #2;
      inputs_saved = {scan_en, doe_req_valid, doe_req_data, doe_req_last, doe_rsp_ready, doe_abort,
                      req_release, rx_rd_en, rx_rd_addr, rsp_start, rsp_bytes, tx_valid, tx_data,
                      abort_done, engine_busy};
      outputs_before = {doe_req_ready, doe_rsp_valid, doe_rsp_data, doe_rsp_last, doe_busy, doe_error,
                        req_valid, req_bytes, rx_rd_data, rsp_idle, tx_ready, rsp_done, abort_req};
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
      {scan_en, doe_req_valid, doe_req_data, doe_req_last, doe_rsp_ready, doe_abort,
       req_release, rx_rd_en, rx_rd_addr, rsp_start, rsp_bytes, tx_valid, tx_data,
       abort_done, engine_busy} = noise[129:0];
      #1;
      outputs_after = {doe_req_ready, doe_rsp_valid, doe_rsp_data, doe_rsp_last, doe_busy, doe_error,
                       req_valid, req_bytes, rx_rd_data, rsp_idle, tx_ready, rsp_done, abort_req};
      if (outputs_after !== outputs_before) begin
        fail("an output moved with the inputs inside a cycle");
      end
      {scan_en, doe_req_valid, doe_req_data, doe_req_last, doe_rsp_ready, doe_abort,
       req_release, rx_rd_en, rx_rd_addr, rsp_start, rsp_bytes, tx_valid, tx_data,
       abort_done, engine_busy} = inputs_saved;
    end
  end

  // ---------------------------------------------------------------- request side

  typedef logic [32:0] doe_word_t;
  typedef byte unsigned byte_queue_t[$];

  byte_queue_t expected_requests[$];
  int          request_gap = 0;
  bit          request_stop = 1'b0;
  int          words_taken = 0;

  function automatic logic [31:0] pack_dword(input byte_queue_t bytes_in, input int first);
    logic [31:0] dword = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (first + i < bytes_in.size()) begin
        dword[8*i +: 8] = bytes_in[first + i];
      end
    end
    return dword;
  endfunction

  // a DOE object around a payload; length_override 0 keeps the right length
  function automatic void build_object(input byte_queue_t payload, input logic [31:0] header0,
                                       input int length_override, input int words_override,
                                       ref doe_word_t words[$]);
    int dwords = (payload.size() + 3) / 4;
    int length = length_override != 0 ? length_override : dwords + 2;
    int count = words_override != 0 ? words_override : dwords + 2;
    words.delete();
    for (int i = 0; i < count; i++) begin
      logic [31:0] data;
      if (i == 0) begin
        data = header0;
      end else if (i == 1) begin
        data = length[31:0];
      end else begin
        data = pack_dword(payload, 4 * (i - 2));
      end
      words.push_back({i == count - 1, data});
    end
  endfunction

  function automatic byte_queue_t random_payload(input int dwords);
    byte_queue_t payload;
    for (int i = 0; i < 4 * dwords; i++) begin
      payload.push_back(8'($urandom));
    end
    return payload;
  endfunction

  task automatic send_words(input doe_word_t words[$]);
    int index = 0;
    while (index < words.size() && !request_stop) begin
      @(negedge clk);
      if (request_stop) begin
        doe_req_valid = 1'b0;
        break;
      end
      if ($urandom_range(99) < request_gap) begin
        doe_req_valid = 1'b0;
        doe_req_data = $urandom;
        doe_req_last = 1'($urandom);
        continue;
      end
      doe_req_valid = 1'b1;
      {doe_req_last, doe_req_data} = words[index];
      if (doe_req_ready) begin
        index++;
        words_taken++;
      end
    end
    @(negedge clk);
    doe_req_valid = 1'b0;
  endtask

  // protocol-unit model: read the held request, compare it, release it
  int  release_delay_max = 6;
  bit  reading = 1'b0;
  int  requests_checked = 0;

  // the port stays closed from a last word on, and while a request is held
  bit after_last = 1'b0;

  always @(negedge clk) begin
    #1;
    if (rst_n) begin
      if (after_last && doe_req_ready) begin
        fail("doe_req_ready high in the cycle after a last word");
      end
      if (req_valid && (doe_req_ready || !doe_busy)) begin
        fail("port open while a request is held");
      end
    end
    after_last = rst_n && doe_req_valid && doe_req_ready && doe_req_last;
  end

  task automatic consume_requests();
    forever begin
      byte_queue_t expected;
      int words;
      bit aborted = 1'b0;
      @(negedge clk);
      if (!req_valid || !rst_n) begin
        continue;
      end
      reading = 1'b1;
      if (expected_requests.size() == 0) begin
        fail("req_valid without an expected request");
        reading = 1'b0;
        req_release = 1'b1;
        @(negedge clk);
        req_release = 1'b0;
        continue;
      end
      expected = expected_requests.pop_front();
      if (req_bytes != 11'(expected.size())) begin
        fail($sformatf("req_bytes %0d, expected %0d", req_bytes, expected.size()));
      end
      words = (expected.size() + 7) / 8;
      for (int w = 0; w < words && !aborted; w++) begin
        logic [63:0] want = 64'd0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < expected.size()) begin
            want[63 - 8 * b -: 8] = expected[8 * w + b];
          end
        end
        while ($urandom_range(3) == 0) begin
          rx_rd_en = 1'b0;
          @(negedge clk);
        end
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'(w);
        @(negedge clk);
        rx_rd_en = 1'b0;
        if (!req_valid) begin
          aborted = 1'b1;
        end else if (rx_rd_data !== want) begin
          fail($sformatf("request word %0d is %h, expected %h", w, rx_rd_data, want));
        end
      end
      repeat ($urandom_range(release_delay_max)) begin
        if (!aborted) begin
          if (!req_valid) begin
            aborted = 1'b1;
          end
          @(negedge clk);
        end
      end
      if (!aborted) begin
        req_release = 1'b1;
        @(negedge clk);
        req_release = 1'b0;
        requests_checked++;
      end
      reading = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------- response side

  doe_word_t expected_rsp[$];
  int        rsp_ready_pct = 100;
  int        tx_gap = 0;
  bit        last_pending = 1'b0;
  int        responses_done = 0;
  int        rsp_words_seen = 0;

  // port monitor
  always @(negedge clk) begin
    if (!rst_n) begin
      doe_rsp_ready = 1'b0;
      if (doe_rsp_valid) begin
        fail("doe_rsp_valid during reset");
      end
      last_pending = 1'b0;
    end else begin
      if (last_pending && !rsp_done) begin
        fail("rsp_done missing after the last DWORD");
      end
      if (!last_pending && rsp_done) begin
        fail("rsp_done without a last DWORD");
      end
      last_pending = 1'b0;
      doe_rsp_ready = $urandom_range(99) < rsp_ready_pct;
      if (doe_rsp_valid && doe_rsp_ready) begin
        rsp_words_seen++;
        if (expected_rsp.size() == 0) begin
          fail($sformatf("unexpected response DWORD %h", doe_rsp_data));
        end else begin
          automatic doe_word_t want = expected_rsp.pop_front();
          if ({doe_rsp_last, doe_rsp_data} !== want) begin
            fail($sformatf("response DWORD %h last %0d, expected %h last %0d",
                           doe_rsp_data, doe_rsp_last, want[31:0], want[32]));
          end
        end
        if (doe_rsp_last) begin
          last_pending = 1'b1;
          responses_done++;
        end
      end
      if (abort_req) begin
        expected_rsp.delete();
      end
    end
  end

  // fill of the transmit FIFO
  int fifo_peak = 0;

  always @(negedge clk) begin
    if (int'(dut.u_tx.fifo_count) > fifo_peak) begin
      fifo_peak = int'(dut.u_tx.fifo_count);
    end
  end

  // assembler model: start a response and feed its words
  bit source_stop = 1'b0;

  task automatic send_response(input int nbytes);
    byte_queue_t message;
    int words = (nbytes + 7) / 8;
    int dwords = (nbytes + 3) / 4;
    int index = 0;
    for (int i = 0; i < nbytes; i++) begin
      message.push_back(8'($urandom));
    end
    while (!rsp_idle) begin
      @(negedge clk);
    end
    expected_rsp.push_back({1'b0, 32'h0001_0001});
    expected_rsp.push_back({dwords == 0, 32'(dwords + 2)});
    for (int d = 0; d < dwords; d++) begin
      expected_rsp.push_back({d == dwords - 1, pack_dword(message, 4 * d)});
    end
    rsp_start = 1'b1;
    rsp_bytes = 16'(nbytes);
    @(negedge clk);
    rsp_start = 1'b0;
    rsp_bytes = 16'($urandom);
    while (index < words && !source_stop) begin
      if ($urandom_range(99) < tx_gap) begin
        tx_valid = 1'b0;
        tx_data = {$urandom, $urandom};
      end else begin
        tx_valid = 1'b1;
        tx_data = {$urandom, $urandom};
        for (int b = 0; b < 8; b++) begin
          if (8 * index + b < nbytes) begin
            tx_data[63 - 8 * b -: 8] = message[8 * index + b];
          end
        end
        if (tx_ready) begin
          index++;
        end
      end
      @(negedge clk);
    end
    tx_valid = 1'b0;
    // the response owes no more words, so the FIFO takes none
    if (!source_stop && tx_ready && !rsp_idle) begin
      fail("tx_ready high after the last word of a response");
    end
  endtask

  task automatic wait_response_done(input int limit);
    int waited = 0;
    while ((expected_rsp.size() != 0 || !rsp_idle) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("response not finished, %0d DWORDs outstanding", expected_rsp.size()));
    end
  endtask

  task automatic wait_requests_done(input int limit);
    int waited = 0;
    while ((expected_requests.size() != 0 || req_valid || reading) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("request not delivered");
    end
  endtask

  // abort model: report the operation stopped after a while, or after abort_hold cycles
  int abort_count = 0;
  int abort_hold = 0;

  always @(negedge clk) begin
    if (rst_n && abort_req) begin
      abort_count++;
      fork
        begin
          automatic int delay = (abort_hold != 0) ? abort_hold : $urandom_range(2, 12);
          repeat (delay) begin
            @(negedge clk);
            if (doe_req_ready) begin
              fail("doe_req_ready high during an abort");
            end
            if (!doe_busy) begin
              fail("doe_busy low during an abort");
            end
          end
          abort_done = 1'b1;
          @(negedge clk);
          abort_done = 1'b0;
        end
      join_none
    end
  end

  task automatic pulse_abort();
    doe_abort = 1'b1;
    @(negedge clk);
    doe_abort = 1'b0;
  endtask

  task automatic reset_dut(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (doe_req_ready) begin
        fail("doe_req_ready high in reset");
      end
      if (!doe_busy) begin
        fail("doe_busy low in reset");
      end
    end
    expected_requests.delete();
    expected_rsp.delete();
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- scenarios

  task automatic good_request(input int dwords);
    doe_word_t words[$];
    byte_queue_t payload = random_payload(dwords);
    build_object(payload, 32'h0001_0001, 0, 0, words);
    expected_requests.push_back(payload);
    send_words(words);
  endtask

  task automatic bad_request(input logic [31:0] header0, input int dwords, input int length, input int count,
                             input string name);
    doe_word_t words[$];
    byte_queue_t payload = random_payload(dwords);
    build_object(payload, header0, length, count, words);
    send_words(words);
    repeat (4) @(negedge clk);
    if (!doe_error) begin
      fail({"doe_error not set by ", name});
    end
    if (req_valid) begin
      fail({"req_valid set by ", name});
    end
    good_request($urandom_range(1, 20));
    wait_requests_done(2000);
    if (doe_error) begin
      fail({"doe_error still set after a good object following ", name});
    end
  endtask

  initial begin
    int lengths[$];
    scan_en = 1'b0;
    doe_req_valid = 1'b0;
    doe_req_data = 32'd0;
    doe_req_last = 1'b0;
    doe_rsp_ready = 1'b0;
    doe_abort = 1'b0;
    req_release = 1'b0;
    rx_rd_en = 1'b0;
    rx_rd_addr = 7'd0;
    rsp_start = 1'b0;
    rsp_bytes = 16'd0;
    tx_valid = 1'b0;
    tx_data = 64'd0;
    abort_done = 1'b0;
    engine_busy = 1'b0;
    rst_n = 1'b0;

    // reset: nothing is taken, then the first cycle after it takes a word
    begin
      doe_word_t words[$];
      automatic byte_queue_t payload = random_payload(3);
      build_object(payload, 32'h0001_0001, 0, 0, words);
      doe_req_valid = 1'b1;
      {doe_req_last, doe_req_data} = words.pop_front();
      reset_dut(6);
      expected_requests.push_back(payload);
      fork
        consume_requests();
      join_none
      #1;
      if (!doe_req_ready) begin
        fail("doe_req_ready low in the first cycle after reset");
      end
      probe_enable = 1'b1;
      send_words(words);
      wait_requests_done(2000);
    end
    scenario_end("reset_and_first_cycle");

    // requests of many lengths with gaps
    lengths = '{1, 2, 3, 4, 255, 256, 128, 127};
    for (int i = 0; i < 50; i++) begin
      lengths.push_back($urandom_range(1, 256));
    end
    foreach (lengths[i]) begin
      request_gap = (i % 3) * 30;
      good_request(lengths[i]);
    end
    wait_requests_done(5000);
    if (requests_checked != 59) begin
      fail($sformatf("%0d requests checked, expected 59", requests_checked));
    end
    scenario_end("requests_with_gaps");

    // objects that must be dropped
    request_gap = 20;
    bad_request(32'h0001_0002, 4, 0, 0, "another vendor");
    bad_request(32'h0002_0001, 4, 0, 0, "another type");
    bad_request(32'h0001_0001, 4, 2, 0, "length 2");
    bad_request(32'h0001_0001, 4, 1, 0, "length 1");
    bad_request(32'h0001_0001, 4, 32'h0004_0000, 0, "length 0 (2^18)");
    bad_request(32'h0001_0001, 257, 259, 0, "length 259");
    bad_request(32'h0001_0001, 4, 7, 0, "last before the length");
    bad_request(32'h0001_0001, 8, 6, 0, "last after the length");
    bad_request(32'h0001_0001, 4, 0, 1, "last on DWORD 0");
    bad_request(32'h0001_0001, 4, 0, 2, "last on DWORD 1");
    scenario_end("objects_dropped");

    // responses of every length modulo 8 with back-pressure and gaps
    rsp_ready_pct = 60;
    tx_gap = 30;
    for (int n = 0; n <= 48; n++) begin
      send_response(n);
    end
    for (int i = 0; i < 20; i++) begin
      send_response($urandom_range(49, 1100));
    end
    wait_response_done(20000);
    scenario_end("responses_every_length");

    // a response larger than the transmit buffer, slow and fast consumers
    rsp_ready_pct = 15;
    tx_gap = 0;
    fifo_peak = 0;
    send_response(5000);
    wait_response_done(100000);
    if (fifo_peak != 128) begin
      fail($sformatf("transmit FIFO peaked at %0d words, never full", fifo_peak));
    end
    rsp_ready_pct = 100;
    send_response(4093);
    wait_response_done(100000);
    scenario_end("response_larger_than_buffer");

    // both directions at once
    rsp_ready_pct = 70;
    tx_gap = 20;
    request_gap = 10;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          send_response($urandom_range(4, 2000));
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          good_request($urandom_range(1, 256));
        end
      end
    join
    wait_response_done(50000);
    wait_requests_done(5000);
    scenario_end("requests_and_responses_together");

    // abort in mid-request
    request_gap = 0;
    begin
      doe_word_t words[$];
      automatic byte_queue_t payload = random_payload(100);
      automatic int aborts_before = abort_count;
      automatic int taken_before = words_taken;
      build_object(payload, 32'h0001_0001, 0, 0, words);
      fork
        send_words(words);
        begin
          while (words_taken < taken_before + 40) @(negedge clk);
          pulse_abort();
          request_stop = 1'b1;
          // a second pulse while the first abort is pending adds nothing
          @(negedge clk);
          pulse_abort();
        end
      join
      request_stop = 1'b0;
      repeat (30) @(negedge clk);
      if (abort_count != aborts_before + 1) begin
        fail("abort_req did not pulse once");
      end
      if (req_valid) begin
        fail("partial request delivered after abort");
      end
      if (doe_busy || !doe_req_ready) begin
        fail("port not reopened after abort_done");
      end
      good_request(9);
      wait_requests_done(2000);
    end
    scenario_end("abort_mid_request");

    // abort in mid-response: no further word of it, the next object starts with its header
    rsp_ready_pct = 50;
    tx_gap = 0;
    begin
      int seen_before;
      fork
        send_response(3000);
        begin
          seen_before = rsp_words_seen;
          while (rsp_words_seen < seen_before + 60) @(negedge clk);
          pulse_abort();
          source_stop = 1'b1;
        end
      join
      source_stop = 1'b0;
      repeat (3) @(negedge clk);
      if (doe_rsp_valid) begin
        fail("doe_rsp_valid still high after abort");
      end
      repeat (30) @(negedge clk);
      if (!rsp_idle) begin
        fail("rsp_idle low after abort");
      end
      send_response(21);
      wait_response_done(2000);
    end
    scenario_end("abort_mid_response");

    // The units see the abort late, so rsp_start can come in any cycle from abort_req to the
    // cycle before abort_done. It must open no object.
    rsp_ready_pct = 100;
    abort_hold = 6;
    for (int offset = 0; offset < 6; offset++) begin
      pulse_abort();
      repeat (offset) @(negedge clk);
      rsp_start = 1'b1;
      rsp_bytes = 16'd24;
      @(negedge clk);
      rsp_start = 1'b0;
      repeat (20) @(negedge clk);
      if (!rsp_idle || tx_ready || doe_busy) begin
        fail($sformatf("rsp_start %0d cycles after abort_req opened a response", offset));
      end
    end
    abort_hold = 0;
    send_response(21);
    wait_response_done(2000);
    scenario_end("start_during_abort");

    // abort while a complete request waits in the buffer
    release_delay_max = 200;
    begin
      automatic int waited = 0;
      good_request(30);
      while (!req_valid && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      repeat (5) @(negedge clk);
      pulse_abort();
      repeat (3) @(negedge clk);
      if (req_valid) begin
        fail("held request still valid after abort");
      end
      repeat (30) @(negedge clk);
      release_delay_max = 6;
      good_request(12);
      wait_requests_done(2000);
    end
    scenario_end("abort_held_request");

    // a release while no request is held changes nothing
    request_gap = 0;
    begin
      doe_word_t words[$];
      automatic byte_queue_t payload = random_payload(6);
      build_object(payload, 32'h0001_0001, 0, 0, words);
      expected_requests.push_back(payload);
      fork
        send_words(words);
        begin
          do begin
            @(negedge clk);
            #1;
          end while (!(doe_req_valid && doe_req_ready && doe_req_last));
          @(negedge clk);
          req_release = 1'b1;
          @(negedge clk);
          req_release = 1'b0;
        end
      join
      wait_requests_done(2000);
    end
    scenario_end("release_without_request");

    // engine_busy closes the port and shows on doe_busy
    engine_busy = 1'b1;
    repeat (2) @(negedge clk);
    if (doe_req_ready || !doe_busy) begin
      fail("engine_busy does not close the port");
    end
    engine_busy = 1'b0;
    repeat (2) @(negedge clk);
    if (!doe_req_ready || doe_busy) begin
      fail("port not open after engine_busy");
    end
    scenario_end("engine_busy");

    // reset in mid-traffic, then normal work
    rsp_ready_pct = 60;
    fork
      send_response(2000);
      good_request(200);
      begin
        repeat (70) @(negedge clk);
        source_stop = 1'b1;
        request_stop = 1'b1;
        reset_dut(3);
      end
    join
    source_stop = 1'b0;
    request_stop = 1'b0;
    repeat (2) @(negedge clk);
    if (req_valid || !rsp_idle || doe_error) begin
      fail("state left over after reset");
    end
    send_response(37);
    good_request(17);
    wait_response_done(5000);
    wait_requests_done(5000);
    scenario_end("reset_mid_traffic");

    $display("requests checked %0d, responses %0d, response DWORDs %0d, aborts %0d",
             requests_checked, responses_done, rsp_words_seen, abort_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("ERROR watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
