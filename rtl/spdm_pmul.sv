// Point-multiply datapath: field memory, multiplier, add/subtract unit and sequencer
module spdm_pmul #(
  parameter int MUL_ELEMENTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // program control
  input  logic        pm_cmd_valid,
  output logic        pm_cmd_ready,
  input  logic [3:0]  pm_cmd_prog,
  input  logic [8:0]  pm_start_step,
  output logic        pm_done,
  output logic [7:0]  pm_status,
  output logic [23:0] pm_cycles,

  // field-memory access while no program runs
  input  logic        fm_req,
  input  logic        fm_write,
  input  logic [5:0]  fm_addr,
  input  logic [63:0] fm_wdata,
  output logic        fm_ack,
  output logic [63:0] fm_rdata
);

  // sequencer
  logic        seq_idle;
  logic        mul_start;
  logic        mul_mod_n;
  logic [5:0]  mul_a_addr;
  logic [5:0]  mul_b_addr;
  logic [5:0]  mul_r_addr;
  logic        mul_a_const;
  logic [3:0]  mul_a_index;
  logic        mul_b_const;
  logic [3:0]  mul_b_index;
  logic        mul_busy;
  logic        mul_done;
  logic        op_start;
  logic [2:0]  op_kind;
  logic        op_mod_n;
  logic        op_a_const;
  logic [5:0]  op_a_addr;
  logic        op_b_const;
  logic [5:0]  op_b_addr;
  logic [5:0]  op_dst_addr;
  logic        op_dst_short;
  logic        op_done;
  logic        op_less;
  logic        op_zero;
  logic [63:0] fetch_word;
  logic        fm_busy;

  assign pm_cmd_ready = seq_idle & ~fm_req & ~fm_busy;

  spdm_ladder_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_start    (pm_cmd_valid & pm_cmd_ready),
    .cmd_prog     (pm_cmd_prog),
    .start_step   (pm_start_step),
    .idle         (seq_idle),
    .done         (pm_done),
    .status       (pm_status),
    .cycles       (pm_cycles),
    .mul_start    (mul_start),
    .mul_mod_n    (mul_mod_n),
    .mul_a_addr   (mul_a_addr),
    .mul_b_addr   (mul_b_addr),
    .mul_r_addr   (mul_r_addr),
    .mul_a_const  (mul_a_const),
    .mul_a_index  (mul_a_index),
    .mul_b_const  (mul_b_const),
    .mul_b_index  (mul_b_index),
    .mul_done     (mul_done),
    .op_start     (op_start),
    .op_kind      (op_kind),
    .op_mod_n     (op_mod_n),
    .op_a_const   (op_a_const),
    .op_a_addr    (op_a_addr),
    .op_b_const   (op_b_const),
    .op_b_addr    (op_b_addr),
    .op_dst_addr  (op_dst_addr),
    .op_dst_short (op_dst_short),
    .op_done      (op_done),
    .op_less      (op_less),
    .op_zero      (op_zero),
    .fetch_word   (fetch_word)
  );

  // multiplier
  logic        mul_rd0_en;
  logic [5:0]  mul_rd0_addr;
  logic [63:0] mul_rd0_data;
  logic        mul_rd1_en;
  logic [5:0]  mul_rd1_addr;
  logic [63:0] mul_rd1_data;
  logic        mul_wr_en;
  logic [5:0]  mul_wr_addr;
  logic [63:0] mul_wr_data;

  spdm_mont_mul #(
    .MUL_ELEMENTS (MUL_ELEMENTS)
  ) u_mul (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (mul_start),
    .mod_n    (mul_mod_n),
    .a_addr   (mul_a_addr),
    .b_addr   (mul_b_addr),
    .r_addr   (mul_r_addr),
    .busy     (mul_busy),
    .done     (mul_done),
    .rd0_en   (mul_rd0_en),
    .rd0_addr (mul_rd0_addr),
    .rd0_data (mul_rd0_data),
    .rd1_en   (mul_rd1_en),
    .rd1_addr (mul_rd1_addr),
    .rd1_data (mul_rd1_data),
    .wr_en    (mul_wr_en),
    .wr_addr  (mul_wr_addr),
    .wr_data  (mul_wr_data)
  );

  // Constant operands of the multiplier. Either port may carry either operand, so each read is
  // matched against the address range of a constant operand; a hit leaves the macro idle and the
  // port's data comes from the constant table in the next cycle, like a macro read.
  logic [5:0]  a_offset0;
  logic [5:0]  b_offset0;
  logic [5:0]  a_offset1;
  logic [5:0]  b_offset1;
  logic        a_hit0;
  logic        b_hit0;
  logic        a_hit1;
  logic        b_hit1;
  logic        const0;
  logic        const1;
  logic        const0_b;
  logic        const1_b;
  logic [2:0]  const0_word;
  logic [2:0]  const1_word;
  logic [63:0] const0_value;
  logic [63:0] const1_value;

  assign a_offset0 = mul_rd0_addr - mul_a_addr;
  assign b_offset0 = mul_rd0_addr - mul_b_addr;
  assign a_offset1 = mul_rd1_addr - mul_a_addr;
  assign b_offset1 = mul_rd1_addr - mul_b_addr;
  assign a_hit0 = mul_a_const & (a_offset0 < 6'd6);
  assign b_hit0 = mul_b_const & (b_offset0 < 6'd6);
  assign a_hit1 = mul_a_const & (a_offset1 < 6'd6);
  assign b_hit1 = mul_b_const & (b_offset1 < 6'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const0 <= 1'b0;
      const1 <= 1'b0;
    end else begin
      if (mul_rd0_en) begin
        const0 <= a_hit0 | b_hit0;
      end
      if (mul_rd1_en) begin
        const1 <= a_hit1 | b_hit1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mul_rd0_en) begin
      const0_b <= b_hit0;
      const0_word <= b_hit0 ? b_offset0[2:0] : a_offset0[2:0];
    end
    if (mul_rd1_en) begin
      const1_b <= b_hit1;
      const1_word <= b_hit1 ? b_offset1[2:0] : a_offset1[2:0];
    end
  end

  spdm_pmul_const u_const_port1 (
    .index (const1_b ? mul_b_index : mul_a_index),
    .word  (const1_word),
    .value (const1_value)
  );

  spdm_pmul_const u_const_port0 (
    .index (const0_b ? mul_b_index : mul_a_index),
    .word  (const0_word),
    .value (const0_value)
  );

  assign mul_rd1_data = const1 ? const1_value : fram1_data;
  assign mul_rd0_data = const0 ? const0_value : fram0_data;

  // add/subtract unit
  logic        rd0_free;
  logic        rd1_free;
  logic        wr_free;
  logic        add_rd0_en;
  logic [5:0]  add_rd0_addr;
  logic        add_rd1_en;
  logic [5:0]  add_rd1_addr;
  logic        add_wr_en;
  logic [5:0]  add_wr_addr;
  logic [63:0] add_wr_data;
  logic [63:0] fram0_data;
  logic [63:0] fram1_data;

  // a constant operand of the multiplier leaves its macro read idle, so the port is free
  assign rd0_free = ~(mul_rd0_en & ~a_hit0 & ~b_hit0);
  assign rd1_free = ~(mul_rd1_en & ~a_hit1 & ~b_hit1);
  assign wr_free = ~mul_wr_en;

  spdm_mod_addsub u_addsub (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_start     (op_start),
    .op_kind      (op_kind),
    .op_mod_n     (op_mod_n),
    .op_a_const   (op_a_const),
    .op_a_addr    (op_a_addr),
    .op_b_const   (op_b_const),
    .op_b_addr    (op_b_addr),
    .op_dst_addr  (op_dst_addr),
    .op_dst_short (op_dst_short),
    .op_done      (op_done),
    .op_less      (op_less),
    .op_zero      (op_zero),
    .fetch_word   (fetch_word),
    .rd0_free     (rd0_free),
    .rd0_en       (add_rd0_en),
    .rd0_addr     (add_rd0_addr),
    .rd0_data     (fram0_data),
    .rd1_free     (rd1_free),
    .rd1_en       (add_rd1_en),
    .rd1_addr     (add_rd1_addr),
    .rd1_data     (fram1_data),
    .wr_free      (wr_free),
    .wr_en        (add_wr_en),
    .wr_addr      (add_wr_addr),
    .wr_data      (add_wr_data)
  );

  // access port
  logic fm_take;
  logic fm_read_pending;

  assign fm_take = fm_req & seq_idle & ~fm_busy;
  assign fm_busy = fm_read_pending | fm_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_read_pending <= 1'b0;
      fm_ack <= 1'b0;
    end else begin
      fm_read_pending <= fm_take & ~fm_write;
      fm_ack <= fm_take & fm_write | fm_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    fm_rdata <= fm_read_pending ? fram1_data : 64'd0;
  end

  // field memory ports
  logic        fram0_read;
  logic [5:0]  fram0_read_addr;
  logic        fram1_read;
  logic [5:0]  fram1_read_addr;
  logic        fram_write;
  logic [5:0]  fram_write_addr;
  logic [63:0] fram_write_data;

  always_comb begin
    fram0_read = 1'b0;
    fram0_read_addr = add_rd0_addr;
    if (mul_rd0_en & ~a_hit0 & ~b_hit0) begin
      fram0_read = 1'b1;
      fram0_read_addr = mul_rd0_addr;
    end else if (add_rd0_en) begin
      fram0_read = 1'b1;
    end
  end

  always_comb begin
    fram1_read = 1'b0;
    fram1_read_addr = add_rd1_addr;
    if (mul_rd1_en & ~a_hit1 & ~b_hit1) begin
      fram1_read = 1'b1;
      fram1_read_addr = mul_rd1_addr;
    end else if (add_rd1_en) begin
      fram1_read = 1'b1;
    end else if (fm_take & ~fm_write) begin
      fram1_read = 1'b1;
      fram1_read_addr = fm_addr;
    end
  end

  // The three writers never write in the same cycle: the add/subtract unit
  // waits for wr_free and the access port for an idle sequencer. The
  // multiplier's address and data are zero outside its writes, so its
  // write enable needs no fanout to the data multiplexer.
  logic fm_write_take;

  assign fm_write_take = fm_take & fm_write;
  assign fram_write = mul_wr_en | add_wr_en | fm_write_take;
  assign fram_write_addr = mul_wr_addr | (add_wr_en ? add_wr_addr : 6'd0) | (fm_write_take ? fm_addr : 6'd0);
  assign fram_write_data = mul_wr_data | (add_wr_en ? add_wr_data : 64'd0) | (fm_write_take ? fm_wdata : 64'd0);

  spdm_ram_1r1w_64x64 u_fram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (fram0_read),
    .read_addr  (fram0_read_addr),
    .read_data  (fram0_data),
    .write_en   (fram_write),
    .write_addr (fram_write_addr),
    .write_data (fram_write_data)
  );

  spdm_ram_1r1w_64x64 u_fram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (fram1_read),
    .read_addr  (fram1_read_addr),
    .read_data  (fram1_data),
    .write_en   (fram_write),
    .write_addr (fram_write_addr),
    .write_data (fram_write_data)
  );

endmodule
