// The decoder takes a receive-buffer word from beyond the request only for a request that its
// lengths already refuse, so the contents of such a word never decide a response.
module decode_reads_check (
  input logic        clk,
  input logic        rst_n,
  input logic        abort,
  input logic        decode_start,
  input logic        validate_start,
  input logic [10:0] req_bytes,
  input logic [63:0] rx_rd_data,
  input logic [63:0] cs_rd_data,
  input logic [15:0] chain_bytes,
  input logic [15:0] meas_word,
  input logic [15:0] meas_bytes,
  input logic [15:0] meas_count,
  input logic        store_ready
);

  logic        busy;
  logic        rx_rd_en;
  logic [6:0]  rx_rd_addr;
  logic        cs_rd_en;
  logic [9:0]  cs_rd_addr;
  logic [2:0]  kind;
  logic [7:0]  code;
  logic        version_ok;
  logic        early_invalid;
  logic        late_invalid;
  logic        signed_request;
  logic        summary_request;
  logic [10:0] message_bytes;
  logic        meas_offered;
  logic        dhe_offered;
  logic        aead_offered;
  logic        schedule_offered;
  logic [12:0] cert_offset;
  logic [10:0] cert_portion;
  logic [15:0] cert_remainder;
  logic [7:0]  meas_param;
  logic [7:0]  meas_blocks;
  logic [10:0] record_bytes;
  logic [12:0] record_start;
  logic        layout_valid;

  spdm_asm_decode dut (.*);

  // states that take the word read in the cycle before, in the order of the unit's state type
  localparam logic [4:0] HEAD_TAKE = 5'd2;
  localparam logic [4:0] ALG_BASE_TAKE = 5'd4;
  localparam logic [4:0] ALG_EXT_TAKE = 5'd6;
  localparam logic [4:0] ALG_STRUCT_TAKE = 5'd8;
  localparam logic [4:0] MEAS_SLOT_TAKE = 5'd11;
  localparam logic [4:0] KEX_LENGTH_TAKE = 5'd14;

  logic taking;
  logic length_refused;

  assign taking = dut.state == HEAD_TAKE || dut.state == ALG_BASE_TAKE || dut.state == ALG_EXT_TAKE
               || dut.state == ALG_STRUCT_TAKE || dut.state == MEAS_SLOT_TAKE || dut.state == KEX_LENGTH_TAKE;

  // the length checks of NEGOTIATE_ALGORITHMS that need no word beyond the first
  assign length_refused = req_bytes < 11'd8 || dut.alg_length < 16'd32 || dut.alg_length > 16'd128
                       || req_bytes != dut.rounded_alg_length;

  // The held request is 4 to 1,024 bytes, a multiple of four, as the mailbox proof shows, and
  // its length does not change while the decoder reads it.
  logic        started = 1'b0;
  logic        was_busy;
  logic [10:0] bytes_before;
  logic        read_beyond;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_busy <= busy;
    bytes_before <= req_bytes;
    read_beyond <= rx_rd_en && {rx_rd_addr, 3'b000} >= req_bytes;
  end

  always_comb begin
    assume (req_bytes >= 11'd4 && req_bytes <= 11'd1024 && req_bytes[1:0] == 2'd0);
    if (!started) begin
      assume (!rst_n);
    end else if (was_busy) begin
      assume (req_bytes == bytes_before);
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n && read_beyond && taking) begin
      assert (early_invalid || (dut.state == ALG_BASE_TAKE && length_refused));
    end
  end

endmodule
