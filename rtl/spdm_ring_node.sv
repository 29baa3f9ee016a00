// Register ring node: node 0 of the register ring, carrying accesses to the register block.
// The ring side (u_link) parses frames and answers them on ring_clk, and the core side
// (u_agent) makes the register access on clk. They meet only through a four-phase
// request/acknowledge handshake and held data, and each domain's reset is passed to the
// other through a synchronizer of its own.
module spdm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register bus
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  input  logic        reg_error
);

  logic        ring_req;
  logic        core_ack;
  logic        req_seen;
  logic        ack_seen;
  logic        ring_alive;
  logic        core_alive;
  logic        held_write;
  logic [11:0] held_addr;
  logic [63:0] held_wdata;
  logic [63:0] held_rdata;
  logic        held_error;

  // into clk
  spdm_sync u_req_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ring_req),
    .sync_out (req_seen)
  );

  spdm_sync u_ring_alive_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_alive)
  );

  // into ring_clk
  spdm_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  spdm_sync u_core_alive_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_alive)
  );

  spdm_ring_link u_link (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ack_seen       (ack_seen),
    .core_alive     (core_alive),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .held_rdata     (held_rdata),
    .held_error     (held_error)
  );

  spdm_ring_agent u_agent (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .req_seen   (req_seen),
    .ring_alive (ring_alive),
    .core_ack   (core_ack),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .held_rdata (held_rdata),
    .held_error (held_error),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

endmodule
