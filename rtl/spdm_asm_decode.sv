// Request decoder and measurement-block walker.
// A decode reads the fields of the request in the receive buffer that the
// checks and the response templates need, one word at a time, and walks the
// algorithm structures of NEGOTIATE_ALGORITHMS. The walker steps through the
// measurement blocks in the certificate store by their MeasurementSize, either
// to find the block that GET_MEASUREMENTS asks for or to check the layout when
// the store is locked.
module spdm_asm_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        decode_start,
  input  logic        validate_start,
  output logic        busy,

  // receive buffer and certificate store reads
  input  logic [10:0] req_bytes,
  output logic        rx_rd_en,
  output logic [6:0]  rx_rd_addr,
  input  logic [63:0] rx_rd_data,
  output logic        cs_rd_en,
  output logic [9:0]  cs_rd_addr,
  input  logic [63:0] cs_rd_data,

  // store layout
  input  logic [15:0] chain_bytes,
  input  logic [15:0] meas_word,
  input  logic [15:0] meas_bytes,
  input  logic [15:0] meas_count,
  input  logic        store_ready,

  // results
  output logic [2:0]  kind,
  output logic [7:0]  code,
  output logic        version_ok,
  output logic        early_invalid,
  output logic        late_invalid,
  output logic        signed_request,
  output logic        summary_request,
  output logic [10:0] message_bytes,
  output logic        meas_offered,
  output logic        dhe_offered,
  output logic        aead_offered,
  output logic        schedule_offered,
  output logic [12:0] cert_offset,
  output logic [10:0] cert_portion,
  output logic [15:0] cert_remainder,
  output logic [7:0]  meas_param,
  output logic [7:0]  meas_blocks,
  output logic [10:0] record_bytes,
  output logic [12:0] record_start,
  output logic        layout_valid
);

  localparam logic [2:0] KIND_VERSION = 3'd0;
  localparam logic [2:0] KIND_CAPABILITIES = 3'd1;
  localparam logic [2:0] KIND_ALGORITHMS = 3'd2;
  localparam logic [2:0] KIND_DIGESTS = 3'd3;
  localparam logic [2:0] KIND_CERTIFICATE = 3'd4;
  localparam logic [2:0] KIND_MEASUREMENTS = 3'd5;
  localparam logic [2:0] KIND_KEY_EXCHANGE = 3'd6;
  localparam logic [2:0] KIND_OTHER = 3'd7;

  typedef enum logic [4:0] {
    IDLE,
    HEAD_READ,
    HEAD_TAKE,
    ALG_BASE_READ,
    ALG_BASE_TAKE,
    ALG_EXT_READ,
    ALG_EXT_TAKE,
    ALG_STRUCT_CHECK,
    ALG_STRUCT_TAKE,
    ALG_END,
    MEAS_SLOT_READ,
    MEAS_SLOT_TAKE,
    MEAS_SELECT,
    KEX_LENGTH_READ,
    KEX_LENGTH_TAKE,
    KEX_LENGTH_CHECK,
    CERT_RANGE,
    CERT_PORTION,
    CERT_REMAINDER,
    LAYOUT_CHECK,
    WALK_START,
    WALK_READ,
    WALK_TAKE_LOW,
    WALK_TAKE_HIGH,
    WALK_EVALUATE
  } state_t;

  state_t state;

  logic [7:0]  param2;
  logic [15:0] alg_length;
  logic [11:0] alg_position;
  logic [7:0]  alg_left;
  logic [7:0]  alg_last_type;
  logic [16:0] kex_length;
  logic [15:0] cert_request_length;
  logic [15:0] cert_available;
  logic        finding;

  logic [18:0] walk_position;
  logic [15:0] walk_done_bytes;
  logic [15:0] walk_left;
  logic [7:0]  walk_last_index;
  logic [63:0] walk_low;
  logic [87:0] walk_window;
  logic [7:0]  walk_index;
  logic [15:0] walk_size;

  logic [7:0]  head_version;
  logic [7:0]  head_code;
  logic [10:0] rounded_alg_length;
  logic [7:0]  struct_type;
  logic [7:0]  struct_count;
  logic        struct_dhe;
  logic        struct_aead;
  logic        struct_schedule;
  logic        struct_bad;
  logic [15:0] chain_words;
  logic [15:0] meas_words;
  logic        layout_bad;
  logic [16:0] walk_after_header;
  logic [16:0] walk_after_block;
  logic [23:0] walk_header;

  assign head_version = rx_rd_data[63:56];
  assign head_code = rx_rd_data[55:48];
  assign rounded_alg_length = (alg_length[10:0] + 11'd3) & 11'h7FC;

  // algorithm structure, 4-byte aligned inside the word; AlgSupported is little endian
  assign struct_type = alg_position[2] ? rx_rd_data[31:24] : rx_rd_data[63:56];
  assign struct_count = alg_position[2] ? rx_rd_data[23:16] : rx_rd_data[55:48];
  assign struct_dhe = alg_position[2] ? rx_rd_data[12] : rx_rd_data[44];
  assign struct_aead = alg_position[2] ? rx_rd_data[9] : rx_rd_data[41];
  assign struct_schedule = alg_position[2] ? rx_rd_data[8] : rx_rd_data[40];
  assign struct_bad = (struct_type < 8'd2) | (struct_type > 8'd5) | (struct_type <= alg_last_type) | (struct_count[7:4] != 4'd2);

  // store layout rules
  assign chain_words = (chain_bytes + 16'd7) >> 3;
  assign meas_words = (meas_bytes + 16'd7) >> 3;
  assign layout_bad = (chain_bytes < 16'd53)
                    | (chain_bytes > 16'd6144)
                    | (meas_bytes > 16'd1016)
                    | (meas_count > 16'd254)
                    | ((meas_bytes == 16'd0) != (meas_count == 16'd0))
                    | ((meas_bytes != 16'd0) & (meas_word < chain_words))
                    | ((meas_bytes != 16'd0) & ({1'b0, meas_word} + {1'b0, meas_words} > 17'd768));

  // block header: Index and MeasurementSize (little endian), MeasurementSpecification skipped
  assign walk_window = {walk_low, cs_rd_data[63:40]};
  always_comb begin
    case (walk_position[2:0])
      3'd0:    walk_header = {walk_window[87:80], walk_window[71:56]};
      3'd1:    walk_header = {walk_window[79:72], walk_window[63:48]};
      3'd2:    walk_header = {walk_window[71:64], walk_window[55:40]};
      3'd3:    walk_header = {walk_window[63:56], walk_window[47:32]};
      3'd4:    walk_header = {walk_window[55:48], walk_window[39:24]};
      3'd5:    walk_header = {walk_window[47:40], walk_window[31:16]};
      3'd6:    walk_header = {walk_window[39:32], walk_window[23:8]};
      default: walk_header = {walk_window[31:24], walk_window[15:0]};
    endcase
  end

  assign walk_after_header = {1'b0, walk_done_bytes} + 17'd4;
  assign walk_after_block = walk_after_header + {1'b0, walk_size};

  assign busy = state != IDLE;

  // read ports
  always_comb begin
    rx_rd_en = 1'b0;
    rx_rd_addr = 7'd0;
    cs_rd_en = 1'b0;
    cs_rd_addr = walk_position[12:3];
    case (state)
      HEAD_READ: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'd0;
      end
      ALG_BASE_READ: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'd1;
      end
      ALG_EXT_READ: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'd3;
      end
      ALG_STRUCT_CHECK: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = alg_position[9:3];
      end
      MEAS_SLOT_READ: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'd4;
      end
      KEX_LENGTH_READ: begin
        rx_rd_en = 1'b1;
        rx_rd_addr = 7'd17;
      end
      WALK_READ: begin
        cs_rd_en = 1'b1;
      end
      WALK_TAKE_LOW: begin
        cs_rd_en = 1'b1;
        cs_rd_addr = walk_position[12:3] + 10'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (decode_start) begin
            state <= HEAD_READ;
          end else if (validate_start) begin
            state <= LAYOUT_CHECK;
          end
        end

        HEAD_READ: begin
          state <= HEAD_TAKE;
        end

        // word 0: SPDMVersion, code, Param1, Param2 and four more bytes
        HEAD_TAKE: begin
          case (head_code)
            8'hE3:   state <= ALG_BASE_READ;
            8'hE0:   state <= rx_rd_data[40] ? MEAS_SLOT_READ : MEAS_SELECT;
            8'hE4:   state <= (req_bytes >= 11'd140) ? KEX_LENGTH_READ : IDLE;
            8'h82:   state <= CERT_RANGE;
            default: state <= IDLE;
          endcase
        end

        ALG_BASE_READ: begin
          state <= ALG_BASE_TAKE;
        end
        ALG_BASE_TAKE: begin
          state <= ALG_EXT_READ;
        end
        ALG_EXT_READ: begin
          state <= ALG_EXT_TAKE;
        end
        ALG_EXT_TAKE: begin
          state <= early_invalid ? IDLE : ALG_STRUCT_CHECK;
        end

        // one structure header per pass
        ALG_STRUCT_CHECK: begin
          if (alg_left == 8'd0) begin
            state <= ALG_END;
          end else if ({4'd0, alg_position} + 16'd4 > alg_length) begin
            state <= IDLE;
          end else begin
            state <= ALG_STRUCT_TAKE;
          end
        end
        ALG_STRUCT_TAKE: begin
          state <= struct_bad ? IDLE : ALG_STRUCT_CHECK;
        end
        ALG_END: begin
          state <= IDLE;
        end

        MEAS_SLOT_READ: begin
          state <= MEAS_SLOT_TAKE;
        end
        MEAS_SLOT_TAKE: begin
          state <= MEAS_SELECT;
        end
        MEAS_SELECT: begin
          if (param2 == 8'h00 || param2 == 8'hFF || early_invalid || !store_ready || meas_count == 16'd0) begin
            state <= IDLE;
          end else begin
            state <= WALK_START;
          end
        end

        KEX_LENGTH_READ: begin
          state <= KEX_LENGTH_TAKE;
        end
        KEX_LENGTH_TAKE: begin
          state <= KEX_LENGTH_CHECK;
        end
        KEX_LENGTH_CHECK: begin
          state <= IDLE;
        end

        CERT_RANGE: begin
          state <= CERT_PORTION;
        end
        CERT_PORTION: begin
          state <= CERT_REMAINDER;
        end
        CERT_REMAINDER: begin
          state <= IDLE;
        end

        LAYOUT_CHECK: begin
          state <= (layout_bad || meas_count == 16'd0) ? IDLE : WALK_START;
        end

        WALK_START: begin
          state <= WALK_READ;
        end
        WALK_READ: begin
          state <= WALK_TAKE_LOW;
        end
        WALK_TAKE_LOW: begin
          state <= WALK_TAKE_HIGH;
        end
        WALK_TAKE_HIGH: begin
          state <= WALK_EVALUATE;
        end
        WALK_EVALUATE: begin
          if (finding && walk_index == param2) begin
            state <= IDLE;
          end else if (!finding && (walk_after_block > {1'b0, meas_bytes} || walk_index <= walk_last_index || walk_index > 8'hFE)) begin
            state <= IDLE;
          end else if (walk_left == 16'd1) begin
            state <= IDLE;
          end else begin
            state <= WALK_READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // field capture and checks
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (decode_start) begin
          early_invalid <= 1'b0;
          late_invalid <= 1'b0;
          signed_request <= 1'b0;
          summary_request <= 1'b0;
          meas_offered <= 1'b0;
          dhe_offered <= 1'b0;
          aead_offered <= 1'b0;
          schedule_offered <= 1'b0;
          meas_param <= 8'd0;
          meas_blocks <= 8'd0;
          record_bytes <= 11'd0;
          finding <= 1'b1;
        end
        if (validate_start) begin
          layout_valid <= 1'b0;
          finding <= 1'b0;
        end
      end

      HEAD_TAKE: begin
        code <= head_code;
        param2 <= rx_rd_data[39:32];
        version_ok <= head_version == ((head_code == 8'h84) ? 8'h10 : 8'h11);
        case (head_code)
          8'h84: begin
            kind <= KIND_VERSION;
            message_bytes <= 11'd4;
            early_invalid <= req_bytes != 11'd4;
          end
          8'hE1: begin
            kind <= KIND_CAPABILITIES;
            message_bytes <= 11'd12;
            early_invalid <= req_bytes != 11'd12;
          end
          8'hE3: begin
            kind <= KIND_ALGORITHMS;
            alg_length <= {rx_rd_data[23:16], rx_rd_data[31:24]};
            meas_offered <= rx_rd_data[8];
            alg_left <= rx_rd_data[47:40];
          end
          8'h81: begin
            kind <= KIND_DIGESTS;
            message_bytes <= 11'd4;
            early_invalid <= req_bytes != 11'd4;
          end
          8'h82: begin
            kind <= KIND_CERTIFICATE;
            message_bytes <= 11'd8;
            early_invalid <= (req_bytes != 11'd8) | (rx_rd_data[43:40] != 4'd0);
            cert_offset <= {rx_rd_data[20:16], rx_rd_data[31:24]};
            cert_available <= {rx_rd_data[23:16], rx_rd_data[31:24]};
            cert_request_length <= {rx_rd_data[7:0], rx_rd_data[15:8]};
          end
          8'hE0: begin
            kind <= KIND_MEASUREMENTS;
            signed_request <= rx_rd_data[40];
            message_bytes <= rx_rd_data[40] ? 11'd37 : 11'd4;
            early_invalid <= req_bytes != (rx_rd_data[40] ? 11'd40 : 11'd4);
          end
          8'hE4: begin
            kind <= KIND_KEY_EXCHANGE;
            summary_request <= rx_rd_data[47:40] != 8'h00;
            early_invalid <= (req_bytes < 11'd140)
                           | (rx_rd_data[39:32] != 8'h00)
                           | ((rx_rd_data[47:40] != 8'h00) & (rx_rd_data[47:40] != 8'h01) & (rx_rd_data[47:40] != 8'hFF));
          end
          default: begin
            kind <= KIND_OTHER;
          end
        endcase
      end

      // NEGOTIATE_ALGORITHMS: Length, BaseAsymAlgo and BaseHashAlgo, extended counts
      ALG_BASE_TAKE: begin
        message_bytes <= alg_length[10:0];
        early_invalid <= (req_bytes < 11'd8)
                       | (alg_length < 16'd32)
                       | (alg_length > 16'd128)
                       | (req_bytes != rounded_alg_length)
                       | ~rx_rd_data[63]
                       | ~rx_rd_data[25];
      end
      ALG_EXT_TAKE: begin
        alg_position <= 12'd32 + {2'b00, rx_rd_data[31:24], 2'b00} + {2'b00, rx_rd_data[23:16], 2'b00};
        alg_last_type <= 8'd0;
      end
      ALG_STRUCT_CHECK: begin
        if (alg_left != 8'd0 && {4'd0, alg_position} + 16'd4 > alg_length) begin
          early_invalid <= 1'b1;
        end
      end
      ALG_STRUCT_TAKE: begin
        early_invalid <= early_invalid | struct_bad;
        alg_last_type <= struct_type;
        alg_position <= alg_position + 12'd4 + {6'd0, struct_count[3:0], 2'b00};
        alg_left <= alg_left - 8'd1;
        if (struct_type == 8'd2) begin
          dhe_offered <= struct_dhe;
        end
        if (struct_type == 8'd3) begin
          aead_offered <= struct_aead;
        end
        if (struct_type == 8'd5) begin
          schedule_offered <= struct_schedule;
        end
      end
      ALG_END: begin
        early_invalid <= early_invalid | ({4'd0, alg_position} != alg_length);
      end

      // GET_MEASUREMENTS: SlotIDParam at byte 36, then the operation
      MEAS_SLOT_TAKE: begin
        early_invalid <= early_invalid | (rx_rd_data[31:24] != 8'h00);
      end
      MEAS_SELECT: begin
        if (param2 == 8'h00) begin
          meas_param <= meas_count[7:0];
        end else if (param2 == 8'hFF) begin
          meas_blocks <= meas_count[7:0];
          record_bytes <= meas_bytes[10:0];
          record_start <= {meas_word[9:0], 3'd0};
        end else begin
          late_invalid <= store_ready & ~early_invalid;
        end
      end

      // KEY_EXCHANGE: OpaqueDataLength at bytes 136 and 137
      KEX_LENGTH_TAKE: begin
        kex_length <= 17'd138 + {1'b0, rx_rd_data[55:48], rx_rd_data[63:56]};
      end
      KEX_LENGTH_CHECK: begin
        message_bytes <= kex_length[10:0];
        early_invalid <= early_invalid | (kex_length + 17'd3 > 17'd1027) | ({6'd0, req_bytes} != ((kex_length + 17'd3) & 17'h1FFFC));
      end

      // GET_CERTIFICATE: Offset against the chain length, then the portion
      CERT_RANGE: begin
        late_invalid <= cert_available >= chain_bytes;
        cert_available <= chain_bytes - cert_available;
      end
      CERT_PORTION: begin
        if (cert_request_length <= cert_available && cert_request_length <= 16'd1024) begin
          cert_portion <= cert_request_length[10:0];
        end else if (cert_available <= 16'd1024) begin
          cert_portion <= cert_available[10:0];
        end else begin
          cert_portion <= 11'd1024;
        end
      end
      CERT_REMAINDER: begin
        cert_remainder <= cert_available - {5'd0, cert_portion};
      end

      LAYOUT_CHECK: begin
        layout_valid <= ~layout_bad & (meas_count == 16'd0);
      end

      // measurement walk
      WALK_START: begin
        walk_position <= {meas_word, 3'd0};
        walk_done_bytes <= 16'd0;
        walk_left <= meas_count;
        walk_last_index <= 8'd0;
      end
      WALK_TAKE_LOW: begin
        walk_low <= cs_rd_data;
      end
      WALK_TAKE_HIGH: begin
        walk_index <= walk_header[23:16];
        walk_size <= {walk_header[7:0], walk_header[15:8]};
      end
      WALK_EVALUATE: begin
        walk_position <= walk_position + {3'd0, walk_size} + 19'd4;
        walk_done_bytes <= walk_after_block[15:0];
        walk_left <= walk_left - 16'd1;
        walk_last_index <= walk_index;
        if (finding) begin
          if (walk_index == param2) begin
            meas_blocks <= 8'd1;
            record_bytes <= walk_size[10:0] + 11'd4;
            record_start <= walk_position[12:0];
            late_invalid <= 1'b0;
          end
        end else if (walk_left == 16'd1) begin
          layout_valid <= (walk_after_block == {1'b0, meas_bytes}) & (walk_index > walk_last_index) & (walk_index <= 8'hFE);
        end
      end

      default: begin
      end
    endcase
  end

endmodule
