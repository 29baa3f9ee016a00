// DOE request framing: checks and strips the header and writes the payload to the receive buffer.
// Payload DWORDs are byte-reversed and paired into 64-bit words, the first byte in bits 63:56.
// An object with a bad header or length is dropped up to its last word and flagged, and a
// good one is handed over with req_valid until req_release.
module spdm_mbox_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // registered request words
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,

  // receive buffer write port
  output logic        ram_write_en,
  output logic [6:0]  ram_write_addr,
  output logic [63:0] ram_write_data,

  // to the protocol units
  output logic        req_valid,
  output logic [10:0] req_bytes,
  input  logic        req_release,

  // framing events
  output logic        object_start,
  output logic        object_error,
  output logic        object_dropped
);

  localparam logic [15:0] DOE_VENDOR_PCISIG = 16'h0001;
  localparam logic [7:0]  DOE_TYPE_SPDM = 8'h01;
  localparam logic [17:0] MIN_LENGTH = 18'd3;
  localparam logic [17:0] MAX_LENGTH = 18'd258;

  typedef enum logic [1:0] {
    HEADER0,
    HEADER1,
    PAYLOAD,
    DROP
  } rx_state_t;

  rx_state_t   state;
  logic [7:0]  dword_index;
  logic [7:0]  final_index;
  logic [31:0] high_half;
  logic [31:0] swapped;
  logic        take;
  logic        header_ok;
  logic [17:0] length_field;
  logic        length_ok;
  logic        is_final;
  logic        complete;
  logic [8:0]  payload_dwords;

  assign take = word_valid & ~flush;

  // DOE order to internal order
  assign swapped = {word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]};

  assign header_ok = (word_data[15:0] == DOE_VENDOR_PCISIG) && (word_data[23:16] == DOE_TYPE_SPDM);
  assign length_field = word_data[17:0];
  assign length_ok = (length_field >= MIN_LENGTH) && (length_field <= MAX_LENGTH);
  assign is_final = (dword_index == final_index);
  assign complete = take && (state == PAYLOAD) && is_final && word_last;

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= HEADER0;
    end else if (take) begin
      case (state)
        HEADER0: begin
          if (word_last) begin
            state <= HEADER0;
          end else if (header_ok) begin
            state <= HEADER1;
          end else begin
            state <= DROP;
          end
        end
        HEADER1: begin
          if (word_last) begin
            state <= HEADER0;
          end else if (length_ok) begin
            state <= PAYLOAD;
          end else begin
            state <= DROP;
          end
        end
        PAYLOAD: begin
          if (word_last) begin
            state <= HEADER0;
          end else if (is_final) begin
            state <= DROP;
          end
        end
        default: begin
          if (word_last) begin
            state <= HEADER0;
          end
        end
      endcase
    end
  end

  // payload position
  always_ff @(posedge clk) begin
    if (take) begin
      if (state == HEADER1) begin
        final_index <= 8'(length_field - MIN_LENGTH);
        dword_index <= 8'd0;
      end else if (state == PAYLOAD) begin
        dword_index <= dword_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && state == PAYLOAD && !dword_index[0]) begin
      high_half <= swapped;
    end
  end

  // An odd DWORD closes a word, and a final even DWORD is padded with zeros.
  assign ram_write_en = take && (state == PAYLOAD) && (dword_index[0] || (is_final && word_last));
  assign ram_write_addr = dword_index[7:1];
  assign ram_write_data = dword_index[0] ? {high_half, swapped} : {swapped, 32'h0000_0000};

  // hand-over
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_valid <= 1'b0;
    end else if (complete) begin
      req_valid <= 1'b1;
    end else if (req_release) begin
      req_valid <= 1'b0;
    end
  end

  assign payload_dwords = {1'b0, dword_index} + 9'd1;

  always_ff @(posedge clk) begin
    if (complete) begin
      req_bytes <= {payload_dwords, 2'b00};
    end
  end

  // framing events
  assign object_start = take && (state == HEADER0);

  always_comb begin
    object_error = 1'b0;
    if (take) begin
      case (state)
        HEADER0: object_error = word_last || !header_ok;
        HEADER1: object_error = word_last || !length_ok;
        PAYLOAD: object_error = word_last != is_final;
        default: object_error = 1'b0;
      endcase
    end
  end

  assign object_dropped = take && word_last && !complete;

endmodule
