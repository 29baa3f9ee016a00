`timescale 1ps/1ps
// Unit testbench of the register ring node, with a register block model and a ring master
module tb_ring;

  localparam int MAX_REQUESTS = 32768;
  localparam int QUEUE_DEPTH = 4;
  localparam int LINE_SLOTS = 16;
  localparam int ANSWER_TIMEOUT = 3000;

  // settings
  string test_name;
  int    clk_half_ps;
  int    ring_half_ps;
  int    ring_phase_ps;
  int    latency_max;
  int    ack_same_cycle;
  int    items;
  int    sweep_max_ns;
  int    core_reset_ps;
  int    ring_reset_ps;
  int    errors;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n_port;
  logic ring_rst_n_port;
  logic core_rst_n;
  logic ring_rst_n;

  // ring ports
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // register bus
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic        reg_error;

  spdm_reset_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n_port),
    .rst_n_sync  (core_rst_n)
  );

  spdm_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n_port),
    .rst_n_sync  (ring_rst_n)
  );

  spdm_ring_node u_dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // register block model
  function automatic bit refused(logic [11:0] addr);
    return addr[11:8] == 4'hF;
  endfunction

  function automatic logic [63:0] read_value(logic [11:0] addr);
    return 64'h0123_4567_89AB_CDEF ^ {4{4'h0, addr}};
  endfunction

  bit          core_started;
  bit          model_busy;
  int          model_wait;
  bit          model_write;
  logic [11:0] model_addr;
  logic [63:0] model_wdata;
  logic        ack_late;
  logic [63:0] rdata_late;
  logic        error_late;
  logic        ack_now;

  assign ack_now = (ack_same_cycle != 0) && reg_req && core_rst_n && core_started;
  assign reg_ack = ack_late || ack_now;
  assign reg_rdata = ack_now ? ((reg_write || refused(reg_addr)) ? 64'h0 : read_value(reg_addr)) : rdata_late;
  assign reg_error = ack_now ? refused(reg_addr) : error_late;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_started = 1'b1;
      model_busy = 1'b0;
      ack_late <= 1'b0;
    end else if (core_started) begin
      ack_late <= 1'b0;
      if (reg_req) begin
        if (model_busy) begin
          fail("reg_req while an access is open");
        end
        record_access(reg_write, reg_addr, reg_wdata);
        model_write = reg_write;
        model_addr = reg_addr;
        model_wdata = reg_wdata;
        model_busy = (ack_same_cycle == 0);
        model_wait = $urandom_range(latency_max, 0);
      end else if (model_busy) begin
        if ((reg_write != model_write) || (reg_addr != model_addr) || (reg_wdata != model_wdata)) begin
          fail("register request changed before reg_ack");
        end
      end
      if (model_busy) begin
        if (model_wait == 0) begin
          ack_late <= 1'b1;
          error_late <= refused(model_addr);
          rdata_late <= (model_write || refused(model_addr)) ? 64'h0 : read_value(model_addr);
          model_busy = 1'b0;
        end else begin
          model_wait--;
        end
      end
    end
  end

  // request records, in the order the node completes them
  bit          rq_write [MAX_REQUESTS];
  logic [11:0] rq_addr [MAX_REQUESTS];
  logic [63:0] rq_wdata [MAX_REQUESTS];
  bit          rq_busy [MAX_REQUESTS];
  bit          rq_lost [MAX_REQUESTS];
  bit          rq_must [MAX_REQUESTS];
  bit          rq_expect_done [MAX_REQUESTS];
  int          rq_executed [MAX_REQUESTS];
  longint      rq_done_ps [MAX_REQUESTS];
  longint      rq_done_edge [MAX_REQUESTS];
  int          request_count;
  int          open_list [$];
  bit          must_complete_next;

  // results
  int count_done;
  int count_refused;
  int count_abandoned;
  int count_busy;
  int count_dropped;
  int count_lost;
  int count_passed;
  int count_accesses;
  int count_first_after_reset;
  int count_core_resets;
  int count_ring_resets;
  int latency_read;
  int latency_write;
  int min_core_reset_cycles;
  int min_ring_reset_cycles;
  int phase_hits [string];

  function automatic bit transfer_open();
    foreach (open_list[i]) begin
      if (!rq_busy[open_list[i]]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic record_access(bit write, logic [11:0] addr, logic [63:0] wdata);
    int first;
    bit found;
    count_accesses++;
    found = 1'b0;
    first = (request_count > 256) ? request_count - 256 : 0;
    for (int r = first; r < request_count; r++) begin
      if (!found && !rq_busy[r] && (rq_executed[r] == 0) && (rq_write[r] == write) && (rq_addr[r] == addr) && (!write || (rq_wdata[r] == wdata))) begin
        rq_executed[r] = 1;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("register access with no request behind it: write %0d addr %03h wdata %016h", write, addr, wdata));
    end
  endtask

  task automatic complete_request(bit write, logic [11:0] addr, logic [63:0] wdata, bit busy, longint edge_number);
    int r;
    if (open_list.size() >= QUEUE_DEPTH) begin
      count_dropped++;
      if (must_complete_next) begin
        fail("a request that must complete was dropped");
      end
      must_complete_next = 1'b0;
      return;
    end
    r = request_count;
    request_count++;
    rq_write[r] = write;
    rq_addr[r] = addr;
    rq_wdata[r] = wdata;
    rq_busy[r] = busy;
    rq_lost[r] = 1'b0;
    rq_must[r] = must_complete_next;
    rq_expect_done[r] = 1'b0;
    rq_executed[r] = 0;
    rq_done_ps[r] = $time;
    rq_done_edge[r] = edge_number;
    must_complete_next = 1'b0;
    open_list.push_back(r);
  endtask

  // ring monitor: reference frame parser, pass-through check and response check
  longint      ring_edge;
  longint      last_ring_reset_edge;
  bit          ring_started;
  bit          line_valid [LINE_SLOTS];
  logic [15:0] line_data [LINE_SLOTS];
  bit          prev_in_valid;
  logic [15:0] prev_in_data;
  bit          prev_out_valid;
  int          parse_state;
  int          parse_left;
  bit          parse_ours;
  bit          parse_busy;
  bit          parse_resync;
  logic [11:0] parse_addr;
  logic [63:0] parse_wdata;
  bit          rsp_in_frame;
  bit          rsp_need_idle;
  int          rsp_request;
  int          rsp_length;
  int          rsp_index;
  logic [3:0]  rsp_status;
  logic [63:0] rsp_data;
  longint      last_core_low_ps;
  longint      last_header_ps;
  longint      last_core_high_ps;

  function automatic longint ring_period_ps();
    return 2 * longint'(ring_half_ps);
  endfunction

  task automatic check_header(int r, logic [3:0] status);
    bit core_near_reset;
    bit core_held_in_reset;
    core_near_reset = last_core_low_ps + 4 * ring_period_ps() >= rq_done_ps[r];
    core_held_in_reset = !core_rst_n && (last_core_high_ps + 3 * ring_period_ps() < rq_done_ps[r]);
    if (rq_busy[r]) begin
      if (status != 4'b1000) begin
        fail($sformatf("request %0d expected busy, status %b", r, status));
      end
      count_busy++;
    end else begin
      case (status)
        4'b0001: begin
          count_done++;
          if (refused(rq_addr[r])) fail($sformatf("request %0d to a refused address answered done", r));
          if (rq_executed[r] != 1) fail($sformatf("request %0d answered done but made %0d accesses", r, rq_executed[r]));
          if (core_held_in_reset) fail($sformatf("request %0d answered done while the core was in reset", r));
        end
        4'b0011: begin
          count_refused++;
          if (!refused(rq_addr[r])) fail($sformatf("request %0d answered refused at an allowed address", r));
          if (rq_executed[r] != 1) fail($sformatf("request %0d answered refused but made %0d accesses", r, rq_executed[r]));
          if (core_held_in_reset) fail($sformatf("request %0d answered refused while the core was in reset", r));
        end
        4'b0100: begin
          count_abandoned++;
          if (!core_near_reset) fail($sformatf("request %0d abandoned with no core reset near it", r));
        end
        default: begin
          fail($sformatf("request %0d answered with status %b", r, status));
        end
      endcase
      if (rq_must[r] && (status != 4'b0001) && (status != 4'b0011)) begin
        fail($sformatf("request %0d after the resets did not complete, status %b", r, status));
      end
      if (rq_expect_done[r] && (status != 4'b0001) && (status != 4'b0011)) begin
        fail($sformatf("request %0d acknowledged as the core reset was seen, but status %b", r, status));
      end
    end
  endtask

  task automatic check_data(int r);
    logic [63:0] expected;
    expected = 64'h0;
    if (!rq_busy[r] && (rsp_status == 4'b0001)) begin
      expected = read_value(rq_addr[r]);
    end
    if (rsp_data != expected) begin
      fail($sformatf("request %0d read data %016h, expected %016h", r, rsp_data, expected));
    end
  endtask

  task automatic check_output();
    int slot;
    bit expect_valid;
    logic [15:0] expect_data;
    slot = int'(ring_edge % LINE_SLOTS);
    expect_valid = line_valid[slot];
    expect_data = line_data[slot];
    line_valid[slot] = 1'b0;
    if (last_ring_reset_edge >= ring_edge - 5) begin
      expect_valid = 1'b0;
    end
    if (rsp_need_idle && ring_out_valid) begin
      fail("no idle slot after a response frame");
    end
    rsp_need_idle = 1'b0;
    if (expect_valid) begin
      count_passed++;
      if (!ring_out_valid || (ring_out_data != expect_data)) begin
        fail($sformatf("passing flit %04h came out as valid %0d data %04h", expect_data, ring_out_valid, ring_out_data));
      end
      if (rsp_in_frame) begin
        fail("response frame interrupted by a passing flit");
        rsp_in_frame = 1'b0;
      end
    end else if (ring_out_valid) begin
      if (!rsp_in_frame) begin
        if (prev_out_valid) begin
          fail("response frame without an idle slot before it");
        end
        if ((ring_out_data[15:12] != 4'b1100) || (ring_out_data[11:4] != 8'h00)) begin
          fail($sformatf("bad response header %04h", ring_out_data));
        end
        if (open_list.size() == 0) begin
          fail($sformatf("response %04h with no request waiting", ring_out_data));
        end else begin
          rsp_request = open_list[0];
          rsp_length = rq_write[rsp_request] ? 1 : 5;
          rsp_status = ring_out_data[3:0];
          rsp_index = 1;
          rsp_data = 64'h0;
          rsp_in_frame = 1'b1;
          last_header_ps = $time;
          check_header(rsp_request, rsp_status);
        end
      end else begin
        rsp_data = {rsp_data[47:0], ring_out_data};
        rsp_index++;
      end
      if (rsp_in_frame && (rsp_index == rsp_length)) begin
        if (!rq_write[rsp_request]) begin
          check_data(rsp_request);
        end
        void'(open_list.pop_front());
        rsp_in_frame = 1'b0;
        rsp_need_idle = 1'b1;
      end
    end else if (rsp_in_frame) begin
      fail("response frame ended early");
      rsp_in_frame = 1'b0;
    end
    prev_out_valid = ring_out_valid;
  endtask

  task automatic parse_input();
    bit pass;
    logic [1:0] op;
    logic [1:0] node;
    pass = 1'b0;
    if (!prev_in_valid) begin
      parse_state = 0;
      parse_resync = 1'b0;
    end else if (!parse_resync) begin
      pass = 1'b1;
      op = prev_in_data[15:14];
      node = prev_in_data[13:12];
      case (parse_state)
        0: begin
          if ((node == 2'd0) && ((op == 2'b01) || (op == 2'b10))) begin
            pass = 1'b0;
            if (op == 2'b01) begin
              complete_request(1'b0, prev_in_data[11:0], 64'h0, transfer_open(), ring_edge);
            end else begin
              parse_state = 1;
              parse_left = 4;
              parse_ours = 1'b1;
              parse_addr = prev_in_data[11:0];
              parse_busy = transfer_open();
            end
          end else if (op == 2'b10) begin
            parse_state = 1;
            parse_left = 4;
            parse_ours = 1'b0;
          end else if (op == 2'b11) begin
            parse_state = 2;
            parse_left = 4;
          end
        end
        1: begin
          if (parse_ours) begin
            pass = 1'b0;
            parse_wdata = {parse_wdata[47:0], prev_in_data};
          end
          parse_left--;
          if (parse_left == 0) begin
            parse_state = 0;
            if (parse_ours) begin
              complete_request(1'b1, parse_addr, parse_wdata, parse_busy, ring_edge);
            end
          end
        end
        default: begin
          parse_left--;
          if (parse_left == 0) begin
            parse_state = 0;
          end
        end
      endcase
    end
    if (pass) begin
      line_valid[int'((ring_edge + 6) % LINE_SLOTS)] = 1'b1;
      line_data[int'((ring_edge + 6) % LINE_SLOTS)] = prev_in_data;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_started) begin
      check_output();
      if (ring_rst_n) begin
        parse_input();
      end
      if ((open_list.size() != 0) && (ring_edge - rq_done_edge[open_list[0]] > ANSWER_TIMEOUT)) begin
        fail($sformatf("request %0d not answered in %0d ring cycles", open_list[0], ANSWER_TIMEOUT));
        rq_done_edge[open_list[0]] = ring_edge;
      end
    end
    if (!ring_rst_n) begin
      ring_started = 1'b1;
      last_ring_reset_edge = ring_edge;
      foreach (open_list[i]) begin
        rq_lost[open_list[i]] = 1'b1;
        count_lost++;
      end
      open_list.delete();
      rsp_in_frame = 1'b0;
      rsp_need_idle = 1'b0;
      prev_out_valid = 1'b0;
      parse_state = 0;
      parse_resync = 1'b1;
      for (int i = 0; i < LINE_SLOTS; i++) begin
        line_valid[i] = 1'b0;
      end
    end
    prev_in_valid = ring_in_valid;
    prev_in_data = ring_in_data;
  end

  // reset bookkeeping: lengths, the peer seeing each reset, and the phase it hit
  bit     started_up;
  bit     ring_alive_prev;
  bit     core_alive_prev;
  int     core_unseen_cycles;
  bit     core_rst_prev;
  bit     ring_rst_prev;
  int     core_low_cycles;
  int     ring_low_cycles;
  bit     core_reset_unseen;
  bit     ring_reset_unseen;
  longint core_reset_deadline;
  longint ring_reset_deadline;

  function automatic string ring_phase();
    string name;
    if (u_dut.u_link.pending) begin
      name = "pending";
    end else if (u_dut.u_link.ring_req) begin
      name = u_dut.ack_seen ? "request, ack seen" : "request";
    end else if (u_dut.u_link.result_ready) begin
      name = u_dut.ack_seen ? "result, ack seen" : "result";
    end else begin
      name = u_dut.ack_seen ? "idle, ack seen" : "idle";
    end
    return name;
  endfunction

  function automatic string core_phase();
    string name;
    case (u_dut.u_agent.state)
      2'd0: name = u_dut.req_seen ? "idle, request seen" : "idle";
      2'd1: name = "access";
      2'd2: name = "settle";
      default: name = "acknowledge";
    endcase
    return name;
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      last_core_low_ps = $time;
      if (core_rst_prev && started_up) begin
        core_low_cycles = 0;
        count_core_resets++;
        phase_hits[$sformatf("core reset applied, core %s", core_phase())]++;
        if (ring_rst_n && ring_started) begin
          core_reset_unseen = 1'b1;
        end
      end
      if (started_up) begin
        core_low_cycles++;
      end
    end else begin
      last_core_high_ps = $time;
      if (!core_rst_prev && (core_low_cycles != 0)) begin
        if (core_low_cycles < min_core_reset_cycles) begin
          min_core_reset_cycles = core_low_cycles;
        end
        core_reset_deadline = $time + 4 * ring_period_ps();
        core_low_cycles = 0;
      end
      if (core_reset_unseen && (core_reset_deadline != 0) && ($time > core_reset_deadline)) begin
        fail("the ring side never saw a core reset");
        core_reset_unseen = 1'b0;
      end
    end
    if (!u_dut.ring_alive) begin
      ring_reset_unseen = 1'b0;
      if (ring_alive_prev && core_rst_n && core_rst_prev && started_up) begin
        phase_hits[$sformatf("ring reset seen by the core, core %s", core_phase())]++;
      end
    end
    ring_alive_prev = u_dut.ring_alive;
    core_rst_prev = core_rst_n;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_rst_prev && started_up) begin
        ring_low_cycles = 0;
        count_ring_resets++;
        phase_hits[$sformatf("ring reset applied, ring %s", ring_phase())]++;
        if (core_rst_n && core_started) begin
          ring_reset_unseen = 1'b1;
        end
      end
      if (started_up) begin
        ring_low_cycles++;
      end
    end else begin
      if (!ring_rst_prev && (ring_low_cycles != 0)) begin
        if (ring_low_cycles < min_ring_reset_cycles) begin
          min_ring_reset_cycles = ring_low_cycles;
        end
        ring_reset_deadline = $time + 8 * clk_half_ps;
        ring_low_cycles = 0;
      end
      if (ring_reset_unseen && (ring_reset_deadline != 0) && ($time > ring_reset_deadline)) begin
        fail("the core side never saw a ring reset");
        ring_reset_unseen = 1'b0;
      end
    end
    if (!u_dut.core_alive) begin
      core_reset_unseen = 1'b0;
      if (core_alive_prev && ring_rst_n && ring_rst_prev && started_up) begin
        phase_hits[$sformatf("core reset seen by the ring, ring %s", ring_phase())]++;
      end
    end

    // a core reset that the ring side sampled only once
    if (!ring_rst_n || !started_up) begin
      core_unseen_cycles = 0;
    end else if (!u_dut.core_alive && (core_alive_prev || (core_unseen_cycles != 0))) begin
      core_unseen_cycles++;
    end else if (core_unseen_cycles != 0) begin
      if (core_unseen_cycles == 1) begin
        phase_hits["core reset seen by the ring for one ring_clk cycle"]++;
      end
      core_unseen_cycles = 0;
    end
    core_alive_prev = u_dut.core_alive;
    ring_rst_prev = ring_rst_n;
  end

  // handshake rules seen inside the node
  // The core side drops its acknowledge right after it sees the ring reset, and the ring
  // side drops or holds back its request right after it sees the core reset. An
  // acknowledge seen in the same ring cycle as the core reset must end as done.
  bit core_should_drop_ack;
  bit ring_should_drop_req;

  always @(posedge clk) begin
    if (core_should_drop_ack && core_rst_n && u_dut.core_ack) begin
      fail("core acknowledge still up after the ring reset was seen");
    end
    core_should_drop_ack = started_up && core_rst_n && !u_dut.ring_alive;
  end

  always @(posedge ring_clk) begin
    if (ring_should_drop_req && ring_rst_n && u_dut.ring_req) begin
      fail("ring request up after the core reset was seen");
    end
    ring_should_drop_req = started_up && ring_rst_n && !u_dut.core_alive;
    if (started_up && ring_rst_n && u_dut.ring_req && u_dut.ack_seen && !u_dut.core_alive) begin
      foreach (open_list[i]) begin
        if (!rq_busy[open_list[i]]) begin
          rq_expect_done[open_list[i]] = 1'b1;
        end
      end
    end
  end

  // ring master
  int          read_counter;
  int          write_counter;
  bit          stop_on_ring_reset;

  // The master changes ring_in 1 ps after a ring_clk edge, never at the edge itself.
  task automatic drive(bit valid, logic [15:0] data);
    ring_in_valid = valid;
    ring_in_data = data;
    @(posedge ring_clk);
    #1;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      drive(1'b0, 16'($urandom));
    end
  endtask

  function automatic logic [15:0] tricky_flit();
    logic [15:0] flit;
    flit = 16'($urandom);
    if ($urandom_range(1, 0) == 0) begin
      flit[13:12] = 2'b00;
      flit[15:14] = ($urandom_range(1, 0) == 0) ? 2'b01 : 2'b10;
    end
    return flit;
  endfunction

  task automatic send_frame(logic [15:0] flits [$]);
    foreach (flits[i]) begin
      if (stop_on_ring_reset && !ring_rst_n_port) begin
        ring_in_valid = 1'b0;
        return;
      end
      drive(1'b1, flits[i]);
    end
    ring_in_valid = 1'b0;
  endtask

  task automatic read_request(logic [1:0] node);
    logic [15:0] flits [$];
    logic [11:0] addr;
    read_counter = (read_counter + 1 + $urandom_range(2, 0)) % 4096;
    addr = 12'(read_counter);
    flits.push_back({2'b01, node, addr});
    send_frame(flits);
  endtask

  task automatic write_request(logic [1:0] node);
    logic [15:0] flits [$];
    logic [63:0] data;
    write_counter++;
    data = {16'hC0DE ^ 16'(write_counter), 16'(write_counter), 32'($urandom)};
    flits.push_back({2'b10, node, 12'($urandom)});
    for (int i = 3; i >= 0; i--) begin
      flits.push_back(data[i * 16 +: 16]);
    end
    send_frame(flits);
  endtask

  task automatic any_request(logic [1:0] node);
    if ($urandom_range(1, 0) == 0) begin
      read_request(node);
    end else begin
      write_request(node);
    end
  endtask

  task automatic foreign_write();
    logic [15:0] flits [$];
    flits.push_back({2'b10, 2'(1 + $urandom_range(2, 0)), 12'($urandom)});
    repeat (4) begin
      flits.push_back(tricky_flit());
    end
    send_frame(flits);
  endtask

  task automatic foreign_response();
    logic [15:0] flits [$];
    flits.push_back({2'b11, 2'(1 + $urandom_range(2, 0)), 12'($urandom)});
    if ($urandom_range(1, 0) == 0) begin
      repeat (4) begin
        flits.push_back(tricky_flit());
      end
    end
    send_frame(flits);
    idle(1);
  endtask

  task automatic loose_flit();
    logic [15:0] flits [$];
    flits.push_back({2'b00, 14'($urandom)});
    send_frame(flits);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    idle(4);
    while (((open_list.size() != 0) || u_dut.u_link.transfer_open || u_dut.ring_req || u_dut.core_ack || (u_dut.u_agent.state != 2'd0)) && (waited < ANSWER_TIMEOUT)) begin
      idle(1);
      waited++;
    end
    if (waited >= ANSWER_TIMEOUT) begin
      fail("node did not return to idle");
    end
    idle(2);
  endtask

  task automatic pulse_core_reset(int length_ps);
    rst_n_port = 1'b0;
    #(length_ps);
    rst_n_port = 1'b1;
  endtask

  task automatic pulse_ring_reset(int length_ps);
    ring_rst_n_port = 1'b0;
    #(length_ps);
    ring_rst_n_port = 1'b1;
  endtask

  task automatic startup();
    rst_n_port = 1'b0;
    ring_rst_n_port = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    #(40000);
    rst_n_port = 1'b1;
    #($urandom_range(18 * clk_half_ps, 0));
    ring_rst_n_port = 1'b1;
    wait (ring_rst_n && core_rst_n);
    @(posedge ring_clk);
    #1;
    started_up = 1'b1;
  endtask

  // tests
  // Port to port, in ring_clk cycles: the header is at ring_in in the cycle after sent_ps,
  // and the response header at ring_out in the cycle before last_header_ps.
  task automatic test_basic();
    longint sent_ps;
    int latency;
    startup();

    // latency on a quiet ring
    for (int kind = 0; kind < 2; kind++) begin
      wait_quiet();
      sent_ps = $time;
      last_header_ps = 0;
      if (kind == 0) begin
        read_counter = 16;
        read_request(2'd0);
      end else begin
        write_request(2'd0);
      end
      wait_quiet();
      latency = int'((last_header_ps - ring_period_ps() - sent_ps + 1) / ring_period_ps());
      if (kind == 0) begin
        latency_read = latency;
      end else begin
        latency_write = latency;
      end
    end

    repeat (items) begin
      wait_quiet();
      any_request(2'd0);
      idle($urandom_range(8, 0));
    end
  endtask

  task automatic test_pass();
    startup();
    for (int item = 0; item < items; item++) begin
      case ($urandom_range(9, 0))
        0, 1: read_request(2'(1 + $urandom_range(2, 0)));
        2, 3: foreign_write();
        4: loose_flit();
        5, 6: foreign_response();
        default: begin
          if (open_list.size() < 2) begin
            any_request(2'd0);
          end
        end
      endcase
      if ($urandom_range(3, 0) == 0) begin
        idle($urandom_range(3, 1));
      end
      if ((item % 40) == 39) begin
        idle(14);
      end
    end
  endtask

  task automatic test_busy();
    int dropped_before;
    int busy_before;
    startup();

    // six reads back to back: one transfer, three busy, two dropped
    wait_quiet();
    dropped_before = count_dropped;
    busy_before = count_busy;
    repeat (6) begin
      read_request(2'd0);
    end
    wait_quiet();
    if ((count_dropped - dropped_before != 2) || (count_busy - busy_before != 3)) begin
      fail($sformatf("six back-to-back reads gave %0d busy and %0d dropped", count_busy - busy_before, count_dropped - dropped_before));
    end

    repeat (items) begin
      wait_quiet();
      repeat ($urandom_range(5, 2)) begin
        any_request(2'd0);
      end
      if ($urandom_range(1, 0) == 0) begin
        idle($urandom_range(20, 4));
        repeat ($urandom_range(3, 1)) begin
          any_request(2'd0);
        end
      end
    end
  endtask

  // One request, a reset offset_ps after its first flit, the first access in the first
  // ring cycle after the reset ends, and one more access that must complete.
  task automatic reset_case(int which, int offset_ps, bit write_first);
    int core_resets_before;
    int ring_resets_before;
    int requests_before;
    wait_quiet();
    core_resets_before = count_core_resets;
    ring_resets_before = count_ring_resets;
    stop_on_ring_reset = 1'b1;
    fork
      begin
        if (write_first) begin
          write_request(2'd0);
        end else begin
          read_request(2'd0);
        end
      end
      begin
        #(offset_ps);
        fork
          begin
            if (which != 2) begin
              pulse_core_reset(core_reset_ps);
            end
          end
          begin
            if (which != 1) begin
              pulse_ring_reset(ring_reset_ps);
            end
          end
        join
      end
    join
    stop_on_ring_reset = 1'b0;

    if (which != 2) begin
      wait ((count_core_resets > core_resets_before) && core_rst_n);
    end
    if (which != 1) begin
      wait ((count_ring_resets > ring_resets_before) && ring_rst_n);
    end
    #1;
    count_first_after_reset++;
    requests_before = request_count;
    must_complete_next = (which == 2);
    any_request(2'd0);
    idle(2);
    if (request_count == requests_before) begin
      fail("the first access after the reset was not taken");
    end
    must_complete_next = 1'b0;
    wait_quiet();
    must_complete_next = 1'b1;
    any_request(2'd0);
    wait_quiet();
    if (must_complete_next) begin
      fail("the access after the resets was not taken");
      must_complete_next = 1'b0;
    end
  endtask

  task automatic test_sweep(int which);
    startup();
    for (int offset = 0; offset <= sweep_max_ns; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        reset_case(which, offset * 1000 + 137, kind == 1);
      end
    end
  endtask

  task automatic test_random();
    bit running;
    startup();
    running = 1'b1;
    fork
      begin
        for (int item = 0; item < items; item++) begin
          case ($urandom_range(11, 0))
            0: read_request(2'(1 + $urandom_range(2, 0)));
            1: foreign_write();
            2: loose_flit();
            3: foreign_response();
            4: begin
              repeat ($urandom_range(4, 2)) begin
                any_request(2'd0);
              end
            end
            default: begin
              if (open_list.size() < 3) begin
                any_request(2'd0);
              end
            end
          endcase
          idle($urandom_range(4, 0));
          if ((item % 25) == 24) begin
            idle($urandom_range(40, 10));
          end
        end
        running = 1'b0;
      end
      begin
        while (running) begin
          #(longint'($urandom_range(3000, 200)) * 1000);
          if (running) begin
            case ($urandom_range(2, 0))
              0: pulse_core_reset(core_reset_ps + $urandom_range(3, 0) * $urandom_range(20000, 0));
              1: pulse_ring_reset(ring_reset_ps + $urandom_range(3, 0) * $urandom_range(20000, 0));
              default: begin
                fork
                  pulse_core_reset(core_reset_ps + $urandom_range(1, 0) * $urandom_range(20000, 0));
                  begin
                    #($urandom_range(12000, 0));
                    pulse_ring_reset(ring_reset_ps + $urandom_range(1, 0) * $urandom_range(20000, 0));
                  end
                join
              end
            endcase
          end
        end
      end
    join
  endtask

  // main
  initial begin
    errors = 0;
    ring_edge = 0;
    last_ring_reset_edge = -100;
    ring_started = 1'b0;
    core_started = 1'b0;
    model_busy = 1'b0;
    ack_late = 1'b0;
    error_late = 1'b0;
    rdata_late = 64'h0;
    request_count = 0;
    must_complete_next = 1'b0;
    stop_on_ring_reset = 1'b0;
    read_counter = 0;
    write_counter = 0;
    prev_in_valid = 1'b0;
    prev_in_data = 16'h0;
    prev_out_valid = 1'b0;
    parse_state = 0;
    parse_resync = 1'b1;
    rsp_in_frame = 1'b0;
    rsp_need_idle = 1'b0;
    last_core_low_ps = 0;
    last_core_high_ps = 0;
    core_rst_prev = 1'b1;
    started_up = 1'b0;
    core_should_drop_ack = 1'b0;
    ring_should_drop_req = 1'b0;
    ring_alive_prev = 1'b0;
    core_alive_prev = 1'b0;
    core_unseen_cycles = 0;
    ring_rst_prev = 1'b1;
    core_low_cycles = 0;
    ring_low_cycles = 0;
    core_reset_unseen = 1'b0;
    ring_reset_unseen = 1'b0;
    core_reset_deadline = 0;
    ring_reset_deadline = 0;
    min_core_reset_cycles = 1000000;
    min_ring_reset_cycles = 1000000;
    for (int i = 0; i < LINE_SLOTS; i++) begin
      line_valid[i] = 1'b0;
    end
    count_done = 0;
    count_refused = 0;
    count_abandoned = 0;
    count_busy = 0;
    count_dropped = 0;
    count_lost = 0;
    count_passed = 0;
    count_accesses = 0;
    count_first_after_reset = 0;
    count_core_resets = 0;
    count_ring_resets = 0;
    latency_read = 0;
    latency_write = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("clk_half_ps=%d", clk_half_ps)) clk_half_ps = 500;
    if (!$value$plusargs("ring_half_ps=%d", ring_half_ps)) ring_half_ps = 2000;
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) ring_phase_ps = 0;
    if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 4;
    if (!$value$plusargs("ack_same_cycle=%d", ack_same_cycle)) ack_same_cycle = 0;
    if (!$value$plusargs("items=%d", items)) items = 300;
    if (!$value$plusargs("sweep_max_ns=%d", sweep_max_ns)) sweep_max_ns = 110;
    if (!$value$plusargs("core_reset_ps=%d", core_reset_ps)) core_reset_ps = 16 * clk_half_ps;
    if (!$value$plusargs("ring_reset_ps=%d", ring_reset_ps)) ring_reset_ps = 2 * ring_half_ps;

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n_port = 1'b0;
    ring_rst_n_port = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;

    fork
      forever begin
        #(clk_half_ps);
        clk = ~clk;
      end
      begin
        #(ring_phase_ps);
        forever begin
          #(ring_half_ps);
          ring_clk = ~ring_clk;
        end
      end
      begin
        case (test_name)
          "basic": test_basic();
          "pass": test_pass();
          "busy": test_busy();
          "core_reset": test_sweep(1);
          "ring_reset": test_sweep(2);
          "both_reset": test_sweep(3);
          "random": test_random();
          default: fail({"unknown test ", test_name});
        endcase
        wait_quiet();
        idle(20);
        report();
        $finish;
      end
    join_none
  end

  task automatic report();
    $display("test %s: requests %0d, accesses %0d, done %0d, refused %0d, abandoned %0d, busy %0d, dropped %0d, lost to ring reset %0d, flits passed %0d",
             test_name, request_count, count_accesses, count_done, count_refused, count_abandoned, count_busy, count_dropped, count_lost, count_passed);
    $display("resets: core %0d (shortest %0d clk cycles), ring %0d (shortest %0d ring_clk cycles), first accesses after reset %0d",
             count_core_resets, (count_core_resets > 0) ? min_core_reset_cycles : 0,
             count_ring_resets, (count_ring_resets > 0) ? min_ring_reset_cycles : 0, count_first_after_reset);
    if (latency_read != 0) begin
      $display("latency on a quiet ring: read %0d ring_clk cycles, write %0d ring_clk cycles, from the header at ring_in to the response header at ring_out",
               latency_read, latency_write);
    end
    foreach (phase_hits[name]) begin
      $display("phase hit: %s: %0d", name, phase_hits[name]);
    end
    for (int r = 0; r < request_count; r++) begin
      if (rq_executed[r] > 1) begin
        fail($sformatf("request %0d made %0d accesses", r, rq_executed[r]));
      end
    end
    if (errors == 0) begin
      $display("RESULT PASS %s", test_name);
    end else begin
      $display("RESULT FAIL %s: %0d errors", test_name, errors);
    end
  endtask

endmodule
