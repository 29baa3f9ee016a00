// Response assembler.
// The responder control hands it one command at a time: decode the request,
// check the store layout, start a response, or move one segment of bytes from
// a source (request, certificate store, template, feed words from the control,
// a 384-bit hash) to any of four sinks (the response words, the transcript,
// the SHA pass stream, the control). Each segment moves one source word per
// pass, shifted to its byte offset; the packer joins the pieces into whole
// response words, and the transcript takes them as they come.
module spdm_rsp_asm (
  input  logic         clk,
  input  logic         rst_n,

  // mailbox
  input  logic [10:0]  req_bytes,
  output logic         rx_rd_en,
  output logic [6:0]   rx_rd_addr,
  input  logic [63:0]  rx_rd_data,
  input  logic         rsp_idle,
  output logic         rsp_start,
  output logic [15:0]  rsp_bytes,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  input  logic         rsp_done,

  // transcript
  output logic         tr_valid,
  input  logic         tr_ready,
  output logic [63:0]  tr_data,
  output logic [3:0]   tr_bytes,
  output logic         pass_valid,
  input  logic         pass_ready,
  output logic [63:0]  pass_data,
  output logic [2:0]   pass_bytes,
  output logic         pass_first,
  output logic         pass_last,
  output logic [1:0]   pass_kind,
  input  logic [383:0] dig_data,
  input  logic [383:0] chain_hash,

  // certificate store
  output logic         cs_rd_en,
  output logic [9:0]   cs_rd_addr,
  input  logic [63:0]  cs_rd_data,

  // responder control
  input  logic         asm_cmd_valid,
  output logic         asm_cmd_ready,
  input  logic [4:0]   asm_cmd,
  input  logic [3:0]   asm_cmd_sink,
  input  logic [1:0]   asm_cmd_kind,
  input  logic         asm_abort,
  output logic         asm_busy,
  output logic         asm_rsp_active,
  input  logic [7:0]   asm_error,
  input  logic         feed_valid,
  output logic         feed_ready,
  input  logic [63:0]  feed_data,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,

  input  logic [15:0]  cfg_chain_bytes,
  input  logic [15:0]  cfg_meas_word,
  input  logic [15:0]  cfg_meas_bytes,
  input  logic [15:0]  cfg_meas_count,
  input  logic         store_ready,

  output logic [2:0]   dec_kind,
  output logic [7:0]   dec_code,
  output logic         dec_version_ok,
  output logic         dec_early_invalid,
  output logic         dec_late_invalid,
  output logic         dec_signed,
  output logic         dec_summary,
  output logic [7:0]   dec_algorithms_bytes,
  output logic [11:0]  dec_kept_bytes,
  output logic         dec_meas_offered,
  output logic         dec_exchange_offered,
  output logic         layout_valid
);

  // commands, shared with spdm_ctrl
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

  localparam int SINK_TX = 0;
  localparam int SINK_TR = 1;
  localparam int SINK_PASS = 2;
  localparam int SINK_CTRL = 3;

  localparam logic [2:0] KIND_VERSION = 3'd0;
  localparam logic [2:0] KIND_CAPABILITIES = 3'd1;
  localparam logic [2:0] KIND_ALGORITHMS = 3'd2;
  localparam logic [2:0] KIND_DIGESTS = 3'd3;
  localparam logic [2:0] KIND_CERTIFICATE = 3'd4;
  localparam logic [2:0] KIND_MEASUREMENTS = 3'd5;
  localparam logic [2:0] KIND_KEY_EXCHANGE = 3'd6;

  localparam logic [2:0] SRC_TEMPLATE = 3'd0;
  localparam logic [2:0] SRC_RX = 3'd1;
  localparam logic [2:0] SRC_CERT = 3'd2;
  localparam logic [2:0] SRC_FEED = 3'd3;
  localparam logic [2:0] SRC_HASH = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    START,
    ISSUE,
    FETCH,
    CHUNK,
    DELIVER,
    DECODE
  } state_t;

  state_t state;

  // segment in flight
  logic [4:0]   segment;
  logic [2:0]   source;
  logic [3:0]   sink;
  logic [1:0]   kind;
  logic [12:0]  address;
  logic [12:0]  remaining;
  logic         first_piece;
  logic [63:0]  raw;
  logic [63:0]  piece;
  logic [3:0]   piece_bytes;
  logic         piece_last;
  logic         piece_first;

  // response in flight
  logic [10:0]  response_total;
  logic [10:0]  response_pushed;
  logic [10:0]  response_length;

  logic [383:0] summary;

  // decoder results used here
  logic         meas_offered;
  logic         dhe_offered;
  logic         aead_offered;
  logic         schedule_offered;
  logic [12:0]  cert_offset;
  logic [10:0]  cert_portion;
  logic [15:0]  cert_remainder;
  logic [7:0]   meas_param;
  logic [7:0]   meas_blocks;
  logic [10:0]  record_bytes;
  logic [12:0]  record_start;

  logic [10:0]  message_bytes;
  logic         decoder_busy;
  logic         decode_start;
  logic         validate_start;
  logic         decoder_rx_en;
  logic [6:0]   decoder_rx_addr;
  logic         decoder_cs_en;
  logic [9:0]   decoder_cs_addr;

  logic         pack_valid;
  logic         pack_ready;
  logic         pack_finish;
  logic         pack_empty;

  logic [12:0]  setup_address;
  logic [12:0]  setup_length;
  logic [2:0]   setup_source;
  logic [63:0]  template_word;
  logic [63:0]  hash_word;
  logic [383:0] hash_value;
  logic [63:0]  shifted;
  logic [63:0]  byte_mask;
  logic [3:0]   room_in_word;
  logic [3:0]   take_bytes;
  logic         sinks_free;
  logic         take_command;
  logic [7:0]   error_version;
  logic [7:0]   error_data;

  assign take_command = asm_cmd_valid & asm_cmd_ready;
  assign decode_start = take_command & (asm_cmd == CMD_DECODE);
  assign validate_start = take_command & (asm_cmd == CMD_VALIDATE);

  spdm_asm_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (asm_abort),
    .decode_start     (decode_start),
    .validate_start   (validate_start),
    .busy             (decoder_busy),
    .req_bytes        (req_bytes),
    .rx_rd_en         (decoder_rx_en),
    .rx_rd_addr       (decoder_rx_addr),
    .rx_rd_data       (rx_rd_data),
    .cs_rd_en         (decoder_cs_en),
    .cs_rd_addr       (decoder_cs_addr),
    .cs_rd_data       (cs_rd_data),
    .chain_bytes      (cfg_chain_bytes),
    .meas_word        (cfg_meas_word),
    .meas_bytes       (cfg_meas_bytes),
    .meas_count       (cfg_meas_count),
    .store_ready      (store_ready),
    .kind             (dec_kind),
    .code             (dec_code),
    .version_ok       (dec_version_ok),
    .early_invalid    (dec_early_invalid),
    .late_invalid     (dec_late_invalid),
    .signed_request   (dec_signed),
    .summary_request  (dec_summary),
    .message_bytes    (message_bytes),
    .meas_offered     (meas_offered),
    .dhe_offered      (dhe_offered),
    .aead_offered     (aead_offered),
    .schedule_offered (schedule_offered),
    .cert_offset      (cert_offset),
    .cert_portion     (cert_portion),
    .cert_remainder   (cert_remainder),
    .meas_param       (meas_param),
    .meas_blocks      (meas_blocks),
    .record_bytes     (record_bytes),
    .record_start     (record_start),
    .layout_valid     (layout_valid)
  );

  assign dec_meas_offered = meas_offered;
  assign dec_algorithms_bytes = message_bytes[7:0];
  assign dec_exchange_offered = dhe_offered & aead_offered & schedule_offered;

  // bytes that a measurement pair adds to the log (signature excluded)
  always_ff @(posedge clk) begin
    dec_kept_bytes <= {1'b0, message_bytes} + {1'b0, record_bytes} + 12'd42;
  end

  // response length, known from the template before the first word
  always_comb begin
    if (asm_error != 8'h00) begin
      response_length = 11'd4;
    end else begin
      case (dec_kind)
        KIND_VERSION:      response_length = 11'd8;
        KIND_CAPABILITIES: response_length = 11'd12;
        KIND_ALGORITHMS:   response_length = 11'd52;
        KIND_DIGESTS:      response_length = 11'd52;
        KIND_CERTIFICATE:  response_length = cert_portion + 11'd8;
        KIND_MEASUREMENTS: response_length = record_bytes + (dec_signed ? 11'd138 : 11'd42);
        KIND_KEY_EXCHANGE: response_length = dec_summary ? 11'd330 : 11'd282;
        default:           response_length = 11'd4;
      endcase
    end
  end

  // segment table: source, first byte and length
  always_comb begin
    setup_source = SRC_TEMPLATE;
    setup_address = 13'd0;
    setup_length = 13'd0;
    case (asm_cmd)
      SEG_REQUEST: begin
        setup_source = SRC_RX;
        setup_length = {2'd0, message_bytes};
      end
      SEG_POINT: begin
        setup_source = SRC_RX;
        setup_address = 13'd40;
        setup_length = 13'd96;
      end
      SEG_CERT_PORTION: begin
        setup_source = SRC_CERT;
        setup_address = cert_offset;
        setup_length = {2'd0, cert_portion};
      end
      SEG_MEAS_RECORD: begin
        setup_source = SRC_CERT;
        setup_address = record_start;
        setup_length = {2'd0, record_bytes};
      end
      SEG_CHAIN: begin
        setup_source = SRC_CERT;
        setup_length = cfg_chain_bytes[12:0];
      end
      SEG_MEAS_ALL: begin
        setup_source = SRC_CERT;
        setup_address = {cfg_meas_word[9:0], 3'd0};
        setup_length = cfg_meas_bytes[12:0];
      end
      SEG_FEED32: begin
        setup_source = SRC_FEED;
        setup_length = 13'd32;
      end
      SEG_FEED48: begin
        setup_source = SRC_FEED;
        setup_length = 13'd48;
      end
      SEG_FEED96: begin
        setup_source = SRC_FEED;
        setup_length = 13'd96;
      end
      SEG_CHAIN_HASH,
      SEG_SUMMARY,
      SEG_DIGEST: begin
        setup_source = SRC_HASH;
        setup_length = 13'd48;
      end
      SEG_ERROR,
      SEG_DIGESTS_HEAD: begin
        setup_length = 13'd4;
      end
      SEG_VERSION,
      SEG_CERT_HEAD,
      SEG_MEAS_HEAD,
      SEG_KEX_HEAD: begin
        setup_length = 13'd8;
      end
      SEG_CAPABILITIES: begin
        setup_length = 13'd12;
      end
      SEG_ALGORITHMS: begin
        setup_length = 13'd52;
      end
      SEG_OPAQUE: begin
        setup_length = 13'd2;
      end
      default: begin
      end
    endcase
  end

  // templates
  assign error_version = (dec_kind == KIND_VERSION) ? 8'h10 : 8'h11;
  assign error_data = (asm_error == 8'h07) ? dec_code : 8'h00;

  always_comb begin
    template_word = 64'd0;
    case (segment)
      SEG_ERROR: begin
        template_word = {error_version, 8'h7F, asm_error, error_data, 32'd0};
      end
      SEG_VERSION: begin
        template_word = 64'h1004_0000_0001_0011;
      end
      SEG_CAPABILITIES: begin
        if (address[3]) begin
          template_word = 64'hD202_0000_0000_0000;
        end else begin
          template_word = 64'h1161_0000_000E_0000;
        end
      end
      SEG_ALGORITHMS: begin
        case (address[5:3])
          3'd0:    template_word = {48'h1163_0400_3400, 7'd0, meas_offered, 8'h00};
          3'd1:    template_word = {5'd0, meas_offered, 2'd0, 24'd0, 32'h8000_0000};
          3'd2:    template_word = 64'h0200_0000_0000_0000;
          3'd4:    template_word = {48'h0000_0000_0220, 3'd0, dhe_offered, 4'd0, 8'h00};
          3'd5:    template_word = {16'h0320, 6'd0, aead_offered, 1'b0, 40'h00_0420_0000};
          3'd6:    template_word = {16'h0520, 7'd0, schedule_offered, 40'd0};
          default: template_word = 64'd0;
        endcase
      end
      SEG_DIGESTS_HEAD: begin
        template_word = 64'h1101_0001_0000_0000;
      end
      SEG_CERT_HEAD: begin
        template_word = {32'h1102_0000, cert_portion[7:0], 5'd0, cert_portion[10:8], cert_remainder[7:0], cert_remainder[15:8]};
      end
      SEG_MEAS_HEAD: begin
        template_word = {16'h1160, meas_param, 8'h00, meas_blocks, record_bytes[7:0], 5'd0, record_bytes[10:8], 8'h00};
      end
      SEG_KEX_HEAD: begin
        template_word = 64'h1164_0000_0100_0000;
      end
      default: begin
      end
    endcase
  end

  // 384-bit sources, first byte in bits 383:376
  always_comb begin
    case (segment)
      SEG_CHAIN_HASH: hash_value = chain_hash;
      SEG_SUMMARY:    hash_value = summary;
      default:        hash_value = dig_data;
    endcase
  end

  always_comb begin
    case (address[5:3])
      3'd0:    hash_word = hash_value[383:320];
      3'd1:    hash_word = hash_value[319:256];
      3'd2:    hash_word = hash_value[255:192];
      3'd3:    hash_word = hash_value[191:128];
      3'd4:    hash_word = hash_value[127:64];
      default: hash_word = hash_value[63:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_command && asm_cmd == CMD_SUMMARY_LATCH) begin
      summary <= dig_data;
    end else if (take_command && asm_cmd == CMD_SUMMARY_ZERO) begin
      summary <= 384'd0;
    end
  end

  // piece of the current word: from the byte offset, at most the bytes left
  assign shifted = raw << {address[2:0], 3'b000};
  assign room_in_word = 4'd8 - {1'b0, address[2:0]};
  assign take_bytes = (remaining < {9'd0, room_in_word}) ? remaining[3:0] : room_in_word;
  assign byte_mask = ~(64'hFFFF_FFFF_FFFF_FFFF >> {take_bytes, 3'b000});

  assign sinks_free = (~sink[SINK_TX] | pack_ready)
                    & (~sink[SINK_TR] | ~tr_valid)
                    & (~sink[SINK_PASS] | ~pass_valid)
                    & (~sink[SINK_CTRL] | ~word_valid);

  // read ports: the decoder's, or the segment's
  always_comb begin
    rx_rd_en = decoder_rx_en;
    rx_rd_addr = decoder_rx_addr;
    cs_rd_en = decoder_cs_en;
    cs_rd_addr = decoder_cs_addr;
    if (state == ISSUE && source == SRC_RX) begin
      rx_rd_en = 1'b1;
      rx_rd_addr = address[9:3];
    end
    if (state == ISSUE && source == SRC_CERT) begin
      cs_rd_en = 1'b1;
      cs_rd_addr = address[12:3];
    end
  end

  assign feed_ready = (state == ISSUE) & (source == SRC_FEED);

  assign asm_cmd_ready = (state == IDLE) & ~asm_busy;
  assign asm_busy = (state != IDLE) | decoder_busy | tr_valid | pass_valid | word_valid;

  // Segment engine. The word registers return to zero at the end of each segment and at an
  // abort, since a DHE segment carries words of the shared secret.
  always_ff @(posedge clk) begin
    if (!rst_n || asm_abort) begin
      state <= IDLE;
      rsp_start <= 1'b0;
      raw <= 64'd0;
      piece <= 64'd0;
    end else begin
      rsp_start <= 1'b0;
      case (state)
        IDLE: begin
          if (take_command) begin
            segment <= asm_cmd;
            source <= setup_source;
            sink <= asm_cmd_sink;
            kind <= asm_cmd_kind;
            address <= setup_address;
            remaining <= setup_length;
            first_piece <= 1'b1;
            if (asm_cmd == CMD_DECODE || asm_cmd == CMD_VALIDATE) begin
              state <= DECODE;
            end else if (asm_cmd == CMD_START) begin
              state <= START;
            end else if (asm_cmd >= SEG_REQUEST && setup_length != 13'd0) begin
              state <= ISSUE;
            end
          end
        end

        DECODE: begin
          if (!decoder_busy) begin
            state <= IDLE;
          end
        end

        START: begin
          if (rsp_idle) begin
            rsp_start <= 1'b1;
            rsp_bytes <= {5'd0, response_length};
            state <= IDLE;
          end
        end

        ISSUE: begin
          if (source == SRC_RX || source == SRC_CERT) begin
            state <= FETCH;
          end else if (source == SRC_FEED) begin
            if (feed_valid) begin
              raw <= feed_data;
              state <= CHUNK;
            end
          end else begin
            raw <= (source == SRC_HASH) ? hash_word : template_word;
            state <= CHUNK;
          end
        end

        FETCH: begin
          raw <= (source == SRC_RX) ? rx_rd_data : cs_rd_data;
          state <= CHUNK;
        end

        CHUNK: begin
          piece <= shifted & byte_mask;
          piece_bytes <= take_bytes;
          piece_first <= first_piece;
          piece_last <= remaining == {9'd0, take_bytes};
          first_piece <= 1'b0;
          address <= address + {9'd0, take_bytes};
          remaining <= remaining - {9'd0, take_bytes};
          state <= DELIVER;
        end

        DELIVER: begin
          if (sinks_free) begin
            state <= piece_last ? IDLE : ISSUE;
            if (piece_last) begin
              raw <= 64'd0;
              piece <= 64'd0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sinks
  assign pack_valid = (state == DELIVER) & sinks_free & sink[SINK_TX];
  assign pack_finish = asm_rsp_active & (response_pushed == response_total);

  spdm_asm_pack u_pack (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (asm_abort),
    .in_valid  (pack_valid),
    .in_ready  (pack_ready),
    .in_data   (piece),
    .in_bytes  (piece_bytes),
    .finish    (pack_finish),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  (tx_data),
    .empty     (pack_empty)
  );

  // a beat already offered to the transcript is never withdrawn, even on abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_valid <= 1'b0;
      pass_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (tr_valid && tr_ready) begin
        tr_valid <= 1'b0;
      end
      if (pass_valid && pass_ready) begin
        pass_valid <= 1'b0;
        pass_data <= 64'd0;
      end
      if (word_valid && (word_ready || asm_abort)) begin
        word_valid <= 1'b0;
      end
      if (state == DELIVER && sinks_free && !asm_abort) begin
        if (sink[SINK_TR]) begin
          tr_valid <= 1'b1;
          tr_data <= piece;
          tr_bytes <= piece_bytes;
        end
        if (sink[SINK_PASS]) begin
          pass_valid <= 1'b1;
          pass_data <= piece;
          pass_bytes <= piece_last ? piece_bytes[2:0] : 3'd0;
          pass_first <= piece_first;
          pass_last <= piece_last;
          pass_kind <= kind;
        end
        if (sink[SINK_CTRL]) begin
          word_valid <= 1'b1;
          word_data <= piece;
        end
      end
    end
  end

  // response bookkeeping, closed by rsp_done
  always_ff @(posedge clk) begin
    if (!rst_n || asm_abort) begin
      asm_rsp_active <= 1'b0;
    end else begin
      if (state == START && rsp_idle) begin
        asm_rsp_active <= 1'b1;
        response_total <= response_length;
        response_pushed <= 11'd0;
      end else if (asm_rsp_active && rsp_done && pack_empty) begin
        asm_rsp_active <= 1'b0;
      end
      if (pack_valid) begin
        response_pushed <= response_pushed + {7'd0, piece_bytes};
      end
    end
  end

endmodule
