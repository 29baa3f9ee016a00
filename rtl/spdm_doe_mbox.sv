// DOE mailbox port: request and response framing around the receive and transmit buffers.
// A request is checked, stripped of its DOE header and held in the receive buffer until the
// protocol units release it. A response is framed with its DOE header and streamed from the
// transmit FIFO while the assembler still writes it. doe_abort flushes both directions and
// holds the port closed until the protocol units report the operation stopped.
module spdm_doe_mbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DOE request
  input  logic        doe_req_valid,
  output logic        doe_req_ready,
  input  logic [31:0] doe_req_data,
  input  logic        doe_req_last,

  // DOE response
  output logic        doe_rsp_valid,
  input  logic        doe_rsp_ready,
  output logic [31:0] doe_rsp_data,
  output logic        doe_rsp_last,

  // DOE control
  input  logic        doe_abort,
  output logic        doe_busy,
  output logic        doe_error,

  // request to the protocol units
  output logic        req_valid,
  output logic [10:0] req_bytes,
  input  logic        req_release,
  input  logic        rx_rd_en,
  input  logic [6:0]  rx_rd_addr,
  output logic [63:0] rx_rd_data,

  // response from the protocol units
  output logic        rsp_idle,
  input  logic        rsp_start,
  input  logic [15:0] rsp_bytes,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  output logic        rsp_done,

  // abort and status
  output logic        abort_req,
  input  logic        abort_done,
  input  logic        engine_busy
);

  logic        flush;
  logic        abort_seen;
  logic        aborting;
  logic        aborting_next;
  logic        engine_busy_q;
  logic        rx_hold;
  logic        rx_hold_next;
  logic        busy_q;
  logic        error_q;

  // request port register
  logic        req_take;
  logic        req_word_valid;
  logic [31:0] req_word_data;
  logic        req_word_last;

  // request framing
  logic        rx_write_en;
  logic [6:0]  rx_write_addr;
  logic [63:0] rx_write_data;
  logic        object_start;
  logic        object_error;
  logic        object_dropped;

  // response path
  logic        tx_write_en;
  logic [6:0]  tx_write_addr;
  logic [63:0] tx_write_data;
  logic        tx_read_en;
  logic [6:0]  tx_read_addr;
  logic [63:0] tx_read_data;
  logic        send_valid;
  logic        send_ready;
  logic [31:0] send_data;
  logic        send_last;
  logic        rsp_port_done;
  logic        rsp_begin;

  // abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
      aborting <= 1'b0;
      engine_busy_q <= 1'b0;
    end else begin
      abort_seen <= doe_abort;
      aborting <= aborting_next;
      engine_busy_q <= engine_busy;
    end
  end

  assign flush = abort_seen & ~aborting;
  assign abort_req = flush;
  assign aborting_next = flush | (aborting & ~abort_done);

  // The request stage never stalls, so the port needs no second entry. Ready closes from the
  // cycle after a last word until that object is released or dropped.
  assign doe_req_ready = rst_n & ~rx_hold & ~aborting & ~engine_busy_q;
  assign req_take = doe_req_valid & doe_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_word_valid <= 1'b0;
    end else begin
      req_word_valid <= req_take;
    end
  end

  always_ff @(posedge clk) begin
    if (req_take) begin
      req_word_data <= doe_req_data;
      req_word_last <= doe_req_last;
    end
  end

  assign rx_hold_next = !flush && ((req_take && doe_req_last) || (rx_hold && !object_dropped && !(req_release && req_valid)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_hold <= 1'b0;
    end else begin
      rx_hold <= rx_hold_next;
    end
  end

  spdm_mbox_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .word_valid     (req_word_valid),
    .word_data      (req_word_data),
    .word_last      (req_word_last),
    .ram_write_en   (rx_write_en),
    .ram_write_addr (rx_write_addr),
    .ram_write_data (rx_write_data),
    .req_valid      (req_valid),
    .req_bytes      (req_bytes),
    .req_release    (req_release),
    .object_start   (object_start),
    .object_error   (object_error),
    .object_dropped (object_dropped)
  );

  spdm_ram_1r1w_128x64 u_rx_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (rx_rd_en),
    .read_addr  (rx_rd_addr),
    .read_data  (rx_rd_data),
    .write_en   (rx_write_en),
    .write_addr (rx_write_addr),
    .write_data (rx_write_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      error_q <= 1'b0;
    end else if (object_error) begin
      error_q <= 1'b1;
    end else if (object_start) begin
      error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= rx_hold_next | aborting_next | engine_busy;
    end
  end

  assign doe_error = error_q;
  assign doe_busy = busy_q | ~rst_n;

  // response
  // The protocol units see abort_req a cycle late and the assembler's rsp_start is registered,
  // so a start can still arrive after the flush. It is ignored until abort_done, because
  // otherwise it would open a new object for the aborted response.
  assign rsp_begin = rsp_start & ~aborting_next;

  spdm_mbox_tx u_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .rsp_start      (rsp_begin),
    .rsp_bytes      (rsp_bytes),
    .rsp_idle       (rsp_idle),
    .rsp_finished   (rsp_done),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .ram_write_en   (tx_write_en),
    .ram_write_addr (tx_write_addr),
    .ram_write_data (tx_write_data),
    .ram_read_en    (tx_read_en),
    .ram_read_addr  (tx_read_addr),
    .ram_read_data  (tx_read_data),
    .out_valid      (send_valid),
    .out_ready      (send_ready),
    .out_data       (send_data),
    .out_last       (send_last)
  );

  spdm_ram_1r1w_128x64 u_tx_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (tx_read_en),
    .read_addr  (tx_read_addr),
    .read_data  (tx_read_data),
    .write_en   (tx_write_en),
    .write_addr (tx_write_addr),
    .write_data (tx_write_data)
  );

  // An abort also drops a word waiting on the port, so the next word begins a new object.
  spdm_skid #(
    .WIDTH (33)
  ) u_rsp_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .in_data   ({send_last, send_data}),
    .out_valid (doe_rsp_valid),
    .out_ready (doe_rsp_ready),
    .out_data  ({doe_rsp_last, doe_rsp_data})
  );

  assign rsp_port_done = doe_rsp_valid & doe_rsp_ready & doe_rsp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_done <= 1'b0;
    end else begin
      rsp_done <= rsp_port_done;
    end
  end

endmodule
