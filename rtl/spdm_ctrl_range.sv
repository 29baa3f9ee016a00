// Word-serial range check of a six-beat scalar, most significant beat first
module spdm_ctrl_range #(
  parameter logic [383:0] BOUND = '0
) (
  input  logic        clk,
  input  logic        step,
  input  logic        first,
  input  logic [2:0]  index,
  input  logic [63:0] beat,
  output logic        below,
  output logic        nonzero
);

  logic [63:0] bound_word;
  logic        equal_so_far;
  logic        less_so_far;
  logic        any_bit;
  logic        equal_in;
  logic        less_in;
  logic        any_in;

  // beat k of the value meets bits 383-64k down of the bound
  always_comb begin
    case (index)
      3'd0:    bound_word = BOUND[383:320];
      3'd1:    bound_word = BOUND[319:256];
      3'd2:    bound_word = BOUND[255:192];
      3'd3:    bound_word = BOUND[191:128];
      3'd4:    bound_word = BOUND[127:64];
      default: bound_word = BOUND[63:0];
    endcase
  end

  assign equal_in = first | equal_so_far;
  assign less_in = ~first & less_so_far;
  assign any_in = ~first & any_bit;

  // every beat takes one step whatever its value, so the check runs in fixed time
  always_ff @(posedge clk) begin
    if (step) begin
      equal_so_far <= equal_in & (beat == bound_word);
      less_so_far <= less_in | (equal_in & (beat < bound_word));
      any_bit <= any_in | (|beat);
    end
  end

  assign below = less_so_far;
  assign nonzero = any_bit;

endmodule
