// The add/subtract unit pairs the same words, and puts the same a word into each sum, when it
// also reads its a operand outside the READ state, as a_need without its state term would.
// Followers built from the unit's own signals give the registers that such a unit would hold
// apart from this one. PORTS = 0 drops the port that is free in the first READ cycle.
module addsub_pairing_check #(
  parameter bit PORTS = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_start,
  input  logic [2:0]  op_kind,
  input  logic        op_mod_n,
  input  logic        op_a_const,
  input  logic [5:0]  op_a_addr,
  input  logic        op_b_const,
  input  logic [5:0]  op_b_addr,
  input  logic [5:0]  op_dst_addr,
  input  logic        op_dst_short,
  input  logic        rd0_free,
  input  logic [63:0] rd0_data,
  input  logic        rd1_free,
  input  logic [63:0] rd1_data,
  input  logic        wr_free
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
  localparam logic [2:0] FETCH_DATA = 3'd5;

  // an a read that only the mutant makes
  logic extra_need;
  logic extra_go;
  logic extra_issued;
  logic extra_capture;
  logic mutant_a_valid;
  logic word_differs;
  logic add_step;
  logic mutant_add_step;

  assign extra_need = dut.state != READ && dut.fetch_index <= 3'd5 && !dut.a_issued && !extra_issued;
  assign extra_go = extra_need && (dut.a_const || rd1_free || rd0_free);
  assign add_step = dut.a_valid & dut.b_valid;
  assign mutant_add_step = mutant_a_valid & dut.b_valid;

  logic first_read;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    first_read <= rst_n && dut.state == IDLE && op_start;

    // the unit's a_issued clears at a start, so the extra one does too
    if (dut.state == IDLE && op_start) begin
      extra_issued <= 1'b0;
    end else begin
      extra_issued <= extra_issued | extra_go;
    end

    extra_capture <= rst_n && extra_go;

    if (!rst_n) begin
      mutant_a_valid <= 1'b0;
    end else begin
      mutant_a_valid <= dut.a_capture | extra_capture | mutant_a_valid & ~mutant_add_step;
    end

    // the a register: the scalar fetch and the unit's own captures write both alike
    if (dut.state == FETCH_DATA || dut.a_capture) begin
      word_differs <= 1'b0;
    end else if (extra_capture) begin
      word_differs <= 1'b1;
    end
  end

  // In the datapath a port is free in the first READ cycle, as the proof addsub_ports shows.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!extra_issued && !extra_capture && !word_differs);
    end else if (PORTS && first_read && dut.state == READ) begin
      assume (rd0_free || rd1_free);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (mutant_add_step == add_step);
      assert (!add_step || !word_differs);
    end
  end

endmodule
