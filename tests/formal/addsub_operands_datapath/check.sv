// The add/subtract unit in the point-multiply datapath at ELEMENTS multiplier elements, with any
// program, start step and field-memory access
module addsub_operands_datapath_check #(
  parameter int ELEMENTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pm_cmd_valid,
  input  logic [3:0]  pm_cmd_prog,
  input  logic [8:0]  pm_start_step,
  input  logic        fm_req,
  input  logic        fm_write,
  input  logic [5:0]  fm_addr,
  input  logic [63:0] fm_wdata
);

  logic        pm_cmd_ready;
  logic        pm_done;
  logic [7:0]  pm_status;
  logic [23:0] pm_cycles;
  logic        fm_ack;
  logic [63:0] fm_rdata;

  spdm_pmul #(.MUL_ELEMENTS(ELEMENTS)) dut (.*);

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
    .in_read        (dut.u_addsub.state == READ),
    .op_begin       (dut.u_addsub.state == IDLE && dut.op_start),
    .a_capture      (dut.u_addsub.a_capture),
    .a_capture_word (dut.u_addsub.a_capture_word),
    .a_valid        (dut.u_addsub.a_valid),
    .b_capture      (dut.u_addsub.b_capture),
    .b_capture_word (dut.u_addsub.b_capture_word),
    .b_valid        (dut.u_addsub.b_valid),
    .add_step       (dut.u_addsub.add_step)
  );

endmodule
