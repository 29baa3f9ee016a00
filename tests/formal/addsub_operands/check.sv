// The add/subtract unit with every input free, the read ports' grants included, so that the
// result holds for any schedule of the multiplier at any element count
module addsub_operands_check (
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

  // the unit's state type lists IDLE, READ, DECIDE, WRITE, FETCH, FETCH_DATA
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;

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

  addsub_pairs u_pairs (
    .clk            (clk),
    .started        (started),
    .rst_n          (rst_n),
    .in_read        (dut.state == READ),
    .op_begin       (dut.state == IDLE && op_start),
    .a_capture      (dut.a_capture),
    .a_capture_word (dut.a_capture_word),
    .a_valid        (dut.a_valid),
    .b_capture      (dut.b_capture),
    .b_capture_word (dut.b_capture_word),
    .b_valid        (dut.b_valid),
    .add_step       (dut.add_step)
  );

endmodule
