// Core resets in the cycles in which fm_wdata holds a word of d or of a drawn scalar

  // A landing counts the clk edges from a reference event at the ports to the edge after which
  // rst_n falls. The control's flops take the reset at the third edge after that, so a landing of
  // n erases the word that fm_wdata holds in the cycle before edge n + 3. For d and k of a
  // signature the event is the last beat of the digest that SIGN loads, for k_e the last beat of
  // RandomData. Each word stays two cycles, and the words follow three cycles apart.
  localparam int FM_LANDINGS_KEY [12] = '{17, 18, 20, 21, 23, 24, 26, 27, 29, 30, 32, 33};
  localparam int FM_LANDINGS_NONCE [12] = '{35, 36, 38, 39, 41, 42, 44, 45, 47, 48, 50, 51};
  localparam int FM_LANDINGS_EPHEMERAL [12] = '{1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 16, 17};
  localparam int FM_LANDING_EDGES = 3;

  // in SIGN and in KEYGEN, after the last word
  localparam int FM_LANDING_SIGN = 60;
  localparam int FM_LANDING_KEYGEN = 40;

  // The debug state's KEY_EXCHANGE at a start step past the last ladder step, so that KEYGEN and
  // ECDH run no loop iteration and the request reaches SIGN in the 50,000 cycles of a run.
  localparam logic [63:0] FM_START_STEP = 64'd384;

  localparam int FM_EVENT_DIGEST = 0;
  localparam int FM_EVENT_RNG = 1;

  // the reference event and the count down to the reset, in one process
  int     fm_event_kind;
  int     fm_event_count;
  int     fm_countdown = -1;
  logic   fm_armed = 1'b0;
  logic   fm_fire = 1'b0;
  longint fm_event_at;

  always @(posedge clk) begin
    if (fm_armed) begin
      if ((fm_event_kind == FM_EVENT_DIGEST && sha_dig_valid === 1'b1 && sha_dig_ready === 1'b1
           && sha_dig_last === 1'b1) || (fm_event_kind == FM_EVENT_RNG && rng_valid === 1'b1
           && rng_ready === 1'b1)) begin
        fm_event_count--;
        if (fm_event_count == 0) begin
          fm_armed = 1'b0;
          fm_event_at = cycle;
        end
      end
    end else if (fm_countdown > 0) begin
      fm_countdown--;
    end
    if (!fm_armed && fm_countdown == 0) begin
      fm_countdown = -1;
      fm_fire = 1'b1;
    end
  end

  // rst_n of the minimum length, falling `landing` edges after the given event. The links'
  // sources are withdrawn with it, as sources that are reset too.
  task automatic fm_reset_after(input int kind, input int events, input int landing, input string label);
    longint limit;
    fm_event_kind = kind;
    fm_event_count = events;
    fm_countdown = landing;
    fm_fire = 1'b0;
    fm_armed = 1'b1;
    limit = cycle + 40000;
    while (!fm_fire && cycle < limit) begin
      @(posedge clk);
      #(DRIVE_NS);
    end
    if (!fm_fire) begin
      fail($sformatf("%s: no reference event for the reset", label));
      fm_armed = 1'b0;
      fm_countdown = -1;
      return;
    end
    fm_fire = 1'b0;
    rst_n = 1'b0;
    u_key.flush();
    u_rng.flush();
    repeat (CORE_RESET_MIN_CLK) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
  endtask

`ifdef ERASURE_CHECKS
  // The cycles, counted from the reference event, in which fm_wdata holds a word of the watched
  // value, and the cycle and word that the control's reset meets.
  logic [63:0] fm_watched [$];
  int          fm_held [$];
  int          fm_landed_at;
  logic [63:0] fm_landed_word;
  logic        fm_reset_before = 1'b1;

  function automatic logic fm_is_watched(input logic [63:0] word);
    foreach (fm_watched[i]) begin
      if (word === fm_watched[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (dut.u_ctrl.rst_n === 1'b1 && !fm_armed && fm_is_watched(dut.u_ctrl.fm_wdata)) begin
      if (fm_held.size() == 0 || fm_held[$] != int'(cycle - fm_event_at)) begin
        fm_held.push_back(int'(cycle - fm_event_at));
      end
    end
    if (dut.u_ctrl.rst_n === 1'b0 && fm_reset_before) begin
      fm_landed_at = int'(cycle - fm_event_at);
      fm_landed_word = dut.u_ctrl.fm_wdata;
    end
    fm_reset_before = dut.u_ctrl.rst_n;
  end

  function automatic void fm_watch(input logic [383:0] value, input logic [383:0] second = '0);
    fm_watched.delete();
    fm_held.delete();
    for (int i = 0; i < 6; i++) begin
      fm_watched.push_back(value[383 - 64 * i -: 64]);
      if (second != '0) begin
        fm_watched.push_back(second[383 - 64 * i -: 64]);
      end
    end
  endfunction

  function automatic void fm_expect_held(input string label, input logic key_and_nonce);
    int planned [$];
    for (int i = 0; i < 12; i++) begin
      planned.push_back((key_and_nonce ? FM_LANDINGS_KEY[i] : FM_LANDINGS_EPHEMERAL[i]) + FM_LANDING_EDGES);
    end
    for (int i = 0; i < 12 && key_and_nonce; i++) begin
      planned.push_back(FM_LANDINGS_NONCE[i] + FM_LANDING_EDGES);
    end
    check(fm_held == planned, $sformatf("%s: fm_wdata holds its words %p cycles after the event, the landings meet %p",
                                        label, fm_held, planned));
  endfunction

  function automatic void fm_expect_landed(input string label, input int landing);
    check(fm_landed_at == landing + FM_LANDING_EDGES && fm_is_watched(fm_landed_word),
          $sformatf("%s: the reset met fm_wdata at %016h, %0d cycles after the event, planned %0d", label,
                    fm_landed_word, fm_landed_at, landing + FM_LANDING_EDGES));
  endfunction
`endif

  // after the reset: no answer, the erasure, then the key, the store and the connection again
  task automatic fm_after_reset(input string label, input logic [383:0] key, input int landing);
    wait_status(STATUS_BUSY, 1'b0, 2000, $sformatf("%s: erasure after the reset", label));
    check(u_host.objects_waiting() == 0, $sformatf("%s: answered", label));
    u_host.forget_responses();
`ifdef ERASURE_CHECKS
    if (landing >= 0) begin
      fm_expect_landed(label, landing);
    end
    erasure_registers(label, '0);
`endif
    if (key != '0) begin
      u_key.push_value(key, 1'b1);
    end
    relock();
    connect();
    wait_key_taken(2000, label);
  endtask

  task automatic fm_start(output logic [383:0] key);
    power_on();
`ifdef ERASURE_CHECKS
    erasure_snapshot();
`endif
    u_key.hold_data = 1'b1;
    u_rng.hold_data = 1'b1;
    chain = make_chain(96);
    clear_blocks();
    add_block(1, 48);
    load_store(1'b1);
    wait_status(STATUS_CHAIN_HASH, 1'b1, 20000, "chain hash after LOCK");
    connect();
    key = random_below(CURVE_N - 384'd1) + 384'd1;
    u_key.push_value(key, 1'b1);
    wait_key_taken(2000, "vault key");
    signing_key = key;
  endtask

  // a signed MEASUREMENTS, cut by rst_n at the given landing after its digest
  task automatic fm_signed_cut(input string label, input int landing, input logic [383:0] nonce);
    logic [63:0] beats [$];
    u_rng.flush();
    rng_push_random(4, beats);
    u_rng.push_value(nonce, 1'b0);
    u_host.send_message(msg_get_measurements(1'b1, 8'h00, random_octets(32)));
    fm_reset_after(FM_EVENT_DIGEST, 1, landing, label);
  endtask

  // A KEY_EXCHANGE with the generator as the requester's point, cut by rst_n at the given
  // landing after the event. Only a point that was written whole passes the check and leads to
  // the draw.
  task automatic fm_exchange_cut(input string label, input int kind, input int landing,
                                 input logic [383:0] ephemeral, input logic [383:0] nonce);
    logic [63:0] beats [$];
    u_rng.flush();
    rng_push_random(4, beats);
    u_rng.push_value(ephemeral, 1'b0);
    u_rng.push_value(nonce, 1'b0);
    u_host.send_message(msg_key_exchange(8'h00, 16'h0d0d, random_octets(32), CURVE_GX, CURVE_GY, random_octets(0)));
    fm_reset_after(kind, kind == FM_EVENT_RNG ? 4 : 1, landing, label);
  endtask

  // d, then k, of a signed MEASUREMENTS: one reset in SIGN as the reference, then one in each cycle
  task automatic run_fm_wdata_signing();
    logic [383:0] key;
    logic [383:0] nonce;
    string label;

    fm_start(key);
    nonce = random_below(CURVE_N - 384'd1) + 384'd1;
    label = "rst_n in SIGN after d and k";
`ifdef ERASURE_CHECKS
    fm_watch(key, nonce);
`endif
    fm_signed_cut(label, FM_LANDING_SIGN, nonce);
`ifdef ERASURE_CHECKS
    fm_expect_held("signed MEASUREMENTS, d and k", 1'b1);
`endif
    fm_after_reset(label, key, -1);

    foreach (FM_LANDINGS_KEY[i]) begin
      label = $sformatf("rst_n with d word %0d in fm_wdata, cycle %0d", i / 2, i % 2 + 1);
`ifdef ERASURE_CHECKS
      fm_watch(key);
`endif
      fm_signed_cut(label, FM_LANDINGS_KEY[i], random_below(CURVE_N - 384'd1) + 384'd1);
      fm_after_reset(label, key, FM_LANDINGS_KEY[i]);
    end
    foreach (FM_LANDINGS_NONCE[i]) begin
      label = $sformatf("rst_n with k word %0d in fm_wdata, cycle %0d", i / 2, i % 2 + 1);
      nonce = random_below(CURVE_N - 384'd1) + 384'd1;
`ifdef ERASURE_CHECKS
      fm_watch(nonce);
`endif
      fm_signed_cut(label, FM_LANDINGS_NONCE[i], nonce);
      fm_after_reset(label, key, FM_LANDINGS_NONCE[i]);
    end
  endtask

  // k_e of a KEY_EXCHANGE in each cycle, then DEBUG_ENTER after the last reset with a test key
  // written through FIELD as the first jobs after it
  task automatic run_fm_wdata_ephemeral();
    logic [383:0] key;
    logic [383:0] ephemeral;
    logic [383:0] test_key;
    logic [383:0] read_back;
    logic [63:0] value;
    string label;

    fm_start(key);
    ephemeral = random_below(CURVE_N - 384'd1) + 384'd1;
`ifdef ERASURE_CHECKS
    fm_watch(ephemeral);
`endif
    label = "rst_n in KEYGEN after k_e";
    fm_exchange_cut(label, FM_EVENT_RNG, FM_LANDING_KEYGEN, ephemeral, random_below(CURVE_N - 384'd1) + 384'd1);
`ifdef ERASURE_CHECKS
    fm_expect_held("KEY_EXCHANGE, k_e", 1'b0);
`endif
    fm_after_reset(label, key, -1);

    foreach (FM_LANDINGS_EPHEMERAL[i]) begin
      label = $sformatf("rst_n with k_e word %0d in fm_wdata, cycle %0d", i / 2, i % 2 + 1);
      ephemeral = random_below(CURVE_N - 384'd1) + 384'd1;
`ifdef ERASURE_CHECKS
      fm_watch(ephemeral);
`endif
      fm_exchange_cut(label, FM_EVENT_RNG, FM_LANDINGS_EPHEMERAL[i], ephemeral,
                      random_below(CURVE_N - 384'd1) + 384'd1);
      if (i < 11) begin
        fm_after_reset(label, key, FM_LANDINGS_EPHEMERAL[i]);
      end
    end

    // the last reset, then DEBUG_ENTER as the first job after its erasure
    wait_status(STATUS_BUSY, 1'b0, 2000, $sformatf("%s: erasure after the reset", label));
    check(u_host.objects_waiting() == 0, $sformatf("%s: answered", label));
    u_host.forget_responses();
`ifdef ERASURE_CHECKS
    fm_expect_landed(label, FM_LANDINGS_EPHEMERAL[11]);
`endif
    label = "DEBUG_ENTER after rst_n with k_e in fm_wdata";
    enter_debug();
`ifdef ERASURE_CHECKS
    erasure_registers(label, '0);
`endif
    test_key = random_below(CURVE_N - 384'd1) + 384'd1;
    write_slot(4, test_key);
    ring_write(REG_CONTROL, 64'h4);
    read_status(value);
    check(value[STATUS_TEST_KEY] === 1'b1 && value[STATUS_KEY_RANGE] === 1'b0,
          $sformatf("%s: STATUS %016h after TEST_KEY", label, value));
    read_slot(4, read_back);
    check(read_back === test_key, $sformatf("%s: FIELD words 24 to 29 read %096h, written %096h", label, read_back,
                                            test_key));
  endtask

  // The SIGN of a KEY_EXCHANGE from the debug state, cut in the first cycle that holds a word of
  // d and, in the first request after that reset, in the last cycle that holds a word of k.
  task automatic run_fm_wdata_exchange();
    logic [383:0] key;
    logic [383:0] test_key;
    logic [383:0] nonce;
    logic [63:0] value;
    int landings [2];
    string label;

    fm_start(key);
    landings = '{FM_LANDINGS_KEY[0], FM_LANDINGS_NONCE[11]};
    for (int i = 0; i < 2; i++) begin
      label = (i == 0) ? "rst_n in KEY_EXCHANGE with d word 0 in fm_wdata, cycle 1"
                       : "rst_n in KEY_EXCHANGE with k word 5 in fm_wdata, cycle 2";
      ring_write(REG_CONTROL, 64'h2);
      ring_write(REG_START_STEP, FM_START_STEP);
      test_key = random_below(CURVE_N - 384'd1) + 384'd1;
      write_slot(4, test_key);
      ring_write(REG_CONTROL, 64'h4);
      read_status(value);
      check(value[STATUS_DEBUG] === 1'b1 && value[STATUS_TEST_KEY] === 1'b1,
            $sformatf("%s: STATUS %016h after DEBUG_ENTER and TEST_KEY", label, value));
      nonce = random_below(CURVE_N - 384'd1) + 384'd1;
`ifdef ERASURE_CHECKS
      fm_watch(i == 0 ? test_key : nonce);
`endif
      fm_exchange_cut(label, FM_EVENT_DIGEST, landings[i], random_below(CURVE_N - 384'd1) + 384'd1, nonce);
`ifdef ERASURE_CHECKS
      check(fm_held.size() == 11 * i, $sformatf("%s: %0d cycles held a word before the reset, expected %0d", label,
                                                 fm_held.size(), 11 * i));
`endif
      fm_after_reset(label, '0, landings[i]);
    end
  endtask

  initial begin
    wait (run_selected);
    if (test_name == "fm_wdata_signing") begin
      run_fm_wdata_signing();
      figure("fm_wdata_signing_run_cycles", cycle);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "fm_wdata_ephemeral") begin
      run_fm_wdata_ephemeral();
      figure("fm_wdata_ephemeral_run_cycles", cycle);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "fm_wdata_exchange") begin
      run_fm_wdata_exchange();
      figure("fm_wdata_exchange_run_cycles", cycle);
      finish_run();
    end
  end
