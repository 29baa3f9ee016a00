// The key_edges run: key frames met in their last cycles by a core reset or by DEBUG_ENTER,
// and DEBUG_ENTER again in the debug state

  localparam int KEY_CLEAR_TRIES = 4;

  // key-link events, each as the clk edge after which cycle takes that value
  longint key_last_edge = -1;
  longint key_ready_edge = -1;
  longint control_write_edge = -1;
  logic   control_write_armed = 1'b0;

  // DEBUG_ENTER's key clear, counted from the edge that first sees its ring write, and the place
  // in the clk cycle of the ring edge that drove the write
  longint key_clear_delay = -1;
  int     key_clear_phase_ps = -1;
  realtime clk_edge_time = 0.0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (key_valid === 1'b1 && key_ready === 1'b1 && key_last === 1'b1) begin
      key_last_edge = cycle + 1;
    end
    if (key_ready === 1'b1) begin
      key_ready_edge = cycle + 1;
    end
    if (control_write_armed && ring_in_valid === 1'b1 && ring_in_data === {2'b10, 2'b00, REG_CONTROL}) begin
      control_write_edge = cycle + 1;
      control_write_armed = 1'b0;
    end
  end

  // to the falling clk edge after edge number edge_number, or the next one if that has passed
  task automatic wait_after_edge(input longint edge_number);
    @(negedge clk);
    while (cycle < edge_number) begin
      @(negedge clk);
    end
  endtask

  // the sixth beat of a frame, offered from the edge before edge_number, so that a ready
  // link takes it at edge_number
  task automatic offer_last_beat(input longint edge_number, input logic [63:0] data, input string label);
    wait_after_edge(edge_number - 2);
    check(cycle == edge_number - 2, $sformatf("%s: the sixth beat is offered late", label));
    u_key.push_beat(data, 1'b0, 1'b1);
  endtask

  // a vault key, taken and valid
  task automatic load_vault_key(input logic [383:0] key, input string label);
    logic [63:0] value;
    u_key.flush();
    u_key.push_value(key, 1'b1);
    wait_key_taken(2000, label);
    wait_clk(20);
    read_status(value);
    check(value[STATUS_KEY_VALID] === 1'b1 && value[STATUS_KEY_RANGE] === 1'b0 && value[STATUS_TEST_KEY] === 1'b0,
          $sformatf("%s: STATUS %016h after a whole frame", label, value));
  endtask

  // the first five beats of a frame taken, and the link ready for the sixth
  task automatic five_beats_taken(input logic [383:0] key, input string label);
    for (int i = 0; i < 5; i++) begin
      u_key.push_beat(key[383 - 64 * i -: 64], i == 0, 1'b0);
    end
    wait_key_taken(2000, label);
    wait_clk(8);
    check(key_ready === 1'b1, $sformatf("%s: key_ready low after five beats", label));
  endtask

  function automatic void expect_no_key(input logic [63:0] value, input string label);
    check(value[STATUS_KEY_VALID] === 1'b0 && value[STATUS_KEY_RANGE] === 1'b0 && value[STATUS_TEST_KEY] === 1'b0,
          $sformatf("%s: STATUS %016h, expected no key", label, value));
  endfunction

  // A core reset that reaches the key logic `reach` cycles after the edge that offers a frame's
  // sixth beat to a ready link. The reset acts at the third clk edge after rst_n falls at the port. The slice
  // passes a beat on one cycle after taking it, and the verdict on the key follows one cycle
  // after that, so reach 0 meets the sixth beat at the port, 1 its write into the key register,
  // 2 the cycle in which the frame's status is judged, and 3 the first cycle with the key valid.
  //
  // In every case the frame is lost whole: the key status reads none after the reset, the key
  // register holds zero, and the vault must send the whole frame again. With reach 0 key_ready
  // is already low, so the sixth beat is not taken in reset and is dropped after it; otherwise
  // it is taken at its edge. key_ready is low while the synchronized reset is low and high in
  // its first cycle after, the third edge after rst_n rises.
  task automatic key_reset_near_last_beat(input int reach);
    string label;
    logic [383:0] key;
    logic [63:0] value;
    longint beat_edge;
    longint rise_edge;
    logic ready_in_reset;
    logic ready_after;

    label = (reach == 0) ? "rst_n at the sixth key beat" : (reach == 1) ? "rst_n at the sixth key beat's write" :
            (reach == 2) ? "rst_n in the key's verdict cycle" : "rst_n one cycle after the key's verdict";
    load_vault_key(random_below(CURVE_N - 384'd1) + 384'd1, label);
    key = random_below(CURVE_N - 384'd1) + 384'd1;
    five_beats_taken(key, label);

    key_last_edge = -1;
    beat_edge = cycle + 8;
    fork
      offer_last_beat(beat_edge, key[63:0], label);
      begin
        wait_after_edge(beat_edge + reach - 4);
        pulse_core_reset(CORE_RESET_MIN_CLK);
        rise_edge = cycle;
        wait_after_edge(rise_edge + 1);
        ready_in_reset = key_ready;
        wait_after_edge(rise_edge + 2);
        ready_after = key_ready;
      end
    join
    check(ready_in_reset === 1'b0, $sformatf("%s: key_ready high at the second edge after rst_n rises", label));
    check(ready_after === 1'b1, $sformatf("%s: key_ready low at the third edge after rst_n rises", label));

    wait_status(STATUS_BUSY, 1'b0, 2000, label);
    if (reach == 0) begin
      check(key_last_edge > rise_edge, $sformatf("%s: the sixth beat was taken at edge %0d, in reset", label,
                                                 key_last_edge));
    end else begin
      check(key_last_edge == beat_edge, $sformatf("%s: the sixth beat was taken at edge %0d, offered for %0d", label,
                                                  key_last_edge, beat_edge));
    end
    read_status(value);
    expect_no_key(value, label);
`ifdef ERASURE_CHECKS
    erasure_registers(label, '0);
`endif

    key = random_below(CURVE_N - 384'd1) + 384'd1;
    label = {label, ", the frame sent again"};
    load_vault_key(key, label);
`ifdef ERASURE_CHECKS
    erasure_registers(label, key);
`endif
  endtask

  // time from a ring edge to the next clk edge, in ps
  function automatic int ring_edge_phase_ps();
    return int'(1000.0 * (clk_edge_time + period_ns - $realtime));
  endfunction

  // DEBUG_ENTER, its ring write first seen at control_write_edge, with the sixth beat of a frame
  // offered for the key clear's edge plus offset once the clear's delay is known.
  //
  // The write crosses into the clk domain through a synchronizer, so the clear's delay holds
  // only for one place of the ring edge in the clk cycle. The write therefore waits for a ring
  // edge at the place that the delay was measured at, which at 832 ps recurs every 26 ring
  // cycles (104 ns). If none comes in 256 ring cycles, the write goes at the next edge.
  task automatic debug_enter_at_beat(input int offset, input logic [63:0] data, input string label,
                                     output longint clear_edge, output longint beat_edge);
    longint planned;
    int phase_ps;
    control_write_edge = -1;
    key_last_edge = -1;
    beat_edge = -1;
    @(posedge ring_clk);
    phase_ps = ring_edge_phase_ps();
    for (int i = 0; i < 256 && key_clear_phase_ps >= 0 && phase_ps != key_clear_phase_ps; i++) begin
      @(posedge ring_clk);
      phase_ps = ring_edge_phase_ps();
    end
    if (phase_ps != key_clear_phase_ps) begin
      key_clear_delay = -1;
    end
    key_clear_phase_ps = phase_ps;
    #(DRIVE_NS);
    control_write_armed = 1'b1;
    u_ring.drive_now = 1'b1;
    fork
      ring_write(REG_CONTROL, 64'h2);
      begin
        wait (control_write_edge >= 0);
        if (key_clear_delay >= 0) begin
          planned = control_write_edge + key_clear_delay;
          beat_edge = planned + offset;
          offer_last_beat(beat_edge, data, label);
        end
      end
    join
    key_link_shut();
    wait_after_edge(cycle);
    check(key_ready === 1'b0, $sformatf("%s: key_ready high once DEBUG_ENTER is answered", label));
    clear_edge = key_ready_edge;
  endtask

  // The sixth beat of a frame taken one cycle before the key clear, in it, or offered one cycle
  // after it. The first DEBUG_ENTER after a core reset leaves the link open up to and including
  // the clear's cycle, and the clear erases the key register and flushes the slice. So a frame
  // completed one cycle before is erased, a beat taken in the clear's cycle is dropped, and a
  // beat offered one cycle after is never taken, since key_ready is low in the debug state.
  // In all three STATUS shows the debug state with no key, and the key register holds zero.
  task automatic key_beat_near_clear(input int offset);
    string label;
    logic [383:0] key;
    logic [63:0] value;
    longint clear_edge;
    longint beat_edge;
    logic placed;

    label = (offset < 0) ? "sixth beat one cycle before the key clear" :
            (offset == 0) ? "sixth beat in the cycle of the key clear" : "sixth beat one cycle after the key clear";
    placed = 1'b0;
    for (int attempt = 0; attempt < KEY_CLEAR_TRIES && !placed; attempt++) begin
      pulse_core_reset(CORE_RESET_MIN_CLK);
      wait_status(STATUS_BUSY, 1'b0, 2000, label);
      key = random_below(CURVE_N - 384'd1) + 384'd1;
      five_beats_taken(key, label);
      debug_enter_at_beat(offset, key[63:0], label, clear_edge, beat_edge);
      if (key_clear_delay >= 0 && clear_edge == beat_edge - offset) begin
        placed = 1'b1;
      end
      if (verbose) begin
        $display("%s: try %0d, write seen at edge %0d, key clear at %0d, beat for %0d, taken at %0d", label, attempt,
                 control_write_edge, clear_edge, beat_edge, key_last_edge);
      end
      key_clear_delay = clear_edge - control_write_edge;
    end
    check(placed, $sformatf("%s: not placed in %0d tries", label, KEY_CLEAR_TRIES));
    if (!placed) begin
      return;
    end
    wait_after_edge(beat_edge + 1);
    if (offset <= 0) begin
      check(key_last_edge == beat_edge, $sformatf("%s: the sixth beat was taken at edge %0d, offered for %0d", label,
                                                  key_last_edge, beat_edge));
    end else begin
      check(key_last_edge < 0 && u_key.pending() == 1, $sformatf("%s: the sixth beat was taken", label));
    end
    read_status(value);
    check(value[STATUS_DEBUG] === 1'b1, $sformatf("%s: STATUS %016h after DEBUG_ENTER", label, value));
    expect_no_key(value, label);
`ifdef ERASURE_CHECKS
    erasure_after_debug_enter(label);
`endif
  endtask

  // DEBUG_ENTER in the debug state, with a test key loaded and the vault offering beats. The
  // link is already shut, so no beat is taken and key_ready stays low through its CLEAR. Its
  // CLEAR erases S4 and its key clear the key register, so STATUS shows no key, TEST_KEY alone
  // then loads zero, which is out of range, and a test key needs S4 written again.
  task automatic debug_enter_again();
    string label;
    logic [383:0] test_key;
    logic [383:0] slot;
    logic [63:0] value;

    label = "DEBUG_ENTER in the debug state";
    u_key.push_value(random_below(CURVE_N - 384'd1) + 384'd1, 1'b1);
    test_key = random_below(CURVE_N - 384'd1) + 384'd1;
    write_slot(4, test_key);
    ring_write(REG_CONTROL, 64'h4);
    read_status(value);
    check(value[STATUS_DEBUG] === 1'b1 && value[STATUS_TEST_KEY] === 1'b1 && value[STATUS_KEY_VALID] === 1'b0
          && value[STATUS_KEY_RANGE] === 1'b0, $sformatf("%s: STATUS %016h before it, with a test key", label, value));

    ring_write(REG_CONTROL, 64'h2);
    read_status(value);
    check(value[STATUS_DEBUG] === 1'b1, $sformatf("%s: STATUS %016h after it", label, value));
    expect_no_key(value, $sformatf("%s: after it", label));
    read_slot(4, slot);
    check(slot === '0, $sformatf("%s: S4 reads %096h after it", label, slot));
`ifdef ERASURE_CHECKS
    erasure_after_debug_enter(label);
`endif

    ring_write(REG_CONTROL, 64'h4);
    read_status(value);
    check(value[STATUS_KEY_RANGE] === 1'b1 && value[STATUS_TEST_KEY] === 1'b0 && value[STATUS_KEY_VALID] === 1'b0,
          $sformatf("%s: STATUS %016h after TEST_KEY without S4", label, value));
    write_slot(4, test_key);
    ring_write(REG_CONTROL, 64'h4);
    read_status(value);
    check(value[STATUS_TEST_KEY] === 1'b1 && value[STATUS_KEY_RANGE] === 1'b0 && value[STATUS_KEY_VALID] === 1'b0,
          $sformatf("%s: STATUS %016h after S4 and TEST_KEY again", label, value));
  endtask

  task automatic run_key_edges();
    power_on();
`ifdef ERASURE_CHECKS
    erasure_snapshot();
`endif
    for (int reach = 0; reach < 4; reach++) begin
      key_reset_near_last_beat(reach);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      key_beat_near_clear(offset);
    end
    debug_enter_again();
    pulse_core_reset(CORE_RESET_MIN_CLK);
  endtask
