// While the key is good, its low word is the same whether or not the beat of word 2 is also
// written there. ORDERED = 0 drops the order of the test-key loads.
module keyin_words_check #(
  parameter bit ORDERED = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        key_valid,
  input logic [63:0] key_data,
  input logic        key_first,
  input logic        key_last,
  input logic        hold,
  input logic        clear,
  input logic        test_load,
  input logic [2:0]  test_index,
  input logic [63:0] test_data,
  input logic [2:0]  word_select
);

  logic        key_ready;
  logic [63:0] key_word;
  logic        key_loaded;
  logic        key_good;

  spdm_ctrl_keyin dut (.*);

  // the low key word as written when the case item of word 2 also takes the default's write
  logic [63:0] low_mutant;
  logic        started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (dut.step && (dut.step_index == 3'd2 || dut.step_index >= 3'd5)) begin
      low_mutant <= dut.step_data;
    end
  end

  // The control's test-key job loads words 0 to 5 in order, in the debug state. The vault link
  // is held in that state, which only a reset ends.
  logic [2:0] next_test;
  logic       debug;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_test <= 3'd0;
      debug <= 1'b0;
    end else if (test_load) begin
      next_test <= (test_index == 3'd5) ? 3'd0 : test_index + 3'd1;
      debug <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (low_mutant == dut.key_value[63:0]);
    end
    if (ORDERED && test_load) begin
      assume (test_index == next_test);
    end
    if (test_load || debug) begin
      assume (hold);
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n && key_good) begin
      assert (dut.key_value[63:0] == low_mutant);
    end
  end

endmodule
