// Byte packer: chunks of 1 to 8 bytes in, whole 64-bit response words out
module spdm_asm_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_bytes,
  input  logic        finish,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        empty
);

  logic [63:0]  held;
  logic [2:0]   held_bytes;
  logic [127:0] joined;
  logic [127:0] placed;
  logic [3:0]   total;
  logic         take;
  logic         flush;

  // a chunk is only taken while the output word is free
  assign in_ready = ~out_valid;
  assign take = in_valid & in_ready;
  assign flush = finish & ~in_valid & ~out_valid & (held_bytes != 3'd0);

  // bytes beyond the held count are zero, so the new chunk is ORed in place
  assign placed = {in_data, 64'd0} >> {held_bytes, 3'b000};
  assign joined = {held, 64'd0} | placed;
  assign total = {1'b0, held_bytes} + in_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
      held_bytes <= 3'd0;
      held <= 64'd0;
    end else begin
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
      if (take) begin
        held_bytes <= total[2:0];
        if (total[3]) begin
          out_valid <= 1'b1;
          out_data <= joined[127:64];
          held <= joined[63:0];
        end else begin
          held <= joined[127:64];
        end
      end else if (flush) begin
        out_valid <= 1'b1;
        out_data <= held;
        held <= 64'd0;
        held_bytes <= 3'd0;
      end
    end
  end

  assign empty = ~out_valid & (held_bytes == 3'd0);

endmodule
