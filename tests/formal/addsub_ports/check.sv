// In the point-multiply datapath, a port is free in the first READ cycle of every add/subtract
// operation, whatever the program and start step. Followers of the extra a reads that a_need
// without its state term would make show that these never change the ladder's scalar word or
// displace a read of the access port.
module addsub_ports_check (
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

  spdm_pmul dut (.*);

  // in the order of the units' state types
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] FETCH_DATA = 3'd5;
  localparam logic [2:0] BIT_WAIT = 3'd4;

  // an a read that only the mutant makes
  logic extra_need;
  logic extra_go;
  logic extra_port1;
  logic extra_issued;
  logic extra_capture;
  logic word_differs;
  logic first_read;

  assign extra_need = dut.u_addsub.state != READ && dut.u_addsub.fetch_index <= 3'd5
                   && !dut.u_addsub.a_issued && !extra_issued;
  assign extra_go = extra_need && (dut.u_addsub.a_const || dut.rd1_free || dut.rd0_free);
  assign extra_port1 = extra_go && !dut.u_addsub.a_const && dut.rd1_free;

  logic       started = 1'b0;
  logic [1:0] reset_cycles = 2'd0;  // low cycles of rst_n so far, up to three

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_cycles <= rst_n ? 2'd0 : (reset_cycles == 2'd3) ? 2'd3 : reset_cycles + 2'd1;
    first_read <= rst_n && dut.u_addsub.state == IDLE && dut.op_start;

    // the unit's a_issued clears at a start, so the extra one does too
    if (dut.u_addsub.state == IDLE && dut.op_start) begin
      extra_issued <= 1'b0;
    end else begin
      extra_issued <= extra_issued | extra_go;
    end

    extra_capture <= rst_n && extra_go;

    // the a register: the scalar fetch and the unit's own captures write both alike
    if (dut.u_addsub.state == FETCH_DATA || dut.u_addsub.a_capture) begin
      word_differs <= 1'b0;
    end else if (extra_capture) begin
      word_differs <= 1'b1;
    end
  end

  // A core reset lasts at least nine cycles at the port. Two are assumed, which is enough for the
  // extra read to set a_issued, a register without reset, before the reset ends.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!extra_issued && !extra_capture && !word_differs);
    end else if (reset_cycles == 2'd1) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      // the first a word never waits for a port
      assert (!(first_read && dut.u_addsub.state == READ) || dut.rd0_free || dut.rd1_free);

      // the scalar word of a ladder step
      assert (!(dut.u_seq.state == BIT_WAIT && dut.op_done) || !word_differs);

      // port 1 goes to the unit before the access port
      assert (!(rst_n && extra_port1 && dut.fm_take && !dut.fm_write));
    end
  end

endmodule
