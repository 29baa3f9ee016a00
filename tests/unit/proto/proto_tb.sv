// Unit bench of the responder control and the response assembler.
// The mailbox, transcript and certificate store are the project's RTL. The
// point-multiply datapath, the SHA-384 engine, the key vault, the DRBG and the
// ring's register port are modelled here. The datapath model runs the same
// stand-in arithmetic as tests/cases/proto/gen_cases.py, so every response
// byte and every SHA message is compared with the reference model's.
module proto_tb;

  // stand-in arithmetic, as in gen_cases.py
  localparam logic [383:0] PUBLIC_X_MIX = {48{8'h5A}};
  localparam logic [383:0] PUBLIC_Y_MIX = {48{8'hC3}};
  localparam logic [383:0] SECRET_MIX = {48{8'h96}};
  localparam int PROGRAM_CYCLES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // DOE and links
  logic        doe_req_valid;
  logic        doe_req_ready;
  logic [31:0] doe_req_data;
  logic        doe_req_last;
  logic        doe_rsp_valid;
  logic        doe_rsp_ready;
  logic [31:0] doe_rsp_data;
  logic        doe_rsp_last;
  logic        doe_abort;
  logic        doe_busy;
  logic        doe_error;
  logic        sha_msg_valid;
  logic        sha_msg_ready;
  logic [63:0] sha_msg_data;
  logic        sha_msg_first;
  logic        sha_msg_last;
  logic [2:0]  sha_msg_bytes;
  logic [1:0]  sha_msg_kind;
  logic        sha_dig_valid;
  logic        sha_dig_ready;
  logic [63:0] sha_dig_data;
  logic        sha_dig_last;
  logic        key_valid;
  logic        key_ready;
  logic [63:0] key_data;
  logic        key_first;
  logic        key_last;
  logic        rng_valid;
  logic        rng_ready;
  logic [63:0] rng_data;

  // between the units
  logic        req_valid;
  logic [10:0] req_bytes;
  logic        req_release;
  logic        rx_rd_en;
  logic [6:0]  rx_rd_addr;
  logic [63:0] rx_rd_data;
  logic        rsp_idle;
  logic        rsp_start;
  logic [15:0] rsp_bytes;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_data;
  logic        rsp_done;
  logic        abort_req;
  logic        abort_done;
  logic        engine_busy;
  logic        tr_valid;
  logic        tr_ready;
  logic [63:0] tr_data;
  logic [3:0]  tr_bytes;
  logic        tr_cmd_valid;
  logic        tr_cmd_ready;
  logic [2:0]  tr_cmd;
  logic [1:0]  tr_cmd_kind;
  logic [12:0] tr_fill;
  logic        pass_valid;
  logic        pass_ready;
  logic [63:0] pass_data;
  logic [2:0]  pass_bytes;
  logic        pass_first;
  logic        pass_last;
  logic [1:0]  pass_kind;
  logic        dig_valid;
  logic [383:0] dig_data;
  logic        dig_ack;
  logic [383:0] chain_hash;
  logic        chain_hash_valid;
  logic        cs_wr_en;
  logic [9:0]  cs_wr_addr;
  logic [63:0] cs_wr_data;
  logic        cs_rd_en;
  logic [9:0]  cs_rd_addr;
  logic [63:0] cs_rd_data;
  logic        pm_cmd_valid;
  logic        pm_cmd_ready;
  logic [3:0]  pm_cmd_prog;
  logic [8:0]  pm_start_step;
  logic        pm_done;
  logic [7:0]  pm_status;
  logic [23:0] pm_cycles;
  logic        fm_req;
  logic        fm_write;
  logic [5:0]  fm_addr;
  logic [63:0] fm_wdata;
  logic        fm_ack;
  logic [63:0] fm_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [63:0] reg_wdata;
  logic        reg_ack;
  logic [63:0] reg_rdata;
  logic        reg_error;

  logic        asm_cmd_valid;
  logic        asm_cmd_ready;
  logic [4:0]  asm_cmd;
  logic [3:0]  asm_cmd_sink;
  logic [1:0]  asm_cmd_kind;
  logic        asm_abort;
  logic        asm_busy;
  logic        asm_rsp_active;
  logic [7:0]  asm_error;
  logic        feed_valid;
  logic        feed_ready;
  logic [63:0] feed_data;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [15:0] cfg_chain_bytes;
  logic [15:0] cfg_meas_word;
  logic [15:0] cfg_meas_bytes;
  logic [15:0] cfg_meas_count;
  logic        store_ready;
  logic [2:0]  dec_kind;
  logic [7:0]  dec_code;
  logic        dec_version_ok;
  logic        dec_early_invalid;
  logic        dec_late_invalid;
  logic        dec_signed;
  logic        dec_summary;
  logic [7:0]  dec_algorithms_bytes;
  logic [11:0] dec_kept_bytes;
  logic        dec_meas_offered;
  logic        dec_exchange_offered;
  logic        layout_valid;

  // ------------------------------------------------------------------
  // units under test and their RTL neighbours
  spdm_doe_mbox u_mbox (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .doe_req_valid (doe_req_valid),
    .doe_req_ready (doe_req_ready),
    .doe_req_data  (doe_req_data),
    .doe_req_last  (doe_req_last),
    .doe_rsp_valid (doe_rsp_valid),
    .doe_rsp_ready (doe_rsp_ready),
    .doe_rsp_data  (doe_rsp_data),
    .doe_rsp_last  (doe_rsp_last),
    .doe_abort     (doe_abort),
    .doe_busy      (doe_busy),
    .doe_error     (doe_error),
    .req_valid     (req_valid),
    .req_bytes     (req_bytes),
    .req_release   (req_release),
    .rx_rd_en      (rx_rd_en),
    .rx_rd_addr    (rx_rd_addr),
    .rx_rd_data    (rx_rd_data),
    .rsp_idle      (rsp_idle),
    .rsp_start     (rsp_start),
    .rsp_bytes     (rsp_bytes),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .rsp_done      (rsp_done),
    .abort_req     (abort_req),
    .abort_done    (abort_done),
    .engine_busy   (engine_busy)
  );

  spdm_transcript u_transcript (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .tr_valid         (tr_valid),
    .tr_ready         (tr_ready),
    .tr_data          (tr_data),
    .tr_bytes         (tr_bytes),
    .tr_cmd_valid     (tr_cmd_valid),
    .tr_cmd_ready     (tr_cmd_ready),
    .tr_cmd           (tr_cmd),
    .tr_cmd_kind      (tr_cmd_kind),
    .tr_fill          (tr_fill),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_data        (pass_data),
    .pass_bytes       (pass_bytes),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_kind        (pass_kind),
    .dig_valid        (dig_valid),
    .dig_data         (dig_data),
    .dig_ack          (dig_ack),
    .chain_hash       (chain_hash),
    .chain_hash_valid (chain_hash_valid),
    .sha_msg_valid    (sha_msg_valid),
    .sha_msg_ready    (sha_msg_ready),
    .sha_msg_data     (sha_msg_data),
    .sha_msg_first    (sha_msg_first),
    .sha_msg_last     (sha_msg_last),
    .sha_msg_bytes    (sha_msg_bytes),
    .sha_msg_kind     (sha_msg_kind),
    .sha_dig_valid    (sha_dig_valid),
    .sha_dig_ready    (sha_dig_ready),
    .sha_dig_data     (sha_dig_data),
    .sha_dig_last     (sha_dig_last)
  );

  spdm_cert_store u_cert (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cs_wr_en   (cs_wr_en),
    .cs_wr_addr (cs_wr_addr),
    .cs_wr_data (cs_wr_data),
    .cs_rd_en   (cs_rd_en),
    .cs_rd_addr (cs_rd_addr),
    .cs_rd_data (cs_rd_data)
  );

  spdm_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .key_valid            (key_valid),
    .key_ready            (key_ready),
    .key_data             (key_data),
    .key_first            (key_first),
    .key_last             (key_last),
    .rng_valid            (rng_valid),
    .rng_ready            (rng_ready),
    .rng_data             (rng_data),
    .req_valid            (req_valid),
    .req_release          (req_release),
    .abort_req            (abort_req),
    .abort_done           (abort_done),
    .engine_busy          (engine_busy),
    .tr_cmd_valid         (tr_cmd_valid),
    .tr_cmd_ready         (tr_cmd_ready),
    .tr_cmd               (tr_cmd),
    .tr_cmd_kind          (tr_cmd_kind),
    .tr_fill              (tr_fill),
    .dig_valid            (dig_valid),
    .dig_data             (dig_data),
    .dig_ack              (dig_ack),
    .chain_hash_valid     (chain_hash_valid),
    .pm_cmd_valid         (pm_cmd_valid),
    .pm_cmd_ready         (pm_cmd_ready),
    .pm_cmd_prog          (pm_cmd_prog),
    .pm_start_step        (pm_start_step),
    .pm_done              (pm_done),
    .pm_status            (pm_status),
    .pm_cycles            (pm_cycles),
    .fm_req               (fm_req),
    .fm_write             (fm_write),
    .fm_addr              (fm_addr),
    .fm_wdata             (fm_wdata),
    .fm_ack               (fm_ack),
    .fm_rdata             (fm_rdata),
    .cs_wr_en             (cs_wr_en),
    .cs_wr_addr           (cs_wr_addr),
    .cs_wr_data           (cs_wr_data),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .asm_cmd_valid        (asm_cmd_valid),
    .asm_cmd_ready        (asm_cmd_ready),
    .asm_cmd              (asm_cmd),
    .asm_cmd_sink         (asm_cmd_sink),
    .asm_cmd_kind         (asm_cmd_kind),
    .asm_abort            (asm_abort),
    .asm_busy             (asm_busy),
    .asm_rsp_active       (asm_rsp_active),
    .asm_error            (asm_error),
    .feed_valid           (feed_valid),
    .feed_ready           (feed_ready),
    .feed_data            (feed_data),
    .word_valid           (word_valid),
    .word_ready           (word_ready),
    .word_data            (word_data),
    .cfg_chain_bytes      (cfg_chain_bytes),
    .cfg_meas_word        (cfg_meas_word),
    .cfg_meas_bytes       (cfg_meas_bytes),
    .cfg_meas_count       (cfg_meas_count),
    .store_ready          (store_ready),
    .dec_kind             (dec_kind),
    .dec_version_ok       (dec_version_ok),
    .dec_early_invalid    (dec_early_invalid),
    .dec_late_invalid     (dec_late_invalid),
    .dec_signed           (dec_signed),
    .dec_summary          (dec_summary),
    .dec_algorithms_bytes (dec_algorithms_bytes),
    .dec_kept_bytes       (dec_kept_bytes),
    .dec_meas_offered     (dec_meas_offered),
    .dec_exchange_offered (dec_exchange_offered),
    .layout_valid         (layout_valid)
  );

  spdm_rsp_asm u_asm (
    .clk                  (clk),
    .rst_n                (rst_n),
    .req_bytes            (req_bytes),
    .rx_rd_en             (rx_rd_en),
    .rx_rd_addr           (rx_rd_addr),
    .rx_rd_data           (rx_rd_data),
    .rsp_idle             (rsp_idle),
    .rsp_start            (rsp_start),
    .rsp_bytes            (rsp_bytes),
    .tx_valid             (tx_valid),
    .tx_ready             (tx_ready),
    .tx_data              (tx_data),
    .rsp_done             (rsp_done),
    .tr_valid             (tr_valid),
    .tr_ready             (tr_ready),
    .tr_data              (tr_data),
    .tr_bytes             (tr_bytes),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_data            (pass_data),
    .pass_bytes           (pass_bytes),
    .pass_first           (pass_first),
    .pass_last            (pass_last),
    .pass_kind            (pass_kind),
    .dig_data             (dig_data),
    .chain_hash           (chain_hash),
    .cs_rd_en             (cs_rd_en),
    .cs_rd_addr           (cs_rd_addr),
    .cs_rd_data           (cs_rd_data),
    .asm_cmd_valid        (asm_cmd_valid),
    .asm_cmd_ready        (asm_cmd_ready),
    .asm_cmd              (asm_cmd),
    .asm_cmd_sink         (asm_cmd_sink),
    .asm_cmd_kind         (asm_cmd_kind),
    .asm_abort            (asm_abort),
    .asm_busy             (asm_busy),
    .asm_rsp_active       (asm_rsp_active),
    .asm_error            (asm_error),
    .feed_valid           (feed_valid),
    .feed_ready           (feed_ready),
    .feed_data            (feed_data),
    .word_valid           (word_valid),
    .word_ready           (word_ready),
    .word_data            (word_data),
    .cfg_chain_bytes      (cfg_chain_bytes),
    .cfg_meas_word        (cfg_meas_word),
    .cfg_meas_bytes       (cfg_meas_bytes),
    .cfg_meas_count       (cfg_meas_count),
    .store_ready          (store_ready),
    .dec_kind             (dec_kind),
    .dec_code             (dec_code),
    .dec_version_ok       (dec_version_ok),
    .dec_early_invalid    (dec_early_invalid),
    .dec_late_invalid     (dec_late_invalid),
    .dec_signed           (dec_signed),
    .dec_summary          (dec_summary),
    .dec_algorithms_bytes (dec_algorithms_bytes),
    .dec_kept_bytes       (dec_kept_bytes),
    .dec_meas_offered     (dec_meas_offered),
    .dec_exchange_offered (dec_exchange_offered),
    .layout_valid         (layout_valid)
  );

  // ------------------------------------------------------------------
  // bookkeeping
  int errors = 0;
  int checks = 0;
  string scenario_name;
  int exchange_number = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s exchange %0d: %s", scenario_name, exchange_number, what);
  endtask

  task automatic expect_equal(input logic [63:0] seen, input logic [63:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: %h, expected %h", what, seen, wanted));
    end
  endtask

  // ------------------------------------------------------------------
  // point-multiply datapath model
  logic [63:0] field [0:63];
  logic        program_busy;
  int          program_count;
  logic [3:0]  program_number;
  logic        fm_read_pending;
  logic [3:0]  last_program_started;
  int          programs_started = 0;

  function automatic logic [383:0] slot_value(input int slot);
    return {field[6 * slot + 5], field[6 * slot + 4], field[6 * slot + 3], field[6 * slot + 2], field[6 * slot + 1], field[6 * slot]};
  endfunction

  task automatic set_slot(input int slot, input logic [383:0] value);
    for (int word = 0; word < 6; word++) begin
      field[6 * slot + word] = value[64 * word +: 64];
    end
  endtask

  task automatic run_program(input logic [3:0] number);
    logic [383:0] x;
    logic [383:0] y;
    logic [383:0] r;
    logic [383:0] s;
    case (number)
      4'd1: begin
        x = slot_value(9);
        y = slot_value(4);
        pm_status = {7'd0, (x < spdm_pkg::P384_P) && (y < spdm_pkg::P384_P) && (x != 384'd0)};
        for (int slot = 6; slot <= 8; slot++) set_slot(slot, 384'd0);
      end
      4'd2: begin
        x = slot_value(5);
        set_slot(0, x ^ PUBLIC_X_MIX);
        set_slot(1, x ^ PUBLIC_Y_MIX);
        for (int slot = 2; slot <= 8; slot++) begin
          if (slot != 5) set_slot(slot, 384'd0);
        end
      end
      4'd3: begin
        set_slot(0, slot_value(5) ^ slot_value(9) ^ SECRET_MIX);
        for (int slot = 1; slot <= 9; slot++) set_slot(slot, 384'd0);
      end
      4'd4: begin
        r = slot_value(9) ^ slot_value(5);
        s = slot_value(4) ^ slot_value(5);
        set_slot(0, r);
        set_slot(1, s);
        pm_status = {5'd0, s == 384'd0, r == 384'd0, 1'b0};
        for (int slot = 2; slot <= 9; slot++) set_slot(slot, 384'd0);
      end
      4'd5,
      4'd6,
      4'd7: begin
      end
      default: begin
        for (int word = 0; word < 64; word++) field[word] = 64'd0;
      end
    endcase
  endtask

  assign pm_cmd_ready = ~program_busy & ~fm_req & ~fm_read_pending & ~fm_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      program_busy <= 1'b0;
      pm_done <= 1'b0;
      fm_ack <= 1'b0;
      fm_read_pending <= 1'b0;
    end else begin
      pm_done <= 1'b0;
      fm_ack <= 1'b0;
      fm_read_pending <= 1'b0;
      if (pm_cmd_valid && pm_cmd_ready) begin
        program_busy <= 1'b1;
        program_count <= PROGRAM_CYCLES;
        program_number <= pm_cmd_prog;
        last_program_started <= pm_cmd_prog;
        programs_started <= programs_started + 1;
        pm_status <= 8'd0;
      end else if (program_busy) begin
        if (program_count == 0) begin
          run_program(program_number);
          program_busy <= 1'b0;
          pm_done <= 1'b1;
          pm_cycles <= 24'(PROGRAM_CYCLES + 1);
        end else begin
          program_count <= program_count - 1;
        end
      end
      if (fm_req && !program_busy && !fm_read_pending && !fm_ack) begin
        if (fm_write) begin
          field[fm_addr] = fm_wdata;
          fm_ack <= 1'b1;
        end else begin
          fm_read_pending <= 1'b1;
          fm_rdata <= field[fm_addr];
        end
      end
      if (fm_read_pending) begin
        fm_ack <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // SHA-384 engine: expected beats in, stored answers out
  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [2:0]  count;
    logic [1:0]  kind;
  } sha_beat_t;

  sha_beat_t   sha_expected [$];
  logic [63:0] sha_answers [$];
  logic [64:0] sha_pending [$];
  int          sha_delay = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sha_msg_ready <= 1'b0;
      sha_dig_valid <= 1'b0;
    end else begin
      sha_msg_ready <= 1'b1;
      if (sha_msg_valid && sha_msg_ready) begin
        if (sha_expected.size() == 0) begin
          fail($sformatf("unexpected SHA beat %h", sha_msg_data));
        end else begin
          checks++;
          if (sha_expected[0] != {sha_msg_data, sha_msg_first, sha_msg_last, sha_msg_bytes, sha_msg_kind}) begin
            fail($sformatf("SHA beat %h first %b last %b bytes %0d kind %0d, expected %h %b %b %0d %0d",
                           sha_msg_data, sha_msg_first, sha_msg_last, sha_msg_bytes, sha_msg_kind,
                           sha_expected[0].data, sha_expected[0].first, sha_expected[0].last,
                           sha_expected[0].count, sha_expected[0].kind));
          end
          void'(sha_expected.pop_front());
        end
        // every message but a DHE secret is answered with six digest beats
        if (sha_msg_last && sha_msg_kind != 2'd1) begin
          sha_delay = 24;
          for (int beat = 0; beat < 6; beat++) begin
            if (sha_answers.size() != 0) begin
              sha_pending.push_back({beat == 5, sha_answers.pop_front()});
            end
          end
        end
      end
      if (sha_dig_valid && sha_dig_ready) begin
        void'(sha_pending.pop_front());
      end
      sha_dig_valid <= sha_pending.size() != 0 && sha_delay == 0;
      if (sha_delay != 0) begin
        sha_delay = sha_delay - 1;
      end
      if (sha_pending.size() != 0) begin
        {sha_dig_last, sha_dig_data} <= sha_pending[0];
      end
    end
  end

  // cycle in which the last word of a request object was taken
  int cycle_count = 0;
  int last_word_cycle = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (doe_req_valid && doe_req_ready && doe_req_last) begin
      last_word_cycle <= cycle_count;
    end
  end

  // ------------------------------------------------------------------
  // DOE ports, key vault and DRBG
  logic [32:0] request_words [$];
  logic [31:0] response_words [$];
  logic [65:0] key_beats [$];
  logic [63:0] rng_beats [$];
  logic        response_stall = 1'b0;
  int          rng_taken = 0;
  int          rng_gap = 0;
  int          rng_wait = 0;
  logic        rng_withdraw = 1'b0;
  logic [63:0] rng_stream [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      doe_req_valid <= 1'b0;
      doe_rsp_ready <= 1'b0;
      key_valid <= 1'b0;
      rng_valid <= 1'b0;
    end else begin
      if (doe_req_valid && doe_req_ready) void'(request_words.pop_front());
      doe_req_valid <= request_words.size() != 0;
      if (request_words.size() != 0) begin
        doe_req_data <= request_words[0][31:0];
        doe_req_last <= request_words[0][32];
      end

      if (doe_rsp_valid && doe_rsp_ready) response_words.push_back(doe_rsp_data);
      doe_rsp_ready <= ~response_stall;

      if (key_valid && key_ready) void'(key_beats.pop_front());
      key_valid <= key_beats.size() != 0;
      if (key_beats.size() != 0) begin
        {key_first, key_last, key_data} <= key_beats[0];
      end

      // rng_gap idle cycles after every beat taken
      if (rng_valid && rng_ready) begin
        rng_stream.push_back(rng_beats.pop_front());
        rng_taken <= rng_taken + 1;
        rng_wait = rng_gap;
      end else if (rng_wait != 0) begin
        rng_wait = rng_wait - 1;
      end
      // with rng_withdraw, beats not yet taken are withdrawn at doe_abort
      if (doe_abort && rng_withdraw) begin
        rng_beats.delete();
      end
      rng_valid <= rng_beats.size() != 0 && rng_wait == 0;
      if (rng_beats.size() != 0) begin
        rng_data <= rng_beats[0];
      end
    end
  end

  // ------------------------------------------------------------------
  // aborts: the port stays silent from the second cycle after doe_abort until
  // the next request word, and beats taken before it never come back
  logic        abort_delayed;
  logic        abort_flushed;
  logic        response_closed = 1'b0;
  logic        closed_fault_seen = 1'b0;
  int          abort_mark = 0;
  int          abort_at_beat [0:4];
  int          abort_at_words [0:15];

  task automatic clear_abort_cover();
    for (int bin = 0; bin <= 4; bin++) abort_at_beat[bin] = 0;
    for (int bin = 0; bin <= 15; bin++) abort_at_words[bin] = 0;
  endtask

  initial clear_abort_cover();

  always @(posedge clk) begin
    abort_delayed <= doe_abort;
    abort_flushed <= abort_delayed;
    if (abort_delayed) begin
      abort_mark <= rng_stream.size();
    end
    if ((abort_flushed || response_closed) && doe_rsp_valid && !closed_fault_seen) begin
      fail("a response word is offered after doe_abort");
      closed_fault_seen = 1'b1;
    end
    if (abort_flushed) begin
      response_closed <= 1'b1;
    end
    if (doe_req_valid && doe_req_ready) begin
      response_closed <= 1'b0;
      closed_fault_seen = 1'b0;
    end

    // where the abort reaches the control, for the coverage check
    if (abort_req) begin
      if (u_ctrl.state == 1 && u_ctrl.step_action == 5'd4) begin
        abort_at_beat[u_ctrl.index[2:0]]++;
      end
      if (response_words.size() <= 15) begin
        abort_at_words[response_words.size()]++;
      end
    end
  end

  // every DRBG beat of a draw, and every response word count below `words`, met by an abort
  task automatic check_abort_cover(input int words);
    string counts;
    counts = "";
    for (int bin = 0; bin <= 4; bin++) counts = {counts, $sformatf(" %0d", abort_at_beat[bin])};
    counts = {counts, " /"};
    for (int bin = 0; bin <= words; bin++) counts = {counts, $sformatf(" %0d", abort_at_words[bin])};
    $display("aborts by DRBG beat 0 to 4 and by response words 0 to %0d:%s", words, counts);
    for (int bin = 0; bin < 4; bin++) begin
      checks++;
      if (abort_at_beat[bin] == 0) fail($sformatf("no abort reached the control while it fed DRBG beat %0d", bin));
    end
    for (int bin = 0; bin < words; bin++) begin
      checks++;
      if (abort_at_words[bin] == 0) fail($sformatf("no abort came after exactly %0d response words", bin));
    end
    clear_abort_cover();
  endtask

  // A field drawn after the last abort: `offset` is its first response DWORD. It must be four
  // consecutive beats of the link, all taken after the abort.
  task automatic check_drawn_field(input logic [31:0] words [$], input int offset);
    logic [255:0] field;
    logic found;
    for (int word = 0; word < 8; word++) begin
      field[255 - 32 * word -: 32] = {words[offset + word][7:0], words[offset + word][15:8],
                                      words[offset + word][23:16], words[offset + word][31:24]};
    end
    found = 1'b0;
    for (int first = abort_mark; first + 4 <= rng_stream.size(); first++) begin
      found |= field == {rng_stream[first], rng_stream[first + 1], rng_stream[first + 2], rng_stream[first + 3]};
    end
    checks++;
    if (!found) fail($sformatf("drawn field %h is not four consecutive DRBG beats taken after the abort", field));
  endtask

  // ------------------------------------------------------------------
  // register port
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [63:0] data,
                            output logic [63:0] read_data, output logic refused);
    int wait_cycles;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("register %h: no acknowledge", address));
        break;
      end
    end
    read_data = reg_rdata;
    refused = reg_error;
  endtask

  task automatic reg_expect(input logic write, input logic [11:0] address, input logic [63:0] data, input logic refused_wanted);
    logic [63:0] value;
    logic refused;
    reg_access(write, address, data, value, refused);
    checks++;
    if (refused !== refused_wanted) begin
      fail($sformatf("register %h %s: refused %b, expected %b", address, write ? "write" : "read", refused, refused_wanted));
    end
    if (refused && value !== 64'd0) begin
      fail($sformatf("refused read of %h returned %h", address, value));
    end
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [63:0] value);
    logic refused;
    reg_access(1'b0, address, 64'd0, value, refused);
    if (refused) fail($sformatf("read of %h refused", address));
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while ((doe_busy || u_ctrl.state != 0 || program_busy || u_ctrl.lock_pending || key_beats.size() != 0) && cycles < limit);
    if (cycles >= limit) fail("engine never went idle");
  endtask

  // ------------------------------------------------------------------
  // scenario file
  string       tags [$];
  logic [383:0] first_values [$];
  logic [383:0] second_values [$];
  logic [383:0] third_values [$];

  task automatic load_file(input string path);
    int file;
    int status;
    string tag;
    string line;
    logic [383:0] a;
    logic [383:0] b;
    logic [383:0] c;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    status = $fgets(line, file);
    while (status > 0) begin
      a = '0;
      b = '0;
      c = '0;
      if (line.len() > 1 && line.substr(0, 0) != "#") begin
        // padding, so that a line with fewer values still converts every field
        if ($sscanf({line, " 0 0 0"}, "%s %h %h %h", tag, a, b, c) == 4) begin
          tags.push_back(tag);
          first_values.push_back(a);
          second_values.push_back(b);
          third_values.push_back(c);
        end
      end
      status = $fgets(line, file);
    end
    $fclose(file);
  endtask

  // SHA lines that follow position `at`, queued as expectations
  task automatic queue_sha(inout int at);
    logic [1:0] kind;
    while (at < tags.size() && (tags[at] == "sha_message" || tags[at] == "sha_beat" || tags[at] == "sha_digest")) begin
      if (tags[at] == "sha_message") begin
        kind = first_values[at][1:0];
      end else if (tags[at] == "sha_beat") begin
        sha_expected.push_back({second_values[at][63:0], first_values[at][4], first_values[at][3], first_values[at][2:0], kind});
      end else begin
        sha_answers.push_back(first_values[at][63:0]);
      end
      at++;
    end
  endtask

  task automatic check_erased(input logic whole);
    for (int word = (whole ? 12 : 30); word < (whole ? 64 : 54); word++) begin
      checks++;
      if (field[word] !== 64'd0) begin
        fail($sformatf("field-memory word %0d holds %h after the exchange", word, field[word]));
        break;
      end
    end
  endtask

  task automatic run_exchange(inout int at);
    logic [31:0] expected [$];
    logic [31:0] sent [$];
    int count;
    int cycles;
    int abort_mode;
    int abort_point;
    int last_seen;
    logic no_response;
    logic signing;
    int drawn_offset;
    exchange_number = int'(first_values[at]);
    at++;
    while (tags[at] == "rng_beat") begin
      rng_beats.push_back(first_values[at][63:0]);
      at++;
    end
    abort_mode = 0;
    abort_point = 0;
    if (tags[at] == "abort_request") begin
      abort_mode = 3;
      abort_point = int'(second_values[at]);
    end else if (tags[at] == "abort_exchange") begin
      abort_mode = int'(second_values[at]);
      abort_point = int'(third_values[at]);
    end
    count = int'(first_values[at]);
    at++;
    for (int word = 0; word < count; word++) begin
      sent.push_back(first_values[at][31:0]);
      at++;
    end
    no_response = abort_mode != 0;
    if (!no_response) begin
      if (tags[at] == "response_none") begin
        no_response = 1'b1;
        at++;
      end else begin
        count = int'(first_values[at]);
        at++;
        for (int word = 0; word < count; word++) begin
          expected.push_back(first_values[at][31:0]);
          at++;
        end
      end
    end
    drawn_offset = -1;
    if (tags[at] == "drawn_field") begin
      drawn_offset = int'(first_values[at]);
      at++;
    end
    queue_sha(at);

    // request, cut short for an abort while receiving
    wait_idle(100000);
    signing = 1'b0;
    @(negedge clk);
    last_seen = last_word_cycle;
    for (int word = 0; word < sent.size(); word++) begin
      if (abort_mode == 3 && word == abort_point) break;
      request_words.push_back({word == sent.size() - 1, sent[word]});
    end
    if (sent.size() > 0) begin
      signing = (sent[2][15:8] == 8'hE4) || (sent[2][15:8] == 8'hE0 && sent[2][16]);
    end

    if (abort_mode == 3) begin
      cycles = 0;
      while (request_words.size() != 0 && cycles < 10000) begin
        @(negedge clk);
        cycles++;
      end
      repeat (5) @(negedge clk);
      doe_abort = 1'b1;
      @(negedge clk);
      doe_abort = 1'b0;
    end else if (abort_mode == 1) begin
      cycles = 0;
      while (!(program_busy && program_number == 4'(abort_point)) && cycles < 200000) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles >= 200000) fail("program of the abort never started");
      repeat (7) @(negedge clk);
      doe_abort = 1'b1;
      @(negedge clk);
      doe_abort = 1'b0;
    end else if (abort_mode == 4) begin
      // abort_point cycles after the last word, so the request has been accepted
      cycles = 0;
      while (last_word_cycle == last_seen && cycles < 10000) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles >= 10000) fail("last request word never taken");
      repeat (abort_point - 1) @(negedge clk);
      doe_abort = 1'b1;
      @(negedge clk);
      doe_abort = 1'b0;
    end else if (abort_mode == 2) begin
      cycles = 0;
      while (response_words.size() < abort_point && cycles < 200000) begin
        @(negedge clk);
        cycles++;
      end
      response_stall = 1'b1;
      repeat (3) @(negedge clk);
      doe_abort = 1'b1;
      @(negedge clk);
      doe_abort = 1'b0;
      repeat (3) @(negedge clk);
      response_stall = 1'b0;
    end

    // response
    if (!no_response) begin
      cycles = 0;
      while (response_words.size() < expected.size() && cycles < 400000) begin
        @(negedge clk);
        cycles++;
      end
      if (response_words.size() < expected.size()) begin
        fail($sformatf("response has %0d words, expected %0d", response_words.size(), expected.size()));
      end
      for (int word = 0; word < expected.size() && word < response_words.size(); word++) begin
        if (drawn_offset < 0 || word < drawn_offset || word >= drawn_offset + 8) begin
          expect_equal({32'd0, response_words[word]}, {32'd0, expected[word]}, $sformatf("response word %0d", word));
        end
      end
      if (drawn_offset >= 0 && response_words.size() >= drawn_offset + 8) begin
        check_drawn_field(response_words, drawn_offset);
      end
    end
    wait_idle(400000);
    repeat (4) @(negedge clk);
    if (abort_mode == 0 && response_words.size() != expected.size()) begin
      fail($sformatf("response has %0d words, expected %0d", response_words.size(), expected.size()));
    end
    response_words.delete();
    if (sha_expected.size() != 0) begin
      fail($sformatf("%0d SHA beats never sent", sha_expected.size()));
      sha_expected.delete();
    end
    if (sha_pending.size() != 0 || sha_answers.size() != 0) begin
      fail("SHA digests left unread");
      sha_pending.delete();
      sha_answers.delete();
    end
    check_erased(1'b0);
    if (signing && abort_mode == 0 && expected.size() > 3 && expected[2][15:8] != 8'h7F) begin
      check_erased(1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // directed register checks
  task automatic check_register_rules_unlocked();
    logic [63:0] value;
    reg_read_value(12'h000, value);
    expect_equal(value, 64'h5350_444D_0001_0000, "ID");
    reg_expect(1'b1, 12'h000, 64'd1, 1'b1);
    reg_expect(1'b1, 12'h001, 64'd1, 1'b1);
    reg_expect(1'b1, 12'h00A, 64'd1, 1'b1);
    reg_expect(1'b0, 12'h002, 64'd0, 1'b0);
    reg_expect(1'b0, 12'h007, 64'd0, 1'b1);
    reg_expect(1'b1, 12'h00B, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h0FF, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h3FF, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h700, 64'd0, 1'b1);
    reg_expect(1'b1, 12'hFFF, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h040, 64'd0, 1'b1);
    reg_expect(1'b1, 12'h07F, 64'd5, 1'b1);
    reg_expect(1'b0, 12'h008, 64'd0, 1'b1);
    reg_expect(1'b1, 12'h008, 64'd3, 1'b1);
    reg_expect(1'b1, 12'h009, 64'd6, 1'b1);
    reg_expect(1'b1, 12'h002, 64'd4, 1'b1);
    reg_expect(1'b1, 12'h002, 64'd6, 1'b1);
    reg_expect(1'b0, 12'h400, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h6FF, 64'd0, 1'b1);
    reg_read_value(12'h001, value);
    expect_equal(value & 64'h4E, 64'd0, "STATUS before the lock");
  endtask

  task automatic check_register_rules_locked();
    logic [63:0] value;
    reg_expect(1'b1, 12'h003, 64'd100, 1'b1);
    reg_expect(1'b1, 12'h006, 64'd1, 1'b1);
    reg_expect(1'b1, 12'h400, 64'd1, 1'b1);
    reg_expect(1'b1, 12'h6FF, 64'd1, 1'b1);
    reg_expect(1'b1, 12'h002, 64'd1, 1'b1);
    reg_expect(1'b0, 12'h003, 64'd0, 1'b0);
    reg_expect(1'b0, 12'h400, 64'd0, 1'b1);
    reg_expect(1'b0, 12'h5A5, 64'd0, 1'b1);
    reg_read_value(12'h001, value);
    expect_equal(value & 64'h4, 64'h4, "STATUS cert_locked");
  endtask

  // debug entry: refused while a request runs, clears the field memory, forgets the vault key
  task automatic enter_debug();
    logic [63:0] value;
    logic refused;
    int cycles;
    request_words.push_back({1'b0, 32'h0001_0001});
    request_words.push_back({1'b0, 32'h0000_0004});
    request_words.push_back({1'b0, 32'h0000_8211});
    request_words.push_back({1'b1, 32'h0400_0000});
    cycles = 0;
    while (!engine_busy && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    reg_access(1'b1, 12'h002, 64'd2, value, refused);
    checks++;
    if (!refused) fail("DEBUG_ENTER taken while a request was in progress");
    wait_idle(100000);
    repeat (4) @(negedge clk);
    response_words.delete();
    reg_expect(1'b1, 12'h002, 64'd2, 1'b0);
    for (int word = 0; word < 64; word++) begin
      reg_read_value(12'h040 + 12'(word), value);
      expect_equal(value, 64'd0, $sformatf("FIELD %0d after debug entry", word));
    end
    reg_read_value(12'h001, value);
    expect_equal(value & 64'h72, 64'h02, "STATUS after debug entry");

    // key-vault beats are not taken in the debug state
    for (int beat = 0; beat < 6; beat++) begin
      key_beats.push_back({beat == 0, beat == 5, 64'h1234});
    end
    repeat (50) @(negedge clk);
    checks++;
    if (key_beats.size() < 4) fail("key-vault beats taken in the debug state");
    if (key_ready) fail("key_ready still high in the debug state");
    key_beats.delete();
    repeat (4) @(negedge clk);
  endtask

  // START_STEP, then a program started over the ring and its cycle count
  task automatic set_start_step(input logic [8:0] step);
    logic [63:0] value;
    reg_expect(1'b1, 12'h008, {55'd0, step}, 1'b0);
    reg_read_value(12'h008, value);
    expect_equal(value, {55'd0, step}, "START_STEP");
    expect_equal({55'd0, pm_start_step}, {55'd0, step}, "pm_start_step");
    reg_expect(1'b1, 12'h009, 64'd6, 1'b0);
    wait_idle(1000);
    reg_read_value(12'h00A, value);
    expect_equal(value, 64'(PROGRAM_CYCLES + 1), "CYCLES");
    reg_read_value(12'h001, value);
    expect_equal(value & 64'h80, 64'h80, "STATUS program status valid");
  endtask

  // test key through FIELD words 24 to 29 and TEST_KEY, with the vault key's range check
  task automatic load_test_key(input logic [383:0] test_key);
    logic [63:0] value;
    for (int word = 0; word < 6; word++) begin
      reg_expect(1'b1, 12'h040 + 12'(24 + word), test_key[64 * word +: 64], 1'b0);
    end
    reg_read_value(12'h040 + 12'(29), value);
    expect_equal(value, test_key[383:320], "FIELD read back");
    reg_expect(1'b1, 12'h002, 64'd4, 1'b0);
    reg_read_value(12'h001, value);
    if (test_key != 384'd0 && test_key < spdm_pkg::P384_N) begin
      expect_equal(value & 64'h70, 64'h40, "STATUS test_key_valid");
    end else begin
      expect_equal(value & 64'h70, 64'h20, "STATUS key_range_error");
    end
  endtask

  // rst_n alone; the links and the store macros keep their state
  task automatic core_reset();
    wait_idle(100000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  task automatic run_scenario(input string path);
    int at;
    logic [63:0] value;
    logic hashed;
    int polls;
    tags.delete();
    first_values.delete();
    second_values.delete();
    third_values.delete();
    load_file(path);
    at = 0;
    while (at < tags.size()) begin
      case (tags[at])
        "cert_word": begin
          reg_expect(1'b1, 12'h400 + first_values[at][11:0], second_values[at][63:0], 1'b0);
          at++;
        end
        "chain_bytes": begin
          reg_expect(1'b1, 12'h003, first_values[at][63:0], 1'b0);
          at++;
        end
        "meas_word": begin
          reg_expect(1'b1, 12'h004, first_values[at][63:0], 1'b0);
          at++;
        end
        "meas_bytes": begin
          reg_expect(1'b1, 12'h005, first_values[at][63:0], 1'b0);
          at++;
        end
        "meas_count": begin
          reg_expect(1'b1, 12'h006, first_values[at][63:0], 1'b0);
          at++;
        end
        "lock": begin
          at++;
          queue_sha(at);
          hashed = sha_expected.size() != 0;
          reg_expect(1'b1, 12'h002, 64'd1, 1'b0);
          // the chain-hash bit rises as the lock job ends, not with the first digest
          polls = 0;
          do begin
            reg_read_value(12'h001, value);
            checks++;
            if (value[3] && value[0]) fail("STATUS chain_hash_valid while the lock job runs");
            polls++;
          end while (value[0] && polls < 20000);
          wait_idle(100000);
          if (sha_expected.size() != 0) fail("lock messages never sent");
          reg_read_value(12'h001, value);
          expect_equal(value & 64'h8, hashed ? 64'h8 : 64'h0, "STATUS chain_hash_valid after the lock");
          check_register_rules_locked();
        end
        "key_beat": begin
          key_beats.push_back({first_values[at][0], first_values[at][1], second_values[at][63:0]});
          at++;
        end
        "debug_enter": begin
          enter_debug();
          at++;
        end
        "start_step": begin
          set_start_step(first_values[at][8:0]);
          at++;
        end
        "test_key": begin
          load_test_key(first_values[at]);
          at++;
        end
        "core_reset": begin
          core_reset();
          at++;
        end
        "rng_gap": begin
          rng_gap = int'(first_values[at]);
          at++;
        end
        "rng_withdraw": begin
          rng_withdraw = first_values[at][0];
          at++;
        end
        "abort_cover": begin
          check_abort_cover(int'(first_values[at]));
          at++;
        end
        "exchange": begin
          run_exchange(at);
        end
        default: begin
          fail($sformatf("unknown line '%s'", tags[at]));
          at++;
        end
      endcase
    end
    wait_idle(100000);
  endtask

  // a key frame that has started but not ended leaves no usable key
  task automatic check_open_key_frame();
    logic [63:0] value;
    key_beats.push_back({1'b1, 1'b0, 64'h1});
    key_beats.push_back({1'b0, 1'b0, 64'h2});
    wait_idle(1000);
    reg_read_value(12'h001, value);
    expect_equal(value & 64'h30, 64'h00, "STATUS during an open key frame");
  endtask

  initial begin
    string path;
    string directory;
    doe_abort = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 64'd0;
    if (!$value$plusargs("scenario=%s", scenario_name)) scenario_name = "states";
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases/proto";
    path = {directory, "/", scenario_name, ".txt"};
    for (int word = 0; word < 64; word++) field[word] = 64'd0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check_register_rules_unlocked();
    run_scenario(path);
    if (scenario_name == "keys") check_open_key_frame();
    if (tags.size() == 0) fail("scenario has no lines");
    $display("RESULT %s: %0d checks, %0d errors", scenario_name, checks, errors);
    if (errors != 0) $display("FAILED %s", scenario_name);
    else $display("PASSED %s", scenario_name);
    $finish;
  end

  // step trace for debugging, +trace
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && (u_ctrl.pc != $past(u_ctrl.pc) || u_ctrl.state != $past(u_ctrl.state))) begin
      $display("%0t ctrl state %0d pc %0d phase %0d asm %0d busy %b", $time, u_ctrl.state, u_ctrl.pc, u_ctrl.phase, u_asm.state, asm_busy);
    end
    if (trace && pass_valid && pass_ready) $display("%0t pass %h first %b last %b bytes %0d", $time, pass_data, pass_first, pass_last, pass_bytes);
    if (trace && sha_msg_valid && sha_msg_ready) $display("%0t sha %h first %b last %b bytes %0d kind %0d", $time, sha_msg_data, sha_msg_first, sha_msg_last, sha_msg_bytes, sha_msg_kind);
    if (trace && sha_dig_valid && sha_dig_ready) $display("%0t digest %h last %b", $time, sha_dig_data, sha_dig_last);
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 20000000;
    repeat (limit) @(posedge clk);
    $display("FAIL %s: watchdog after %0d cycles", scenario_name, limit);
    $display("FAILED %s", scenario_name);
    $finish;
  end

endmodule
