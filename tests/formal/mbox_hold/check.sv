// The receive buffer words of a held request are the same whether or not a final DWORD that
// misses its last flag is written. HELD = 0 drops the condition that the request is held.
module mbox_hold_check #(
  parameter bit HELD = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        word_valid,
  input logic [31:0] word_data,
  input logic        word_last,
  input logic        req_release
);

  logic        ram_write_en;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic        req_valid;
  logic [10:0] req_bytes;
  logic        object_start;
  logic        object_error;
  logic        object_dropped;

  spdm_mbox_rx dut (.*);

  // the unit's state type lists HEADER0, HEADER1, PAYLOAD, DROP
  localparam logic [1:0] PAYLOAD = 2'd2;

  // With word_last taken as 1 in the write enable, the unit writes every word that it writes
  // now, with the same data, and more. One word is followed, at an address that starts at any
  // value and keeps it: it differs once one of the extra writes reaches it, and agrees again
  // when a write of both reaches it.
  logic [6:0] tracked;
  logic       mutant_write_en;
  logic       differs;

  assign mutant_write_en = dut.take && dut.state == PAYLOAD && (dut.dword_index[0] || dut.is_final);

  // a request is held from its completion until the next word is taken
  logic started = 1'b0;
  logic held;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    tracked <= tracked;
    if (ram_write_en && ram_write_addr == tracked) begin
      differs <= 1'b0;
    end else if (mutant_write_en && ram_write_addr == tracked) begin
      differs <= 1'b1;
    end
    if (!rst_n) begin
      held <= 1'b0;
    end else if (dut.complete) begin
      held <= 1'b1;
    end else if (dut.take) begin
      held <= 1'b0;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!differs);
    end
  end

  always_ff @(posedge clk) begin
    if (started && (held || !HELD) && {tracked, 3'b000} < req_bytes) begin
      assert (!differs);
    end
  end

  // a held request is 4 to 1,024 bytes, a multiple of four
  always_ff @(posedge clk) begin
    if (started && held) begin
      assert (req_bytes >= 11'd4 && req_bytes <= 11'd1024 && req_bytes[1:0] == 2'd0);
    end
  end

endmodule
