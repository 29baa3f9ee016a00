// Register ring node, ring_clk side.
// Flits pass through a six-stage line to ring_out, and the parser takes node 0's
// request frames out of that line. An accepted request is held in held_* and offered
// to the core over the request/acknowledge handshake, while later requests are answered
// busy. Responses leave in request order, each between idle slots of the passing traffic.
module spdm_ring_link (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // handshake, peer signals already synchronized
  output logic        ring_req,
  input  logic        ack_seen,
  input  logic        core_alive,

  // held request, read by the core side
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [63:0] held_wdata,

  // held response, written by the core side
  input  logic [63:0] held_rdata,
  input  logic        held_error
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [1:0] FRAME_HEADER = 2'd0;
  localparam logic [1:0] FRAME_WRITE_DATA = 2'd1;
  localparam logic [1:0] FRAME_RESPONSE_DATA = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  // port register
  // Not reset, so that it samples the port during reset too and resync is cleared
  // only by a real idle cycle.
  logic        in_valid;
  logic [15:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // header fields
  logic [1:0]  op;
  logic [1:0]  node;
  logic        for_us;

  assign op = in_data[15:14];
  assign node = in_data[13:12];
  assign for_us = (node == 2'd0) && ((op == OP_READ) || (op == OP_WRITE));

  // frame parser
  // After reset no flit is parsed or passed until the port has been idle once,
  // because the flits that follow may be the tail of a frame cut by the reset.
  logic [1:0]  frame_state;
  logic [1:0]  flits_left;
  logic        frame_ours;
  logic        frame_busy;
  logic        resync;
  logic        flit;
  logic        at_header;
  logic        at_our_data;
  logic        consume;
  logic        read_done;
  logic        write_done;
  logic        request_done;
  logic        request_busy;
  logic        transfer_open;

  assign flit = in_valid && !resync;
  assign at_header = flit && (frame_state == FRAME_HEADER);
  assign at_our_data = flit && (frame_state == FRAME_WRITE_DATA) && frame_ours;
  assign consume = (at_header && for_us) || at_our_data;
  assign read_done = at_header && for_us && (op == OP_READ);
  assign write_done = at_our_data && (flits_left == 2'd0);
  assign request_done = read_done || write_done;
  assign request_busy = read_done ? transfer_open : frame_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_state <= FRAME_HEADER;
      resync <= 1'b1;
    end else if (!in_valid) begin
      frame_state <= FRAME_HEADER;
      resync <= 1'b0;
    end else if (at_header) begin
      if (op == OP_WRITE) begin
        frame_state <= FRAME_WRITE_DATA;
      end else if (op == OP_RESPONSE) begin
        frame_state <= FRAME_RESPONSE_DATA;
      end
    end else if (flit && (flits_left == 2'd0)) begin
      frame_state <= FRAME_HEADER;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (at_header) begin
      flits_left <= 2'd3;
      frame_ours <= for_us;
      frame_busy <= transfer_open;
    end else if (flit) begin
      flits_left <= flits_left - 2'd1;
    end
  end

  // held request
  // Loaded only while no transfer is open, so it stays still while ring_req is up.
  logic        load_header;
  logic        load_data;

  assign load_header = at_header && for_us && !transfer_open;
  assign load_data = at_our_data && !frame_busy;

  always_ff @(posedge ring_clk) begin
    if (load_header) begin
      held_write <= (op == OP_WRITE);
      held_addr <= in_data[11:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_data) begin
      held_wdata <= {held_wdata[47:0], in_data};
    end
  end

  // pass-through line
  logic [4:0]       pass_valid;
  logic [4:0][15:0] pass_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pass_valid <= '0;
    end else begin
      pass_valid <= {pass_valid[3:0], flit && !consume};
    end
  end

  always_ff @(posedge ring_clk) begin
    pass_data <= {pass_data[3:0], in_data};
  end

  // response queue
  // One entry per request in arrival order. A transfer entry waits at the head until
  // the transfer has a result, and a busy entry can leave at once.
  logic [QUEUE_DEPTH-1:0] queue_busy;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_full;
  logic                   push;
  logic                   pop;
  logic                   accept;
  logic                   head_busy;
  logic                   head_read;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign push = request_done && !queue_full;
  assign accept = push && !request_busy;
  assign head_busy = queue_busy[queue_head];
  assign head_read = queue_read[queue_head];

  always_ff @(posedge ring_clk) begin
    if (push) begin
      queue_busy[queue_tail] <= request_busy;
      queue_read[queue_tail] <= read_done;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // handshake, ring side
  // ack_seen and core_alive hold their reset value for two cycles after our reset. No
  // warm-up is needed because a request reaches pending two cycles after the reset at
  // the earliest (port register, then parser), by which time both carry real samples.
  logic        pending;
  logic        result_ready;
  logic        result_abandoned;
  logic        capture;

  assign capture = ring_req && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      transfer_open <= 1'b0;
      pending <= 1'b0;
      ring_req <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if (accept) begin
        transfer_open <= 1'b1;
        pending <= 1'b1;
      end else if (pending && !core_alive) begin
        pending <= 1'b0;
        result_ready <= 1'b1;
      end else if (pending && !ack_seen) begin
        pending <= 1'b0;
        ring_req <= 1'b1;
      end else if (ring_req && (ack_seen || !core_alive)) begin
        ring_req <= 1'b0;
        result_ready <= 1'b1;
      end else if (pop && !head_busy) begin
        transfer_open <= 1'b0;
        result_ready <= 1'b0;
      end
    end
  end

  // An acknowledge seen together with the core reset still counts as done: the access
  // was made and its response is held.
  always_ff @(posedge ring_clk) begin
    if (pending || ring_req) begin
      result_abandoned <= !capture;
    end
  end

  // response capture
  logic [63:0] rsp_data;
  logic        rsp_refused;

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      rsp_data <= held_rdata;
      rsp_refused <= held_error;
    end
  end

  // response emission
  // A response starts only after an idle slot and keeps the slot after it idle, so that
  // a response frame on the ring always ends at its fourth data flit or at an idle slot.
  logic        head_ready;
  logic        window_short;
  logic        window_long;
  logic        start;
  logic        emitting;
  logic [1:0]  flit_index;
  logic [3:0]  status;
  logic [15:0] header_flit;
  logic [15:0] data_flit;
  logic        send_data;

  assign head_ready = (queue_count != 3'd0) && (head_busy || result_ready);
  assign window_short = !ring_out_valid && !pass_valid[4] && !pass_valid[3];
  assign window_long = !ring_out_valid && (pass_valid == 5'd0) && !in_valid;
  assign start = head_ready && !emitting && (head_read ? window_long : window_short);
  assign pop = (start && !head_read) || (emitting && (flit_index == 2'd3));

  always_comb begin
    if (head_busy) begin
      status = 4'b1000;
    end else if (result_abandoned) begin
      status = 4'b0100;
    end else begin
      status = {2'b00, rsp_refused, 1'b1};
    end
  end

  assign header_flit = {OP_RESPONSE, 2'b00, 8'h00, status};
  assign send_data = !head_busy && !result_abandoned;

  always_comb begin
    case (flit_index)
      2'd0: data_flit = rsp_data[63:48];
      2'd1: data_flit = rsp_data[47:32];
      2'd2: data_flit = rsp_data[31:16];
      default: data_flit = rsp_data[15:0];
    endcase
    if (!send_data) begin
      data_flit = 16'h0000;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      emitting <= 1'b0;
    end else if (start && head_read) begin
      emitting <= 1'b1;
    end else if (pop) begin
      emitting <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      flit_index <= 2'd0;
    end else if (emitting) begin
      flit_index <= flit_index + 2'd1;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= start || emitting || pass_valid[4];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      ring_out_data <= header_flit;
    end else if (emitting) begin
      ring_out_data <= data_flit;
    end else if (pass_valid[4]) begin
      ring_out_data <= pass_data[4];
    end else begin
      ring_out_data <= 16'h0000;
    end
  end

endmodule
