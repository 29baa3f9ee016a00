// The certificate store's read select is the same whether or not it also moves in a cycle that
// writes the store, because the control and the assembler never write and read it in one cycle.
module cert_select_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control's other neighbours
  input  logic         key_valid,
  input  logic [63:0]  key_data,
  input  logic         key_first,
  input  logic         key_last,
  input  logic         rng_valid,
  input  logic [63:0]  rng_data,
  input  logic         req_valid,
  input  logic         abort_req,
  input  logic         tr_cmd_ready,
  input  logic [12:0]  tr_fill,
  input  logic         dig_valid,
  input  logic [383:0] dig_data,
  input  logic         chain_hash_valid,
  input  logic         pm_cmd_ready,
  input  logic         pm_done,
  input  logic [7:0]   pm_status,
  input  logic [23:0]  pm_cycles,
  input  logic         fm_ack,
  input  logic [63:0]  fm_rdata,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [63:0]  reg_wdata,

  // assembler's other neighbours
  input  logic [10:0]  req_bytes,
  input  logic [63:0]  rx_rd_data,
  input  logic         rsp_idle,
  input  logic         tx_ready,
  input  logic         rsp_done,
  input  logic         tr_ready,
  input  logic         pass_ready,
  input  logic [383:0] chain_hash
);

  // control outputs
  logic         key_ready;
  logic         rng_ready;
  logic         req_release;
  logic         abort_done;
  logic         engine_busy;
  logic         tr_cmd_valid;
  logic [2:0]   tr_cmd;
  logic [1:0]   tr_cmd_kind;
  logic         dig_ack;
  logic         pm_cmd_valid;
  logic [3:0]   pm_cmd_prog;
  logic [8:0]   pm_start_step;
  logic         fm_req;
  logic         fm_write;
  logic [5:0]   fm_addr;
  logic [63:0]  fm_wdata;
  logic         cs_wr_en;
  logic [9:0]   cs_wr_addr;
  logic [63:0]  cs_wr_data;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic         reg_error;

  // between the control and the assembler
  logic         asm_cmd_valid;
  logic         asm_cmd_ready;
  logic [4:0]   asm_cmd;
  logic [3:0]   asm_cmd_sink;
  logic [1:0]   asm_cmd_kind;
  logic         asm_abort;
  logic         asm_busy;
  logic         asm_rsp_active;
  logic [7:0]   asm_error;
  logic         feed_valid;
  logic         feed_ready;
  logic [63:0]  feed_data;
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [15:0]  cfg_chain_bytes;
  logic [15:0]  cfg_meas_word;
  logic [15:0]  cfg_meas_bytes;
  logic [15:0]  cfg_meas_count;
  logic         store_ready;
  logic [2:0]   dec_kind;
  logic [7:0]   dec_code;
  logic         dec_version_ok;
  logic         dec_early_invalid;
  logic         dec_late_invalid;
  logic         dec_signed;
  logic         dec_summary;
  logic [7:0]   dec_algorithms_bytes;
  logic [11:0]  dec_kept_bytes;
  logic         dec_meas_offered;
  logic         dec_exchange_offered;
  logic         layout_valid;

  // assembler outputs
  logic         rx_rd_en;
  logic [6:0]   rx_rd_addr;
  logic         rsp_start;
  logic [15:0]  rsp_bytes;
  logic         tx_valid;
  logic [63:0]  tx_data;
  logic         tr_valid;
  logic [63:0]  tr_data;
  logic [3:0]   tr_bytes;
  logic         pass_valid;
  logic [63:0]  pass_data;
  logic [2:0]   pass_bytes;
  logic         pass_first;
  logic         pass_last;
  logic [1:0]   pass_kind;
  logic         cs_rd_en;
  logic [9:0]   cs_rd_addr;
  logic [63:0]  cs_rd_data;

  spdm_ctrl u_ctrl (.*);
  spdm_rsp_asm u_asm (.*);
  spdm_cert_store u_cert (.*);

  // the select as it would be if every read moved it, writes or not
  logic [1:0] mutant_select;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      mutant_select <= 2'd3;
    end else if (cs_rd_en) begin
      mutant_select <= cs_rd_addr[9:8];
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      assert (u_cert.read_macro == mutant_select);
    end
  end

endmodule
