// Responder control.
// A small sequencer steps through a hand-written table of actions for each
// request and for the store lock: commands to the assembler and the
// transcript, microprogram runs, and word moves into and out of the field
// memory. The checks of a request are settled in one dispatch step before any
// response word exists, and the connection state changes only once the
// response has left. The ring's registers, the key-vault and DRBG intake and
// the abort handling sit beside the sequencer.
module spdm_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // key vault
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [63:0]  key_data,
  input  logic         key_first,
  input  logic         key_last,

  // DRBG
  input  logic         rng_valid,
  output logic         rng_ready,
  input  logic [63:0]  rng_data,

  // mailbox
  input  logic         req_valid,
  output logic         req_release,
  input  logic         abort_req,
  output logic         abort_done,
  output logic         engine_busy,

  // transcript
  output logic         tr_cmd_valid,
  input  logic         tr_cmd_ready,
  output logic [2:0]   tr_cmd,
  output logic [1:0]   tr_cmd_kind,
  input  logic [12:0]  tr_fill,
  input  logic         dig_valid,
  input  logic [383:0] dig_data,
  output logic         dig_ack,
  input  logic         chain_hash_valid,

  // point-multiply datapath
  output logic         pm_cmd_valid,
  input  logic         pm_cmd_ready,
  output logic [3:0]   pm_cmd_prog,
  output logic [8:0]   pm_start_step,
  input  logic         pm_done,
  input  logic [7:0]   pm_status,
  input  logic [23:0]  pm_cycles,
  output logic         fm_req,
  output logic         fm_write,
  output logic [5:0]   fm_addr,
  output logic [63:0]  fm_wdata,
  input  logic         fm_ack,
  input  logic [63:0]  fm_rdata,

  // certificate store writes
  output logic         cs_wr_en,
  output logic [9:0]   cs_wr_addr,
  output logic [63:0]  cs_wr_data,

  // core registers
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic         reg_ack,
  output logic [63:0]  reg_rdata,
  output logic         reg_error,

  // response assembler
  output logic         asm_cmd_valid,
  input  logic         asm_cmd_ready,
  output logic [4:0]   asm_cmd,
  output logic [3:0]   asm_cmd_sink,
  output logic [1:0]   asm_cmd_kind,
  output logic         asm_abort,
  input  logic         asm_busy,
  input  logic         asm_rsp_active,
  output logic [7:0]   asm_error,
  output logic         feed_valid,
  input  logic         feed_ready,
  output logic [63:0]  feed_data,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  output logic [15:0]  cfg_chain_bytes,
  output logic [15:0]  cfg_meas_word,
  output logic [15:0]  cfg_meas_bytes,
  output logic [15:0]  cfg_meas_count,
  output logic         store_ready,
  input  logic [2:0]   dec_kind,
  input  logic         dec_version_ok,
  input  logic         dec_early_invalid,
  input  logic         dec_late_invalid,
  input  logic         dec_signed,
  input  logic         dec_summary,
  input  logic [7:0]   dec_algorithms_bytes,
  input  logic [11:0]  dec_kept_bytes,
  input  logic         dec_meas_offered,
  input  logic         dec_exchange_offered,
  input  logic         layout_valid
);

  // assembler commands, shared with spdm_rsp_asm
  localparam logic [4:0] CMD_DECODE = 5'd0;
  localparam logic [4:0] CMD_VALIDATE = 5'd1;
  localparam logic [4:0] CMD_SUMMARY_LATCH = 5'd2;
  localparam logic [4:0] CMD_SUMMARY_ZERO = 5'd3;
  localparam logic [4:0] CMD_START = 5'd4;
  localparam logic [4:0] SEG_REQUEST = 5'd5;
  localparam logic [4:0] SEG_POINT = 5'd6;
  localparam logic [4:0] SEG_CERT_PORTION = 5'd7;
  localparam logic [4:0] SEG_MEAS_RECORD = 5'd8;
  localparam logic [4:0] SEG_CHAIN = 5'd9;
  localparam logic [4:0] SEG_MEAS_ALL = 5'd10;
  localparam logic [4:0] SEG_FEED32 = 5'd11;
  localparam logic [4:0] SEG_FEED48 = 5'd12;
  localparam logic [4:0] SEG_FEED96 = 5'd13;
  localparam logic [4:0] SEG_CHAIN_HASH = 5'd14;
  localparam logic [4:0] SEG_SUMMARY = 5'd15;
  localparam logic [4:0] SEG_DIGEST = 5'd16;
  localparam logic [4:0] SEG_ERROR = 5'd17;
  localparam logic [4:0] SEG_VERSION = 5'd18;
  localparam logic [4:0] SEG_CAPABILITIES = 5'd19;
  localparam logic [4:0] SEG_ALGORITHMS = 5'd20;
  localparam logic [4:0] SEG_DIGESTS_HEAD = 5'd21;
  localparam logic [4:0] SEG_CERT_HEAD = 5'd22;
  localparam logic [4:0] SEG_MEAS_HEAD = 5'd23;
  localparam logic [4:0] SEG_OPAQUE = 5'd24;
  localparam logic [4:0] SEG_KEX_HEAD = 5'd25;

  // sinks
  localparam logic [3:0] TO_TX = 4'b0001;
  localparam logic [3:0] TO_TR = 4'b0010;
  localparam logic [3:0] TO_BOTH = 4'b0011;
  localparam logic [3:0] TO_PASS = 4'b0100;
  localparam logic [3:0] TO_CTRL = 4'b1000;

  // SHA message kinds
  localparam logic [1:0] KIND_HASH = 2'd0;
  localparam logic [1:0] KIND_DHE = 2'd1;
  localparam logic [1:0] KIND_VERIFY = 2'd2;

  // transcript commands
  localparam logic [2:0] TR_CLEAR_ALL = 3'd0;
  localparam logic [2:0] TR_VCA_END = 3'd1;
  localparam logic [2:0] TR_CLEAR_TAIL = 3'd2;
  localparam logic [2:0] TR_CHECKPOINT = 3'd3;
  localparam logic [2:0] TR_RESTORE = 3'd4;
  localparam logic [2:0] TR_HASH_TAIL = 3'd5;
  localparam logic [2:0] TR_HASH_SESSION = 3'd6;
  localparam logic [2:0] TR_LATCH_CHAIN_HASH = 3'd7;

  // microprograms
  localparam logic [4:0] PROG_CLEAR = 5'd0;
  localparam logic [4:0] PROG_POINT_CHECK = 5'd1;
  localparam logic [4:0] PROG_KEYGEN = 5'd2;
  localparam logic [4:0] PROG_ECDH = 5'd3;
  localparam logic [4:0] PROG_SIGN = 5'd4;

  // field-memory slots (top word of each)
  localparam logic [5:0] TOP_S4 = 6'd29;
  localparam logic [5:0] TOP_S5 = 6'd35;
  localparam logic [5:0] TOP_S9 = 6'd59;

  // request kinds, as the decoder reports them
  localparam logic [2:0] KIND_VERSION = 3'd0;
  localparam logic [2:0] KIND_CAPABILITIES = 3'd1;
  localparam logic [2:0] KIND_ALGORITHMS = 3'd2;
  localparam logic [2:0] KIND_DIGESTS = 3'd3;
  localparam logic [2:0] KIND_CERTIFICATE = 3'd4;
  localparam logic [2:0] KIND_MEASUREMENTS = 3'd5;
  localparam logic [2:0] KIND_KEY_EXCHANGE = 3'd6;
  localparam logic [2:0] KIND_OTHER = 3'd7;

  // connection states
  localparam logic [1:0] NOT_STARTED = 2'd0;
  localparam logic [1:0] AFTER_VERSION = 2'd1;
  localparam logic [1:0] AFTER_CAPABILITIES = 2'd2;
  localparam logic [1:0] NEGOTIATED = 2'd3;

  // ERROR codes
  localparam logic [7:0] ERR_INVALID_REQUEST = 8'h01;
  localparam logic [7:0] ERR_BUSY = 8'h03;
  localparam logic [7:0] ERR_UNEXPECTED_REQUEST = 8'h04;
  localparam logic [7:0] ERR_UNSPECIFIED = 8'h05;
  localparam logic [7:0] ERR_UNSUPPORTED_REQUEST = 8'h07;
  localparam logic [7:0] ERR_VERSION_MISMATCH = 8'h41;

  // tail limit of the transcript, whatever the VCA length
  localparam logic [13:0] LOG_LIMIT = 14'd3784;

  // sequencer actions
  localparam logic [4:0] ACT_ASM = 5'd0;
  localparam logic [4:0] ACT_ASM_WAIT = 5'd1;
  localparam logic [4:0] ACT_TR = 5'd2;
  localparam logic [4:0] ACT_PM = 5'd3;
  localparam logic [4:0] ACT_FEED_RNG = 5'd4;
  localparam logic [4:0] ACT_FEED_FM = 5'd5;
  localparam logic [4:0] ACT_LOAD_POINT = 5'd6;
  localparam logic [4:0] ACT_DRAW = 5'd7;
  localparam logic [4:0] ACT_LOAD_KEY = 5'd8;
  localparam logic [4:0] ACT_LOAD_DIGEST = 5'd9;
  localparam logic [4:0] ACT_ACK_DIGEST = 5'd10;
  localparam logic [4:0] ACT_WAIT_DIGEST = 5'd11;
  localparam logic [4:0] ACT_JUMP = 5'd12;
  localparam logic [4:0] ACT_CALL = 5'd13;
  localparam logic [4:0] ACT_RETURN = 5'd14;
  localparam logic [4:0] ACT_DISPATCH = 5'd15;
  localparam logic [4:0] ACT_SET_ERROR = 5'd16;
  localparam logic [4:0] ACT_END = 5'd17;
  localparam logic [4:0] ACT_LOCKED = 5'd18;
  localparam logic [4:0] ACT_RELEASE = 5'd19;
  localparam logic [4:0] ACT_FINISH = 5'd20;

  // jump conditions
  localparam logic [4:0] IF_ALWAYS = 5'd0;
  localparam logic [4:0] IF_LAYOUT_BAD = 5'd1;
  localparam logic [4:0] IF_HAS_MEAS = 5'd2;
  localparam logic [4:0] IF_UNSIGNED = 5'd3;
  localparam logic [4:0] IF_NO_SUMMARY = 5'd4;
  localparam logic [4:0] IF_RS_ZERO = 5'd5;
  localparam logic [4:0] IF_POINT_BAD = 5'd6;
  localparam logic [4:0] IF_NOT_VERSION = 5'd7;
  localparam logic [4:0] IF_ROOM_ERROR = 5'd8;
  localparam logic [4:0] IF_LOG_KEPT = 5'd9;

  // entry points of the table
  localparam logic [6:0] AT_LOCK = 7'd0;
  localparam logic [6:0] NO_TARGET = 7'd0;
  localparam logic [4:0] NO_ARG = 5'd0;
  localparam logic [3:0] NO_SINK = 4'd0;
  localparam logic [6:0] AT_REQUEST = 7'd14;
  localparam logic [6:0] AT_DISPATCH = 7'd20;
  localparam logic [6:0] AT_ERROR = 7'd21;
  localparam logic [6:0] AT_VERSION = 7'd25;
  localparam logic [6:0] AT_CAPABILITIES = 7'd29;
  localparam logic [6:0] AT_ALGORITHMS = 7'd33;
  localparam logic [6:0] AT_DIGESTS = 7'd38;
  localparam logic [6:0] AT_CERTIFICATE = 7'd42;
  localparam logic [6:0] AT_MEASUREMENTS = 7'd46;
  localparam logic [6:0] AT_KEY_EXCHANGE = 7'd60;
  localparam logic [6:0] AT_DHE_SEND = 7'd77;
  localparam logic [6:0] AT_DHE_FEED = 7'd78;
  localparam logic [6:0] AT_CLEAR_AFTER = 7'd88;
  localparam logic [6:0] AT_SIGN = 7'd91;
  localparam logic [6:0] AT_POINT_FAIL = 7'd98;

  // register map
  localparam logic [63:0] ID_VALUE = 64'h5350_444D_0001_0000;

  typedef enum logic [3:0] {
    IDLE,
    RUN,
    ABORT_DRAIN,
    ABORT_DIGEST,
    ABORT_CLEAR,
    ABORT_CLEAR_WAIT,
    ABORT_RESTORE,
    JOB_FIELD,
    JOB_TEST_KEY,
    JOB_DEBUG,
    JOB_DEBUG_WAIT,
    JOB_SEQUENCE,
    RESET_CLEAR,
    RESET_CLEAR_WAIT
  } state_t;

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_DECIDE,
    REG_JOB,
    REG_ANSWER
  } reg_state_t;

  localparam logic [1:0] JOB_KIND_FIELD = 2'd0;
  localparam logic [1:0] JOB_KIND_TEST_KEY = 2'd1;
  localparam logic [1:0] JOB_KIND_DEBUG = 2'd2;
  localparam logic [1:0] JOB_KIND_SEQUENCE = 2'd3;

  state_t      state;
  reg_state_t  reg_state;

  // sequencer
  logic [6:0]  pc;
  logic [6:0]  return_pc;
  logic [1:0]  phase;
  logic [3:0]  index;
  logic [22:0] step;
  logic [4:0]  step_action;
  logic [4:0]  step_arg;
  logic [3:0]  step_sink;
  logic [1:0]  step_kind;
  logic [6:0]  step_target;
  logic        jump_taken;
  logic [6:0]  dispatch_pc;

  // request
  logic        request_active;
  logic        await_low;
  logic        abort_pending;
  logic        digest_owed;
  logic [7:0]  error_code;
  logic        room_error;
  logic [7:0]  check_code;
  logic        check_room;
  logic        abort_pending_now;
  logic        accepting;
  logic        needs_store;
  logic        signing;
  logic        state_wrong;

  // connection
  logic [1:0]  connection;
  logic        meas_selected;
  logic        exchange_selected;
  logic [7:0]  algorithms_bytes;
  logic [13:0] log_bytes;
  logic        room_short;

  // store and debug
  logic        locked;
  logic        lock_pending;
  logic        store_hashed;
  logic        layout_bad;
  logic        debug;
  logic [8:0]  start_step;
  logic        program_running;
  logic        status_valid;

  // field-memory port
  logic        fm_go;
  logic        fm_go_write;
  logic [5:0]  fm_go_addr;
  logic [63:0] fm_go_data;

  // key and DRBG
  logic        rng_beat_valid;
  logic        rng_beat_take;
  logic [63:0] rng_beat;
  logic        key_hold;
  logic        key_clear;
  logic        keyin_ready;
  logic        test_load;
  logic [2:0]  key_select;
  logic [63:0] key_word;
  logic        key_loaded;
  logic        key_good;
  logic        draw_step;
  logic        draw_below;
  logic        draw_nonzero;
  logic [63:0] digest_word;

  // register block
  logic        job_request;
  logic [1:0]  job_kind;
  logic        job_done;
  logic        engine_idle;
  logic        busy_flag;
  logic        refuse;
  logic        job_needed;
  logic        simple_write;
  logic [63:0] read_value;
  logic        in_field;
  logic        in_cert;
  logic        control_lock;
  logic        control_debug;
  logic        control_test;
  logic [15:0] status_bits;
  logic        pm_take;
  logic        tr_take;

  // ------------------------------------------------------------------
  // action table
  function automatic logic [22:0] table_step(input logic [6:0] address);
    case (address)
      // store lock: layout check, chain hash, measurement summary hash
      7'd0:   table_step = {ACT_ASM_WAIT, CMD_VALIDATE, NO_SINK, KIND_HASH, NO_TARGET};
      7'd1:   table_step = {ACT_JUMP, IF_LAYOUT_BAD, NO_SINK, KIND_HASH, 7'd13};
      7'd2:   table_step = {ACT_ASM_WAIT, SEG_CHAIN, TO_PASS, KIND_HASH, NO_TARGET};
      7'd3:   table_step = {ACT_WAIT_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd4:   table_step = {ACT_TR, {2'd0, TR_LATCH_CHAIN_HASH}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd5:   table_step = {ACT_ACK_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd6:   table_step = {ACT_JUMP, IF_HAS_MEAS, NO_SINK, KIND_HASH, 7'd9};
      7'd7:   table_step = {ACT_ASM_WAIT, CMD_SUMMARY_ZERO, NO_SINK, KIND_HASH, NO_TARGET};
      7'd8:   table_step = {ACT_JUMP, IF_ALWAYS, NO_SINK, KIND_HASH, 7'd13};
      7'd9:   table_step = {ACT_ASM_WAIT, SEG_MEAS_ALL, TO_PASS, KIND_HASH, NO_TARGET};
      7'd10:  table_step = {ACT_WAIT_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd11:  table_step = {ACT_ASM_WAIT, CMD_SUMMARY_LATCH, NO_SINK, KIND_HASH, NO_TARGET};
      7'd12:  table_step = {ACT_ACK_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd13:  table_step = {ACT_LOCKED, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // every request: decode, then what accepting it does, checkpoint, checks
      7'd14:  table_step = {ACT_ASM_WAIT, CMD_DECODE, NO_SINK, KIND_HASH, NO_TARGET};
      7'd15:  table_step = {ACT_JUMP, IF_NOT_VERSION, NO_SINK, KIND_HASH, 7'd17};
      7'd16:  table_step = {ACT_TR, {2'd0, TR_CLEAR_ALL}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd17:  table_step = {ACT_JUMP, IF_LOG_KEPT, NO_SINK, KIND_HASH, 7'd19};
      7'd18:  table_step = {ACT_TR, {2'd0, TR_CLEAR_TAIL}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd19:  table_step = {ACT_TR, {2'd0, TR_CHECKPOINT}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd20:  table_step = {ACT_DISPATCH, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // ERROR
      7'd21:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd22:  table_step = {ACT_ASM_WAIT, SEG_ERROR, TO_TX, KIND_HASH, NO_TARGET};
      7'd23:  table_step = {ACT_JUMP, IF_ROOM_ERROR, NO_SINK, KIND_HASH, AT_CLEAR_AFTER};
      7'd24:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // VERSION
      7'd25:  table_step = {ACT_ASM_WAIT, SEG_REQUEST, TO_TR, KIND_HASH, NO_TARGET};
      7'd26:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd27:  table_step = {ACT_ASM_WAIT, SEG_VERSION, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd28:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // CAPABILITIES
      7'd29:  table_step = {ACT_ASM_WAIT, SEG_REQUEST, TO_TR, KIND_HASH, NO_TARGET};
      7'd30:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd31:  table_step = {ACT_ASM_WAIT, SEG_CAPABILITIES, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd32:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // ALGORITHMS
      7'd33:  table_step = {ACT_ASM_WAIT, SEG_REQUEST, TO_TR, KIND_HASH, NO_TARGET};
      7'd34:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd35:  table_step = {ACT_ASM_WAIT, SEG_ALGORITHMS, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd36:  table_step = {ACT_TR, {2'd0, TR_VCA_END}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd37:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // DIGESTS
      7'd38:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd39:  table_step = {ACT_ASM_WAIT, SEG_DIGESTS_HEAD, TO_TX, KIND_HASH, NO_TARGET};
      7'd40:  table_step = {ACT_ASM_WAIT, SEG_CHAIN_HASH, TO_TX, KIND_HASH, NO_TARGET};
      7'd41:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // CERTIFICATE
      7'd42:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd43:  table_step = {ACT_ASM_WAIT, SEG_CERT_HEAD, TO_TX, KIND_HASH, NO_TARGET};
      7'd44:  table_step = {ACT_ASM_WAIT, SEG_CERT_PORTION, TO_TX, KIND_HASH, NO_TARGET};
      7'd45:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // MEASUREMENTS
      7'd46:  table_step = {ACT_ASM_WAIT, SEG_REQUEST, TO_TR, KIND_HASH, NO_TARGET};
      7'd47:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd48:  table_step = {ACT_ASM_WAIT, SEG_MEAS_HEAD, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd49:  table_step = {ACT_ASM_WAIT, SEG_MEAS_RECORD, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd50:  table_step = {ACT_ASM, SEG_FEED32, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd51:  table_step = {ACT_FEED_RNG, 5'd4, NO_SINK, KIND_HASH, NO_TARGET};
      7'd52:  table_step = {ACT_ASM_WAIT, SEG_OPAQUE, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd53:  table_step = {ACT_JUMP, IF_UNSIGNED, NO_SINK, KIND_HASH, 7'd59};
      7'd54:  table_step = {ACT_TR, {2'd0, TR_HASH_TAIL}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd55:  table_step = {ACT_CALL, NO_ARG, NO_SINK, KIND_HASH, AT_SIGN};
      7'd56:  table_step = {ACT_ASM, SEG_FEED96, TO_TX, KIND_HASH, NO_TARGET};
      7'd57:  table_step = {ACT_FEED_FM, 5'd12, NO_SINK, KIND_HASH, NO_TARGET};
      7'd58:  table_step = {ACT_JUMP, IF_ALWAYS, NO_SINK, KIND_HASH, AT_CLEAR_AFTER};
      7'd59:  table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // KEY_EXCHANGE_RSP: point check first, then the response
      7'd60:  table_step = {ACT_ASM, SEG_POINT, TO_CTRL, KIND_HASH, NO_TARGET};
      7'd61:  table_step = {ACT_LOAD_POINT, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd62:  table_step = {ACT_PM, PROG_POINT_CHECK, NO_SINK, KIND_HASH, NO_TARGET};
      7'd63:  table_step = {ACT_JUMP, IF_POINT_BAD, NO_SINK, KIND_HASH, AT_POINT_FAIL};
      7'd64:  table_step = {ACT_ASM_WAIT, SEG_REQUEST, TO_TR, KIND_HASH, NO_TARGET};
      7'd65:  table_step = {ACT_ASM, CMD_START, NO_SINK, KIND_HASH, NO_TARGET};
      7'd66:  table_step = {ACT_ASM_WAIT, SEG_KEX_HEAD, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd67:  table_step = {ACT_ASM, SEG_FEED32, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd68:  table_step = {ACT_FEED_RNG, 5'd4, NO_SINK, KIND_HASH, NO_TARGET};
      7'd69:  table_step = {ACT_DRAW, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd70:  table_step = {ACT_PM, PROG_KEYGEN, NO_SINK, KIND_HASH, NO_TARGET};
      7'd71:  table_step = {ACT_ASM, SEG_FEED96, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd72:  table_step = {ACT_FEED_FM, 5'd12, NO_SINK, KIND_HASH, NO_TARGET};
      7'd73:  table_step = {ACT_JUMP, IF_NO_SUMMARY, NO_SINK, KIND_HASH, 7'd75};
      7'd74:  table_step = {ACT_ASM_WAIT, SEG_SUMMARY, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd75:  table_step = {ACT_ASM_WAIT, SEG_OPAQUE, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd76:  table_step = {ACT_PM, PROG_ECDH, NO_SINK, KIND_HASH, NO_TARGET};
      7'd77:  table_step = {ACT_ASM, SEG_FEED48, TO_PASS, KIND_DHE, NO_TARGET};
      7'd78:  table_step = {ACT_FEED_FM, 5'd6, NO_SINK, KIND_HASH, NO_TARGET};
      7'd79:  table_step = {ACT_PM, PROG_CLEAR, NO_SINK, KIND_HASH, NO_TARGET};
      7'd80:  table_step = {ACT_TR, {2'd0, TR_HASH_SESSION}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd81:  table_step = {ACT_CALL, NO_ARG, NO_SINK, KIND_HASH, AT_SIGN};
      7'd82:  table_step = {ACT_ASM, SEG_FEED96, TO_BOTH, KIND_HASH, NO_TARGET};
      7'd83:  table_step = {ACT_FEED_FM, 5'd12, NO_SINK, KIND_HASH, NO_TARGET};
      7'd84:  table_step = {ACT_TR, {2'd0, TR_HASH_SESSION}, NO_SINK, KIND_VERIFY, NO_TARGET};
      7'd85:  table_step = {ACT_WAIT_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd86:  table_step = {ACT_ASM_WAIT, SEG_DIGEST, TO_TX, KIND_HASH, NO_TARGET};
      7'd87:  table_step = {ACT_ACK_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // release, then empty the tail; an abort can no longer bring it back
      7'd88:  table_step = {ACT_RELEASE, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd89:  table_step = {ACT_TR, {2'd0, TR_CLEAR_TAIL}, NO_SINK, KIND_HASH, NO_TARGET};
      7'd90:  table_step = {ACT_FINISH, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // signature: e, d and a nonce into the slots, redrawn while r or s is 0
      7'd91:  table_step = {ACT_LOAD_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd92:  table_step = {ACT_LOAD_KEY, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd93:  table_step = {ACT_DRAW, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd94:  table_step = {ACT_PM, PROG_SIGN, NO_SINK, KIND_HASH, NO_TARGET};
      7'd95:  table_step = {ACT_JUMP, IF_RS_ZERO, NO_SINK, KIND_HASH, AT_SIGN};
      7'd96:  table_step = {ACT_ACK_DIGEST, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
      7'd97:  table_step = {ACT_RETURN, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};

      // requester's point off the curve
      7'd98:  table_step = {ACT_SET_ERROR, 5'(ERR_INVALID_REQUEST), NO_SINK, KIND_HASH, NO_TARGET};
      7'd99:  table_step = {ACT_JUMP, IF_ALWAYS, NO_SINK, KIND_HASH, AT_ERROR};

      default: table_step = {ACT_END, NO_ARG, NO_SINK, KIND_HASH, NO_TARGET};
    endcase
  endfunction

  assign step = table_step(pc);
  assign step_action = step[22:18];
  assign step_arg = step[17:13];
  assign step_sink = step[12:9];
  assign step_kind = step[8:7];
  assign step_target = step[6:0];

  // Until NEGOTIATED the tail holds the VCA messages received so far, so no request empties it.
  always_comb begin
    case (step_arg)
      IF_ALWAYS:        jump_taken = 1'b1;
      IF_LAYOUT_BAD:    jump_taken = ~layout_valid;
      IF_HAS_MEAS:      jump_taken = cfg_meas_count != 16'd0;
      IF_UNSIGNED:      jump_taken = ~dec_signed;
      IF_NO_SUMMARY:    jump_taken = ~dec_summary;
      IF_RS_ZERO:       jump_taken = pm_status[1] | pm_status[2];
      IF_POINT_BAD:     jump_taken = ~pm_status[0];
      IF_NOT_VERSION:   jump_taken = dec_kind != KIND_VERSION;
      IF_ROOM_ERROR:    jump_taken = room_error;
      IF_LOG_KEPT:      jump_taken = (dec_kind == KIND_MEASUREMENTS) | (connection != NEGOTIATED);
      default:          jump_taken = 1'b0;
    endcase
  end

  always_comb begin
    case (dec_kind)
      KIND_VERSION:      dispatch_pc = AT_VERSION;
      KIND_CAPABILITIES: dispatch_pc = AT_CAPABILITIES;
      KIND_ALGORITHMS:   dispatch_pc = AT_ALGORITHMS;
      KIND_DIGESTS:      dispatch_pc = AT_DIGESTS;
      KIND_CERTIFICATE:  dispatch_pc = AT_CERTIFICATE;
      KIND_MEASUREMENTS: dispatch_pc = AT_MEASUREMENTS;
      KIND_KEY_EXCHANGE: dispatch_pc = AT_KEY_EXCHANGE;
      default:           dispatch_pc = AT_ERROR;
    endcase
  end

  // ------------------------------------------------------------------
  // request checks, in the order of the specification
  assign needs_store = (dec_kind == KIND_DIGESTS) | (dec_kind == KIND_CERTIFICATE) | (dec_kind == KIND_MEASUREMENTS) | (dec_kind == KIND_KEY_EXCHANGE);
  assign signing = ((dec_kind == KIND_MEASUREMENTS) & dec_signed) | (dec_kind == KIND_KEY_EXCHANGE);

  always_comb begin
    case (dec_kind)
      KIND_CAPABILITIES: state_wrong = connection != AFTER_VERSION;
      KIND_ALGORITHMS:   state_wrong = connection != AFTER_CAPABILITIES;
      KIND_DIGESTS:      state_wrong = connection != NEGOTIATED;
      KIND_CERTIFICATE:  state_wrong = connection != NEGOTIATED;
      KIND_MEASUREMENTS: state_wrong = (connection != NEGOTIATED) | ~meas_selected;
      KIND_KEY_EXCHANGE: state_wrong = (connection != NEGOTIATED) | ~exchange_selected | (dec_summary & ~meas_selected);
      default:           state_wrong = 1'b0;
    endcase
  end

  always_comb begin
    check_room = 1'b0;
    if (dec_kind == KIND_OTHER) begin
      check_code = ERR_UNSUPPORTED_REQUEST;
    end else if (!dec_version_ok) begin
      check_code = ERR_VERSION_MISMATCH;
    end else if (state_wrong) begin
      check_code = ERR_UNEXPECTED_REQUEST;
    end else if (dec_early_invalid) begin
      check_code = ERR_INVALID_REQUEST;
    end else if (needs_store && layout_bad) begin
      check_code = ERR_UNSPECIFIED;
    end else if (needs_store && !store_ready) begin
      check_code = ERR_BUSY;
    end else if (dec_late_invalid) begin
      check_code = ERR_INVALID_REQUEST;
    end else if (signing && !key_loaded) begin
      check_code = ERR_BUSY;
    end else if (signing && !key_good) begin
      check_code = ERR_UNSPECIFIED;
    end else if (dec_kind == KIND_MEASUREMENTS && room_short) begin
      check_code = ERR_UNSPECIFIED;
      check_room = 1'b1;
    end else begin
      check_code = 8'h00;
    end
  end

  // room for a measurement pair, counted from the end of VCA; settled long before dispatch
  always_ff @(posedge clk) begin
    log_bytes <= {1'b0, tr_fill} - {6'd0, algorithms_bytes} - 14'd88;
    room_short <= log_bytes + {2'd0, dec_kept_bytes} > LOG_LIMIT;
  end

  // ------------------------------------------------------------------
  // key vault and DRBG
  assign key_hold = request_active | debug;

  spdm_ctrl_keyin u_keyin (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid & ~debug),
    .key_ready   (keyin_ready),
    .key_data    (key_data),
    .key_first   (key_first),
    .key_last    (key_last),
    .hold        (key_hold),
    .clear       (key_clear),
    .test_load   (test_load),
    .test_index  (index[2:0]),
    .test_data   (fm_rdata),
    .word_select (key_select),
    .key_word    (key_word),
    .key_loaded  (key_loaded),
    .key_good    (key_good)
  );

  // The key link is shut in the debug state: no beat of the vault's key enters the slice there.
  assign key_ready = keyin_ready & ~debug;
  assign key_select = 3'd5 - index[2:0];
  assign key_clear = (state == JOB_DEBUG_WAIT) & pm_done;
  assign test_load = (state == JOB_TEST_KEY) & fm_ack;

  // Every abort empties the slice. Beats taken on the link before the abort count as
  // consumed, so they must not come back in the next response.
  spdm_skid #(.WIDTH(64), .CLEAR_DATA(1'b1)) u_rng_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (abort_req),
    .in_valid  (rng_valid),
    .in_ready  (rng_ready),
    .in_data   (rng_data),
    .out_valid (rng_beat_valid),
    .out_ready (rng_beat_take),
    .out_data  (rng_beat)
  );

  // scalars must lie in [1, n-2], that is below n-1
  spdm_ctrl_range #(.BOUND(spdm_pkg::P384_N - 384'd1)) u_draw_range (
    .clk     (clk),
    .step    (draw_step),
    .first   (index == 4'd0),
    .index   (index[2:0]),
    .beat    (rng_beat),
    .below   (draw_below),
    .nonzero (draw_nonzero)
  );

  always_comb begin
    case (index[2:0])
      3'd0:    digest_word = dig_data[383:320];
      3'd1:    digest_word = dig_data[319:256];
      3'd2:    digest_word = dig_data[255:192];
      3'd3:    digest_word = dig_data[191:128];
      3'd4:    digest_word = dig_data[127:64];
      default: digest_word = dig_data[63:0];
    endcase
  end

  // ------------------------------------------------------------------
  // sequencer outputs, decoded from the state and the current step
  assign asm_cmd = step_arg;
  assign asm_cmd_sink = step_sink;
  assign asm_cmd_kind = step_kind;
  assign asm_cmd_valid = (state == RUN) & ~abort_pending_now & (phase == 2'd0)
                       & ((step_action == ACT_ASM) | (step_action == ACT_ASM_WAIT));

  assign tr_cmd = (state == ABORT_RESTORE) ? TR_RESTORE : step_arg[2:0];
  assign tr_cmd_kind = step_kind;
  assign tr_cmd_valid = ((state == RUN) & ~abort_pending_now & (step_action == ACT_TR) & (phase == 2'd1))
                      | (state == ABORT_RESTORE);
  assign tr_take = tr_cmd_valid & tr_cmd_ready;

  always_comb begin
    pm_cmd_valid = 1'b0;
    pm_cmd_prog = step_arg[3:0];
    case (state)
      RUN: begin
        pm_cmd_valid = ~abort_pending_now & (step_action == ACT_PM) & (phase == 2'd0);
      end
      ABORT_CLEAR,
      RESET_CLEAR,
      JOB_DEBUG: begin
        pm_cmd_valid = 1'b1;
        pm_cmd_prog = PROG_CLEAR[3:0];
      end
      JOB_SEQUENCE: begin
        pm_cmd_valid = 1'b1;
        pm_cmd_prog = reg_wdata[3:0];
      end
      default: begin
      end
    endcase
  end
  assign pm_take = pm_cmd_valid & pm_cmd_ready;

  assign dig_ack = (((state == RUN) & ~abort_pending_now & (step_action == ACT_ACK_DIGEST)) | (state == ABORT_DIGEST)) & dig_valid & digest_owed;

  assign word_ready = (state == RUN) & ~abort_pending_now & (step_action == ACT_LOAD_POINT) & (phase == 2'd0) & word_valid & ~fm_req;

  // An abort waits until the request's checkpoint is taken, so that what accepting it does
  // (the restart of GET_VERSION, the emptied log) always stays. A DHE message is never cut,
  // because the transcript would wait for its last beat.
  assign accepting = (pc >= AT_REQUEST) & (pc < AT_DISPATCH);
  assign abort_pending_now = abort_pending & request_active & ~accepting & (pc != AT_DHE_SEND) & (pc != AT_DHE_FEED);

  // field-memory accesses that the sequencer starts
  always_comb begin
    fm_go = 1'b0;
    fm_go_write = 1'b1;
    fm_go_addr = 6'd0;
    fm_go_data = 64'd0;
    rng_beat_take = 1'b0;
    draw_step = 1'b0;
    if (state == RUN && !abort_pending_now && phase == 2'd0 && !fm_req) begin
      case (step_action)
        ACT_FEED_FM: begin
          fm_go = ~feed_valid;
          fm_go_write = 1'b0;
          fm_go_addr = (index < 4'd6) ? 6'd5 - {2'd0, index} : 6'd17 - {2'd0, index};
        end
        ACT_LOAD_POINT: begin
          fm_go = word_valid;
          fm_go_addr = (index < 4'd6) ? TOP_S9 - {2'd0, index} : 6'd35 - {2'd0, index};
          fm_go_data = word_data;
        end
        ACT_DRAW: begin
          fm_go = rng_beat_valid;
          fm_go_addr = TOP_S5 - {2'd0, index};
          fm_go_data = rng_beat;
          rng_beat_take = rng_beat_valid;
          draw_step = rng_beat_valid;
        end
        ACT_LOAD_KEY: begin
          fm_go = 1'b1;
          fm_go_addr = TOP_S4 - {2'd0, index};
          fm_go_data = key_word;
        end
        ACT_LOAD_DIGEST: begin
          fm_go = dig_valid;
          fm_go_addr = TOP_S9 - {2'd0, index};
          fm_go_data = digest_word;
        end
        default: begin
        end
      endcase
    end
    if (state == RUN && !abort_pending_now && step_action == ACT_FEED_RNG && phase == 2'd0 && !feed_valid) begin
      rng_beat_take = rng_beat_valid;
    end
    if (state == JOB_FIELD && phase == 2'd0 && !fm_req) begin
      fm_go = 1'b1;
      fm_go_write = reg_write;
      fm_go_addr = reg_addr[5:0];
      fm_go_data = reg_wdata;
    end
    if (state == JOB_TEST_KEY && phase == 2'd0 && !fm_req) begin
      fm_go = 1'b1;
      fm_go_write = 1'b0;
      fm_go_addr = TOP_S4 - {2'd0, index};
    end
  end

  // The request stays up until the datapath acknowledges it. fm_wdata can hold a word of d or of a
  // drawn scalar, so a core reset and DEBUG_ENTER's key clear also write zero into it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_req <= 1'b0;
      fm_wdata <= 64'd0;
    end else begin
      if (fm_go) begin
        fm_req <= 1'b1;
        fm_write <= fm_go_write;
        fm_addr <= fm_go_addr;
        fm_wdata <= fm_go_data;
      end else if (fm_ack) begin
        fm_req <= 1'b0;
        fm_wdata <= 64'd0;
      end
      if (key_clear) begin
        fm_wdata <= 64'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // main state machine
  assign engine_idle = (state == IDLE) & ~program_running & ~lock_pending & ~request_active & ~abort_pending;

  // A core reset can cut a program short, so the datapath and field memory are erased first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_CLEAR;
      pc <= 7'd0;
      phase <= 2'd0;
      index <= 4'd0;
      request_active <= 1'b0;
      await_low <= 1'b0;
      abort_pending <= 1'b0;
      abort_done <= 1'b0;
      req_release <= 1'b0;
      feed_valid <= 1'b0;
      asm_abort <= 1'b0;
      job_done <= 1'b0;
      error_code <= 8'h00;
      room_error <= 1'b0;
      lock_pending <= 1'b0;
      store_hashed <= 1'b0;
      layout_bad <= 1'b0;
      debug <= 1'b0;
      connection <= NOT_STARTED;
      meas_selected <= 1'b0;
      exchange_selected <= 1'b0;
      algorithms_bytes <= 8'd0;
    end else begin
      abort_done <= 1'b0;
      req_release <= 1'b0;
      asm_abort <= 1'b0;
      job_done <= 1'b0;

      if (feed_valid && feed_ready) begin
        feed_valid <= 1'b0;
        feed_data <= 64'd0;
      end
      if (await_low && !req_valid) begin
        await_low <= 1'b0;
      end
      // a request that the mailbox has handed over counts as accepted, even if not yet started
      if (abort_req) begin
        if (request_active || (req_valid && !await_low)) begin
          abort_pending <= 1'b1;
        end else begin
          abort_done <= 1'b1;
        end
      end
      if (reg_state == REG_DECIDE && reg_addr == 12'h002 && control_lock && !refuse && reg_write) begin
        lock_pending <= 1'b1;
      end

      // GET_VERSION restarts the connection as soon as the log is cleared
      if (tr_take && tr_cmd == TR_CLEAR_ALL) begin
        connection <= NOT_STARTED;
        meas_selected <= 1'b0;
        exchange_selected <= 1'b0;
        algorithms_bytes <= 8'd0;
      end

      case (state)
        IDLE: begin
          phase <= 2'd0;
          index <= 4'd0;
          if (job_request) begin
            case (job_kind)
              JOB_KIND_FIELD:     state <= JOB_FIELD;
              JOB_KIND_TEST_KEY:  state <= JOB_TEST_KEY;
              JOB_KIND_DEBUG:     state <= JOB_DEBUG;
              default:            state <= JOB_SEQUENCE;
            endcase
          end else if (reg_req || reg_state != REG_IDLE || program_running) begin
            state <= IDLE;
          end else if (lock_pending) begin
            pc <= AT_LOCK;
            state <= RUN;
          end else if ((req_valid && !await_low) || abort_pending) begin
            request_active <= 1'b1;
            error_code <= 8'h00;
            room_error <= 1'b0;
            pc <= AT_REQUEST;
            state <= RUN;
          end
        end

        RUN: begin
          if (abort_pending_now) begin
            asm_abort <= 1'b1;
            feed_valid <= 1'b0;
            feed_data <= 64'd0;
            phase <= 2'd0;
            state <= ABORT_DRAIN;
          end else begin
            case (step_action)
              ACT_ASM: begin
                if (asm_cmd_ready) begin
                  pc <= pc + 7'd1;
                end
              end

              ACT_ASM_WAIT: begin
                if (phase == 2'd0 && asm_cmd_ready) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && !asm_busy) begin
                  phase <= 2'd0;
                  pc <= pc + 7'd1;
                end
              end

              // commands wait until every append has been taken
              ACT_TR: begin
                if (phase == 2'd0 && !asm_busy) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && tr_cmd_ready) begin
                  phase <= 2'd0;
                  pc <= pc + 7'd1;
                end
              end

              ACT_PM: begin
                if (phase == 2'd0 && pm_cmd_ready) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && pm_done) begin
                  phase <= 2'd0;
                  pc <= pc + 7'd1;
                end
              end

              ACT_FEED_RNG: begin
                if (phase == 2'd0 && !feed_valid && rng_beat_valid) begin
                  feed_valid <= 1'b1;
                  feed_data <= rng_beat;
                  index <= index + 4'd1;
                  if (index == 4'(step_arg - 5'd1)) begin
                    phase <= 2'd1;
                  end
                end else if (phase == 2'd1 && !feed_valid) begin
                  phase <= 2'd0;
                  index <= 4'd0;
                  pc <= pc + 7'd1;
                end
              end

              ACT_FEED_FM: begin
                if (phase == 2'd0 && fm_go) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && fm_ack) begin
                  feed_valid <= 1'b1;
                  feed_data <= fm_rdata;
                  index <= index + 4'd1;
                  phase <= (index == 4'(step_arg - 5'd1)) ? 2'd2 : 2'd0;
                end else if (phase == 2'd2 && !feed_valid) begin
                  phase <= 2'd0;
                  index <= 4'd0;
                  pc <= pc + 7'd1;
                end
              end

              ACT_LOAD_POINT,
              ACT_LOAD_KEY,
              ACT_LOAD_DIGEST: begin
                if (phase == 2'd0 && fm_go) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && fm_ack) begin
                  phase <= 2'd0;
                  if (index == ((step_action == ACT_LOAD_POINT) ? 4'd11 : 4'd5)) begin
                    index <= 4'd0;
                    pc <= pc + 7'd1;
                  end else begin
                    index <= index + 4'd1;
                  end
                end
              end

              // six beats, then the verdict; a value out of range is drawn again
              ACT_DRAW: begin
                if (phase == 2'd0 && fm_go) begin
                  phase <= 2'd1;
                end else if (phase == 2'd1 && fm_ack) begin
                  if (index == 4'd5) begin
                    phase <= 2'd2;
                  end else begin
                    phase <= 2'd0;
                    index <= index + 4'd1;
                  end
                end else if (phase == 2'd2) begin
                  phase <= 2'd0;
                  index <= 4'd0;
                  if (draw_below && draw_nonzero) begin
                    pc <= pc + 7'd1;
                  end
                end
              end

              ACT_ACK_DIGEST: begin
                if (dig_valid) begin
                  pc <= pc + 7'd1;
                end
              end

              ACT_WAIT_DIGEST: begin
                if (dig_valid) begin
                  pc <= pc + 7'd1;
                end
              end

              ACT_JUMP: begin
                pc <= jump_taken ? step_target : pc + 7'd1;
              end

              ACT_CALL: begin
                return_pc <= pc + 7'd1;
                pc <= step_target;
              end

              ACT_RETURN: begin
                pc <= return_pc;
              end

              ACT_DISPATCH: begin
                if (phase == 2'd0) begin
                  error_code <= check_code;
                  room_error <= check_room;
                  phase <= 2'd1;
                end else begin
                  phase <= 2'd0;
                  pc <= (error_code != 8'h00) ? AT_ERROR : dispatch_pc;
                end
              end

              ACT_SET_ERROR: begin
                error_code <= {3'd0, step_arg};
                pc <= pc + 7'd1;
              end

              // the connection moves on only once the response has left
              ACT_END,
              ACT_RELEASE: begin
                if (!asm_busy && !asm_rsp_active) begin
                  if (error_code == 8'h00) begin
                    case (dec_kind)
                      KIND_VERSION: begin
                        connection <= AFTER_VERSION;
                      end
                      KIND_CAPABILITIES: begin
                        connection <= AFTER_CAPABILITIES;
                      end
                      KIND_ALGORITHMS: begin
                        connection <= NEGOTIATED;
                        meas_selected <= dec_meas_offered;
                        exchange_selected <= dec_exchange_offered;
                        algorithms_bytes <= dec_algorithms_bytes;
                      end
                      default: begin
                      end
                    endcase
                  end
                  req_release <= 1'b1;
                  request_active <= 1'b0;
                  await_low <= 1'b1;
                  if (step_action == ACT_END) begin
                    state <= IDLE;
                  end else begin
                    pc <= pc + 7'd1;
                  end
                end
              end

              ACT_FINISH: begin
                state <= IDLE;
              end

              ACT_LOCKED: begin
                store_hashed <= layout_valid;
                layout_bad <= ~layout_valid;
                lock_pending <= 1'b0;
                state <= IDLE;
              end

              default: begin
                state <= IDLE;
              end
            endcase
          end
        end

        // abort: let every started transfer finish, erase, then roll the log back
        ABORT_DRAIN: begin
          if (!fm_req && !program_running && !asm_busy) begin
            state <= ABORT_DIGEST;
          end
        end

        ABORT_DIGEST: begin
          if (!digest_owed) begin
            state <= ABORT_CLEAR;
          end
        end

        ABORT_CLEAR: begin
          if (pm_cmd_ready) begin
            state <= ABORT_CLEAR_WAIT;
          end
        end

        ABORT_CLEAR_WAIT: begin
          if (pm_done) begin
            state <= ABORT_RESTORE;
          end
        end

        ABORT_RESTORE: begin
          if (tr_cmd_ready) begin
            abort_pending <= 1'b0;
            request_active <= 1'b0;
            abort_done <= 1'b1;
            await_low <= 1'b1;
            state <= IDLE;
          end
        end

        // erasure after a core reset
        RESET_CLEAR: begin
          if (pm_cmd_ready) begin
            state <= RESET_CLEAR_WAIT;
          end
        end

        RESET_CLEAR_WAIT: begin
          if (pm_done) begin
            state <= IDLE;
          end
        end

        // register jobs
        JOB_FIELD: begin
          if (phase == 2'd0) begin
            phase <= 2'd1;
          end else if (fm_ack) begin
            job_done <= 1'b1;
            phase <= 2'd0;
            state <= IDLE;
          end
        end

        JOB_TEST_KEY: begin
          if (phase == 2'd0) begin
            phase <= 2'd1;
          end else if (fm_ack) begin
            phase <= 2'd0;
            if (index == 4'd5) begin
              index <= 4'd0;
              job_done <= 1'b1;
              state <= IDLE;
            end else begin
              index <= index + 4'd1;
            end
          end
        end

        JOB_DEBUG: begin
          if (pm_cmd_ready) begin
            state <= JOB_DEBUG_WAIT;
          end
        end

        JOB_DEBUG_WAIT: begin
          if (pm_done) begin
            debug <= 1'b1;
            job_done <= 1'b1;
            state <= IDLE;
          end
        end

        JOB_SEQUENCE: begin
          if (pm_cmd_ready) begin
            job_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign engine_busy = request_active;
  assign asm_error = error_code;

  // ------------------------------------------------------------------
  // bookkeeping from the handshakes themselves, so an abort loses none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_running <= 1'b0;
      status_valid <= 1'b0;
      digest_owed <= 1'b0;
    end else begin
      if (pm_take) begin
        program_running <= 1'b1;
        status_valid <= 1'b0;
      end else if (pm_done) begin
        program_running <= 1'b0;
        status_valid <= 1'b1;
      end

      if (tr_take && (tr_cmd == TR_HASH_TAIL || tr_cmd == TR_HASH_SESSION) && tr_cmd_kind != KIND_DHE) begin
        digest_owed <= 1'b1;
      end else if (asm_cmd_valid && asm_cmd_ready && asm_cmd_sink == TO_PASS && asm_cmd_kind == KIND_HASH) begin
        digest_owed <= 1'b1;
      end else if (dig_ack) begin
        digest_owed <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // register block
  assign busy_flag = (state != IDLE) | program_running | lock_pending | request_active;
  assign in_field = reg_addr[11:6] == 6'b000001;
  assign in_cert = (reg_addr >= 12'h400) & (reg_addr <= 12'h6FF);
  assign control_lock = reg_wdata[0];
  assign control_debug = reg_wdata[1];
  assign control_test = reg_wdata[2];

  // the chain hash counts as valid once both digests of the lock job are taken
  assign status_bits = {pm_status, status_valid, debug & key_good, key_loaded & ~key_good, ~debug & key_good,
                        chain_hash_valid & store_hashed, locked, debug, busy_flag};

  // refused accesses change nothing; jobs need the engine idle
  always_comb begin
    refuse = 1'b0;
    job_needed = 1'b0;
    job_kind = JOB_KIND_FIELD;
    simple_write = 1'b0;
    read_value = 64'd0;
    if (in_field) begin
      refuse = ~debug | ~engine_idle;
      job_needed = 1'b1;
    end else if (in_cert) begin
      refuse = ~reg_write | locked;
      simple_write = 1'b1;
    end else begin
      case (reg_addr)
        12'h000: begin
          refuse = reg_write;
          read_value = ID_VALUE;
        end
        12'h001: begin
          refuse = reg_write;
          read_value = {48'd0, status_bits};
        end
        12'h002: begin
          refuse = ~reg_write
                 ? 1'b0
                 : (control_lock & locked) | (control_debug & control_test) | (control_debug & ~engine_idle) | (control_test & (~debug | ~engine_idle));
          job_needed = reg_write & (control_debug | control_test);
          job_kind = control_debug ? JOB_KIND_DEBUG : JOB_KIND_TEST_KEY;
        end
        12'h003: begin
          refuse = reg_write & locked;
          simple_write = reg_write;
          read_value = {48'd0, cfg_chain_bytes};
        end
        12'h004: begin
          refuse = reg_write & locked;
          simple_write = reg_write;
          read_value = {48'd0, cfg_meas_word};
        end
        12'h005: begin
          refuse = reg_write & locked;
          simple_write = reg_write;
          read_value = {48'd0, cfg_meas_bytes};
        end
        12'h006: begin
          refuse = reg_write & locked;
          simple_write = reg_write;
          read_value = {48'd0, cfg_meas_count};
        end
        12'h008: begin
          refuse = ~debug | (reg_write & ~engine_idle);
          simple_write = reg_write;
          read_value = {55'd0, start_step};
        end
        12'h009: begin
          refuse = ~debug | (reg_write & ~engine_idle);
          job_needed = reg_write;
          job_kind = JOB_KIND_SEQUENCE;
        end
        12'h00A: begin
          refuse = reg_write;
          read_value = {40'd0, pm_cycles};
        end
        default: begin
          refuse = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_state <= REG_IDLE;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      job_request <= 1'b0;
      cs_wr_en <= 1'b0;
      locked <= 1'b0;
      start_step <= 9'd0;
      cfg_chain_bytes <= 16'd0;
      cfg_meas_word <= 16'd0;
      cfg_meas_bytes <= 16'd0;
      cfg_meas_count <= 16'd0;
    end else begin
      reg_ack <= 1'b0;
      cs_wr_en <= 1'b0;
      case (reg_state)
        REG_IDLE: begin
          if (reg_req) begin
            reg_state <= REG_DECIDE;
          end
        end

        REG_DECIDE: begin
          reg_error <= refuse;
          reg_rdata <= (refuse || reg_write) ? 64'd0 : read_value;
          if (refuse || !job_needed) begin
            reg_state <= REG_ANSWER;
          end else begin
            job_request <= 1'b1;
            reg_state <= REG_JOB;
          end
          if (!refuse && simple_write) begin
            if (in_cert) begin
              cs_wr_en <= 1'b1;
            end
            case (reg_addr)
              12'h003: cfg_chain_bytes <= reg_wdata[15:0];
              12'h004: cfg_meas_word <= reg_wdata[15:0];
              12'h005: cfg_meas_bytes <= reg_wdata[15:0];
              12'h006: cfg_meas_count <= reg_wdata[15:0];
              12'h008: start_step <= reg_wdata[8:0];
              default: begin
              end
            endcase
          end
          if (!refuse && reg_write && reg_addr == 12'h002 && control_lock) begin
            locked <= 1'b1;
          end
        end

        REG_JOB: begin
          if (state == JOB_FIELD && fm_ack && !reg_write) begin
            reg_rdata <= fm_rdata;
          end
          if (job_done) begin
            job_request <= 1'b0;
            reg_state <= REG_ANSWER;
          end else if (state != IDLE) begin
            job_request <= 1'b0;
          end
        end

        REG_ANSWER: begin
          reg_ack <= 1'b1;
          reg_state <= REG_IDLE;
        end

        default: begin
          reg_state <= REG_IDLE;
        end
      endcase
    end
  end

  // the ring holds address and data until the acknowledge
  assign cs_wr_addr = reg_addr[9:0];
  assign cs_wr_data = reg_wdata;

  assign pm_start_step = start_step;
  assign store_ready = locked & store_hashed & ~layout_bad;

endmodule
