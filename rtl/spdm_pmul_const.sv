// Constant operands of the point-multiply datapath, one 64-bit word at a time
module spdm_pmul_const (
  input  logic [3:0]  index,
  input  logic [2:0]  word,
  output logic [63:0] value
);

  import spdm_pkg::*;

  // Gx times R mod p, the base x of G in Montgomery form
  localparam logic [383:0] GX_MONT = 384'h4D3AADC2_299E1513_812FF723_614EDE2B_64548684_59A30EFF_879C3AFC_541B4D6E_20E378E2_A0D6CE38_3DD07566_49C0B528;

  logic [383:0] element;

  always_comb begin
    case (index)
      4'd1:    element = 384'd1;
      4'd2:    element = P384_P;
      4'd3:    element = P384_N;
      4'd4:    element = R2_MOD_P;
      4'd5:    element = R2_MOD_N;
      4'd6:    element = B_MONT;
      4'd7:    element = P384_GY;
      4'd8:    element = GX_MONT;
      default: element = 384'd0;
    endcase
  end

  always_comb begin
    case (word)
      3'd1:    value = element[127:64];
      3'd2:    value = element[191:128];
      3'd3:    value = element[255:192];
      3'd4:    value = element[319:256];
      3'd5:    value = element[383:320];
      default: value = element[63:0];
    endcase
  end

endmodule
