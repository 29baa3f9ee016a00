// Unit testbench of the two-entry register slice: order, no loss, full rate, flush and reset
module tb_skid;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic       rst_n;
  logic       flush;
  logic       in_valid;
  logic       in_ready;
  logic [7:0] in_data;
  logic       out_valid;
  logic       out_ready;
  logic [7:0] out_data;

  spdm_skid #(
    .WIDTH (8)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  int passed = 0;
  int failed = 0;
  int scenario_errors = 0;
  int in_pct = 100;
  int out_pct = 100;
  int moved = 0;
  logic [7:0] sent[$];
  logic [7:0] next_value = 8'd0;

  function automatic void fail(input string message);
    scenario_errors++;
    if (scenario_errors < 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  task automatic scenario_end(input string name);
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, scenario_errors);
    end
    scenario_errors = 0;
  endtask

  // source and sink, both deciding at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      if (in_ready) begin
        fail("in_ready high in reset");
      end
      if (out_valid) begin
        fail("out_valid high in reset");
      end
    end
    if (!in_valid || in_ready) begin
      in_valid = $urandom_range(99) < in_pct;
      in_data = next_value;
    end
    out_ready = $urandom_range(99) < out_pct;
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent.push_back(in_data);
        next_value = next_value + 8'd1;
      end
      if (out_valid && out_ready) begin
        moved++;
        if (sent.size() == 0) begin
          fail("a word came out that was never sent");
        end else if (out_data !== sent.pop_front()) begin
          fail("words out of order or changed");
        end
      end
    end
  end

  // no output may follow an input inside a cycle
  always @(negedge clk) begin
    if (rst_n) begin
      automatic logic [9:0] saved;
      automatic logic [9:0] before_value;
      automatic logic [9:0] noise;
      #2;
      saved = {in_valid, in_data, out_ready};
      before_value = {in_ready, out_valid, out_data};
      noise = 10'($urandom);
      {in_valid, in_data, out_ready} = noise;
      #1;
      if ({in_ready, out_valid, out_data} !== before_value) begin
        fail("an output moved with the inputs inside a cycle");
      end
      {in_valid, in_data, out_ready} = saved;
    end
  end

  initial begin
    rst_n = 1'b0;
    flush = 1'b0;
    in_valid = 1'b0;
    in_data = 8'd0;
    out_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    scenario_end("reset");

    // one word a cycle with no back-pressure
    moved = 0;
    repeat (100) @(negedge clk);
    if (moved < 98) begin
      fail($sformatf("%0d words in 100 cycles", moved));
    end
    scenario_end("full_rate");

    // random valid and ready
    in_pct = 60;
    out_pct = 40;
    repeat (3000) @(negedge clk);
    out_pct = 90;
    repeat (3000) @(negedge clk);
    scenario_end("random_stalls");

    // flush drops what is inside; flush and reset change late in the cycle, after the
    // source and sink have decided, and take effect at the next edge
    out_pct = 0;
    in_pct = 100;
    repeat (5) @(negedge clk);
    #4;
    flush = 1'b1;
    sent.delete();
    @(negedge clk);
    if (out_valid) begin
      fail("out_valid after flush");
    end
    #4;
    flush = 1'b0;
    out_pct = 70;
    repeat (500) @(negedge clk);
    scenario_end("flush");

    // reset in mid-traffic, including its first cycle
    in_pct = 80;
    out_pct = 30;
    repeat (7) @(negedge clk);
    #4;
    rst_n = 1'b0;
    sent.delete();
    #0.5;
    if (in_ready || out_valid) begin
      fail("slice open in the first cycle of reset");
    end
    repeat (3) @(negedge clk);
    #4;
    rst_n = 1'b1;
    in_valid = 1'b0;
    out_pct = 80;
    repeat (500) @(negedge clk);
    scenario_end("reset_mid_traffic");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
