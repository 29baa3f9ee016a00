// Himachal-SPDM: SPDM responder and ECDSA P-384 engine
module spdm_top #(
  parameter int MUL_ELEMENTS = 2
) (
  // clocks, resets, scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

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

  // SHA-384 message
  output logic        sha_msg_valid,
  input  logic        sha_msg_ready,
  output logic [63:0] sha_msg_data,
  output logic        sha_msg_first,
  output logic        sha_msg_last,
  output logic [2:0]  sha_msg_bytes,
  output logic [1:0]  sha_msg_kind,

  // SHA-384 digest
  input  logic        sha_dig_valid,
  output logic        sha_dig_ready,
  input  logic [63:0] sha_dig_data,
  input  logic        sha_dig_last,

  // key vault
  input  logic        key_valid,
  output logic        key_ready,
  input  logic [63:0] key_data,
  input  logic        key_first,
  input  logic        key_last,

  // DRBG
  input  logic        rng_valid,
  output logic        rng_ready,
  input  logic [63:0] rng_data,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // reset synchronizers
  logic core_rst_n;
  logic ring_side_rst_n;

  spdm_reset_sync u_core_rst_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  spdm_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_side_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'h00;

  // unit boundaries
  logic req_valid;
  logic [10:0] req_bytes;
  logic req_release;
  logic rx_rd_en;
  logic [6:0] rx_rd_addr;
  logic [63:0] rx_rd_data;
  logic rsp_idle;
  logic rsp_start;
  logic [15:0] rsp_bytes;
  logic tx_valid;
  logic tx_ready;
  logic [63:0] tx_data;
  logic rsp_done;
  logic abort_req;
  logic abort_done;
  logic engine_busy;
  logic tr_cmd_valid;
  logic tr_cmd_ready;
  logic [2:0] tr_cmd;
  logic [1:0] tr_cmd_kind;
  logic [12:0] tr_fill;
  logic dig_valid;
  logic [383:0] dig_data;
  logic dig_ack;
  logic chain_hash_valid;
  logic pm_cmd_valid;
  logic pm_cmd_ready;
  logic [3:0] pm_cmd_prog;
  logic [8:0] pm_start_step;
  logic pm_done;
  logic [7:0] pm_status;
  logic [23:0] pm_cycles;
  logic fm_req;
  logic fm_write;
  logic [5:0] fm_addr;
  logic [63:0] fm_wdata;
  logic fm_ack;
  logic [63:0] fm_rdata;
  logic cs_wr_en;
  logic [9:0] cs_wr_addr;
  logic [63:0] cs_wr_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [63:0] reg_wdata;
  logic reg_ack;
  logic [63:0] reg_rdata;
  logic reg_error;
  logic asm_cmd_valid;
  logic asm_cmd_ready;
  logic [4:0] asm_cmd;
  logic [3:0] asm_cmd_sink;
  logic [1:0] asm_cmd_kind;
  logic asm_abort;
  logic asm_busy;
  logic asm_rsp_active;
  logic [7:0] asm_error;
  logic feed_valid;
  logic feed_ready;
  logic [63:0] feed_data;
  logic word_valid;
  logic word_ready;
  logic [63:0] word_data;
  logic [15:0] cfg_chain_bytes;
  logic [15:0] cfg_meas_word;
  logic [15:0] cfg_meas_bytes;
  logic [15:0] cfg_meas_count;
  logic store_ready;
  logic [2:0] dec_kind;
  logic dec_version_ok;
  logic dec_early_invalid;
  logic dec_late_invalid;
  logic dec_signed;
  logic dec_summary;
  logic [7:0] dec_algorithms_bytes;
  logic [11:0] dec_kept_bytes;
  logic dec_meas_offered;
  logic dec_exchange_offered;
  logic layout_valid;
  logic tr_valid;
  logic tr_ready;
  logic [63:0] tr_data;
  logic [3:0] tr_bytes;
  logic pass_valid;
  logic pass_ready;
  logic [63:0] pass_data;
  logic [2:0] pass_bytes;
  logic pass_first;
  logic pass_last;
  logic [1:0] pass_kind;
  logic [383:0] chain_hash;
  logic cs_rd_en;
  logic [9:0] cs_rd_addr;
  logic [63:0] cs_rd_data;

  spdm_doe_mbox u_mbox (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .doe_req_valid         (doe_req_valid),
    .doe_req_ready         (doe_req_ready),
    .doe_req_data          (doe_req_data),
    .doe_req_last          (doe_req_last),
    .doe_rsp_valid         (doe_rsp_valid),
    .doe_rsp_ready         (doe_rsp_ready),
    .doe_rsp_data          (doe_rsp_data),
    .doe_rsp_last          (doe_rsp_last),
    .doe_abort             (doe_abort),
    .doe_busy              (doe_busy),
    .doe_error             (doe_error),
    .req_valid             (req_valid),
    .req_bytes             (req_bytes),
    .req_release           (req_release),
    .rx_rd_en              (rx_rd_en),
    .rx_rd_addr            (rx_rd_addr),
    .rx_rd_data            (rx_rd_data),
    .rsp_idle              (rsp_idle),
    .rsp_start             (rsp_start),
    .rsp_bytes             (rsp_bytes),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data),
    .rsp_done              (rsp_done),
    .abort_req             (abort_req),
    .abort_done            (abort_done),
    .engine_busy           (engine_busy)
  );

  spdm_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .key_valid             (key_valid),
    .key_ready             (key_ready),
    .key_data              (key_data),
    .key_first             (key_first),
    .key_last              (key_last),
    .rng_valid             (rng_valid),
    .rng_ready             (rng_ready),
    .rng_data              (rng_data),
    .req_valid             (req_valid),
    .req_release           (req_release),
    .abort_req             (abort_req),
    .abort_done            (abort_done),
    .engine_busy           (engine_busy),
    .tr_cmd_valid          (tr_cmd_valid),
    .tr_cmd_ready          (tr_cmd_ready),
    .tr_cmd                (tr_cmd),
    .tr_cmd_kind           (tr_cmd_kind),
    .tr_fill               (tr_fill),
    .dig_valid             (dig_valid),
    .dig_data              (dig_data),
    .dig_ack               (dig_ack),
    .chain_hash_valid      (chain_hash_valid),
    .pm_cmd_valid          (pm_cmd_valid),
    .pm_cmd_ready          (pm_cmd_ready),
    .pm_cmd_prog           (pm_cmd_prog),
    .pm_start_step         (pm_start_step),
    .pm_done               (pm_done),
    .pm_status             (pm_status),
    .pm_cycles             (pm_cycles),
    .fm_req                (fm_req),
    .fm_write              (fm_write),
    .fm_addr               (fm_addr),
    .fm_wdata              (fm_wdata),
    .fm_ack                (fm_ack),
    .fm_rdata              (fm_rdata),
    .cs_wr_en              (cs_wr_en),
    .cs_wr_addr            (cs_wr_addr),
    .cs_wr_data            (cs_wr_data),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .asm_cmd_valid         (asm_cmd_valid),
    .asm_cmd_ready         (asm_cmd_ready),
    .asm_cmd               (asm_cmd),
    .asm_cmd_sink          (asm_cmd_sink),
    .asm_cmd_kind          (asm_cmd_kind),
    .asm_abort             (asm_abort),
    .asm_busy              (asm_busy),
    .asm_rsp_active        (asm_rsp_active),
    .asm_error             (asm_error),
    .feed_valid            (feed_valid),
    .feed_ready            (feed_ready),
    .feed_data             (feed_data),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .cfg_chain_bytes       (cfg_chain_bytes),
    .cfg_meas_word         (cfg_meas_word),
    .cfg_meas_bytes        (cfg_meas_bytes),
    .cfg_meas_count        (cfg_meas_count),
    .store_ready           (store_ready),
    .dec_kind              (dec_kind),
    .dec_version_ok        (dec_version_ok),
    .dec_early_invalid     (dec_early_invalid),
    .dec_late_invalid      (dec_late_invalid),
    .dec_signed            (dec_signed),
    .dec_summary           (dec_summary),
    .dec_algorithms_bytes  (dec_algorithms_bytes),
    .dec_kept_bytes        (dec_kept_bytes),
    .dec_meas_offered      (dec_meas_offered),
    .dec_exchange_offered  (dec_exchange_offered),
    .layout_valid          (layout_valid)
  );

  spdm_rsp_asm u_asm (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .req_bytes             (req_bytes),
    .rx_rd_en              (rx_rd_en),
    .rx_rd_addr            (rx_rd_addr),
    .rx_rd_data            (rx_rd_data),
    .rsp_idle              (rsp_idle),
    .rsp_start             (rsp_start),
    .rsp_bytes             (rsp_bytes),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data),
    .rsp_done              (rsp_done),
    .tr_valid              (tr_valid),
    .tr_ready              (tr_ready),
    .tr_data               (tr_data),
    .tr_bytes              (tr_bytes),
    .pass_valid            (pass_valid),
    .pass_ready            (pass_ready),
    .pass_data             (pass_data),
    .pass_bytes            (pass_bytes),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .pass_kind             (pass_kind),
    .dig_data              (dig_data),
    .chain_hash            (chain_hash),
    .cs_rd_en              (cs_rd_en),
    .cs_rd_addr            (cs_rd_addr),
    .cs_rd_data            (cs_rd_data),
    .asm_cmd_valid         (asm_cmd_valid),
    .asm_cmd_ready         (asm_cmd_ready),
    .asm_cmd               (asm_cmd),
    .asm_cmd_sink          (asm_cmd_sink),
    .asm_cmd_kind          (asm_cmd_kind),
    .asm_abort             (asm_abort),
    .asm_busy              (asm_busy),
    .asm_rsp_active        (asm_rsp_active),
    .asm_error             (asm_error),
    .feed_valid            (feed_valid),
    .feed_ready            (feed_ready),
    .feed_data             (feed_data),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .cfg_chain_bytes       (cfg_chain_bytes),
    .cfg_meas_word         (cfg_meas_word),
    .cfg_meas_bytes        (cfg_meas_bytes),
    .cfg_meas_count        (cfg_meas_count),
    .store_ready           (store_ready),
    .dec_kind              (dec_kind),
    .dec_code              (),
    .dec_version_ok        (dec_version_ok),
    .dec_early_invalid     (dec_early_invalid),
    .dec_late_invalid      (dec_late_invalid),
    .dec_signed            (dec_signed),
    .dec_summary           (dec_summary),
    .dec_algorithms_bytes  (dec_algorithms_bytes),
    .dec_kept_bytes        (dec_kept_bytes),
    .dec_meas_offered      (dec_meas_offered),
    .dec_exchange_offered  (dec_exchange_offered),
    .layout_valid          (layout_valid)
  );

  spdm_transcript u_transcript (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tr_valid              (tr_valid),
    .tr_ready              (tr_ready),
    .tr_data               (tr_data),
    .tr_bytes              (tr_bytes),
    .tr_cmd_valid          (tr_cmd_valid),
    .tr_cmd_ready          (tr_cmd_ready),
    .tr_cmd                (tr_cmd),
    .tr_cmd_kind           (tr_cmd_kind),
    .tr_fill               (tr_fill),
    .pass_valid            (pass_valid),
    .pass_ready            (pass_ready),
    .pass_data             (pass_data),
    .pass_bytes            (pass_bytes),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .pass_kind             (pass_kind),
    .dig_valid             (dig_valid),
    .dig_data              (dig_data),
    .dig_ack               (dig_ack),
    .chain_hash            (chain_hash),
    .chain_hash_valid      (chain_hash_valid),
    .sha_msg_valid         (sha_msg_valid),
    .sha_msg_ready         (sha_msg_ready),
    .sha_msg_data          (sha_msg_data),
    .sha_msg_first         (sha_msg_first),
    .sha_msg_last          (sha_msg_last),
    .sha_msg_bytes         (sha_msg_bytes),
    .sha_msg_kind          (sha_msg_kind),
    .sha_dig_valid         (sha_dig_valid),
    .sha_dig_ready         (sha_dig_ready),
    .sha_dig_data          (sha_dig_data),
    .sha_dig_last          (sha_dig_last)
  );

  spdm_cert_store u_cert (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .cs_wr_en              (cs_wr_en),
    .cs_wr_addr            (cs_wr_addr),
    .cs_wr_data            (cs_wr_data),
    .cs_rd_en              (cs_rd_en),
    .cs_rd_addr            (cs_rd_addr),
    .cs_rd_data            (cs_rd_data)
  );

  spdm_pmul #(.MUL_ELEMENTS(MUL_ELEMENTS)) u_pmul (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .pm_cmd_valid          (pm_cmd_valid),
    .pm_cmd_ready          (pm_cmd_ready),
    .pm_cmd_prog           (pm_cmd_prog),
    .pm_start_step         (pm_start_step),
    .pm_done               (pm_done),
    .pm_status             (pm_status),
    .pm_cycles             (pm_cycles),
    .fm_req                (fm_req),
    .fm_write              (fm_write),
    .fm_addr               (fm_addr),
    .fm_wdata              (fm_wdata),
    .fm_ack                (fm_ack),
    .fm_rdata              (fm_rdata)
  );

  spdm_ring_node u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_side_rst_n),
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error)
  );

  // Checks of the core domain. The synchronized reset starts at random for its first two edges,
  // so the port reset gates them too.

  // multiplications one at a time
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_pmul.mul_start |-> !u_pmul.mul_busy);

  // field-memory writers never meet, and the multiplier's write is zero outside its writes
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_pmul.mul_wr_en |-> !u_pmul.add_wr_en && !u_pmul.fm_write_take);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !u_pmul.mul_wr_en |-> u_pmul.mul_wr_addr == 6'd0 && u_pmul.mul_wr_data == 64'd0);

  // The accumulator is exact and stays below 2^419, so nothing leaves its top. An accumulated
  // product is exactly a*b + 2^64, so at most one of its rows has bit 64 set.
  assert property (@(posedge u_pmul.u_mul.accumulator_clk) disable iff (!rst_n || !core_rst_n)
    (|u_pmul.u_mul.element_carry[MUL_ELEMENTS-1]) !== 1'b1);

  for (genvar e = 0; e < MUL_ELEMENTS; e++) begin : g_element_check
    assert property (@(posedge u_pmul.u_mul.accumulator_clk) disable iff (!rst_n || !core_rst_n)
      ((u_pmul.u_mul.g_element[e].u_pe.st5_low_copy.or() with (item[0]))
       & u_pmul.u_mul.g_element[e].u_pe.st5_sum[64] & u_pmul.u_mul.g_element[e].u_pe.st5_carry[64]) !== 1'b1);
  end

  // Receive buffer reads: only while a request is held and no word can enter, and within the
  // request but for the decoder's.
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    rx_rd_en |-> req_valid || u_mbox.aborting);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    req_valid || u_mbox.aborting |-> !doe_req_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    rx_rd_en && !u_asm.decoder_rx_en |-> {rx_rd_addr, 3'b000} < req_bytes);

  // the certificate store is never written and read in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !(cs_wr_en && cs_rd_en));

  // The add/subtract unit pairs its operand words by arrival, and either word may come first. A
  // held word is used before the next one lands, and none is left over outside READ.
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_pmul.u_addsub.a_capture && u_pmul.u_addsub.a_valid |-> u_pmul.u_addsub.add_step);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_pmul.u_addsub.b_capture && u_pmul.u_addsub.b_valid |-> u_pmul.u_addsub.add_step);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_pmul.u_addsub.state != u_pmul.u_addsub.READ |-> !u_pmul.u_addsub.a_valid && !u_pmul.u_addsub.b_valid);

  // test keys load while the vault link is held, and a key is put in S4 only when it is good
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_ctrl.test_load |-> u_ctrl.key_hold);
  assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    u_ctrl.fm_go && u_ctrl.state == u_ctrl.RUN && u_ctrl.step_action == u_ctrl.ACT_LOAD_KEY |-> u_ctrl.key_good);

endmodule
