// A result word of the add/subtract unit waits only in the WRITE state
module addsub_write_check (
  input logic        clk,
  input logic        rst_n,
  input logic        op_start,
  input logic [2:0]  op_kind,
  input logic        op_mod_n,
  input logic        op_a_const,
  input logic [5:0]  op_a_addr,
  input logic        op_b_const,
  input logic [5:0]  op_b_addr,
  input logic [5:0]  op_dst_addr,
  input logic        op_dst_short,
  input logic        rd0_free,
  input logic [63:0] rd0_data,
  input logic        rd1_free,
  input logic [63:0] rd1_data,
  input logic        wr_free
);

  logic        op_done;
  logic        op_less;
  logic        op_zero;
  logic [63:0] fetch_word;
  logic        rd0_en;
  logic [5:0]  rd0_addr;
  logic        rd1_en;
  logic [5:0]  rd1_addr;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [63:0] wr_data;

  spdm_mod_addsub dut (.*);

  // the unit's state type lists IDLE, READ, DECIDE, WRITE
  localparam logic [2:0] WRITE = 3'd3;

  // reset in the first cycle, then any inputs
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (!dut.out_valid || dut.state == WRITE);
    end
  end

endmodule
