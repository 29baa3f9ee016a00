// Operand words of the add/subtract unit: each held word is used before the next one lands, none
// is held outside READ, and the k-th addition of an operation takes a word k and b word k
module addsub_pairs (
  input logic       clk,
  input logic       started,
  input logic       rst_n,
  input logic       in_read,
  input logic       op_begin,
  input logic       a_capture,
  input logic [2:0] a_capture_word,
  input logic       a_valid,
  input logic       b_capture,
  input logic [2:0] b_capture_word,
  input logic       b_valid,
  input logic       add_step
);

  // word index of each held word, and additions so far in this operation
  logic [2:0] a_held_word;
  logic [2:0] b_held_word;
  logic [2:0] additions;

  always_ff @(posedge clk) begin
    if (a_capture) begin
      a_held_word <= a_capture_word;
    end
    if (b_capture) begin
      b_held_word <= b_capture_word;
    end
    if (op_begin) begin
      additions <= 3'd0;
    end else if (add_step) begin
      additions <= additions + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      assert (!(a_capture && a_valid) || add_step);
      assert (!(b_capture && b_valid) || add_step);
      assert (in_read || !a_valid && !b_valid);
      assert (!add_step || a_held_word == additions && b_held_word == additions);
    end
  end

endmodule
