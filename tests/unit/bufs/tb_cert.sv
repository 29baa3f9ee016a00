// Unit testbench of the certificate store: every word written and read back, collisions, range
module tb_cert;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        scan_en;
  logic        cs_wr_en;
  logic [9:0]  cs_wr_addr;
  logic [63:0] cs_wr_data;
  logic        cs_rd_en;
  logic [9:0]  cs_rd_addr;
  logic [63:0] cs_rd_data;

  spdm_cert_store dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cs_wr_en   (cs_wr_en),
    .cs_wr_addr (cs_wr_addr),
    .cs_wr_data (cs_wr_data),
    .cs_rd_en   (cs_rd_en),
    .cs_rd_addr (cs_rd_addr),
    .cs_rd_data (cs_rd_data)
  );

  int passed = 0;
  int failed = 0;
  int scenario_errors = 0;
  logic [63:0] image [768];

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

  // read data must not follow the inputs inside a cycle
  always @(negedge clk) begin
    if (rst_n) begin
      automatic logic [86:0] saved;
      automatic logic [95:0] noise;
      automatic logic [63:0] before_value;
      #2;
      saved = {scan_en, cs_wr_en, cs_wr_addr, cs_wr_data, cs_rd_en, cs_rd_addr};
      before_value = cs_rd_data;
      noise = {$urandom, $urandom, $urandom};
      {scan_en, cs_wr_en, cs_wr_addr, cs_wr_data, cs_rd_en, cs_rd_addr} = noise[86:0];
      #1;
      if (cs_rd_data !== before_value) begin
        fail("cs_rd_data moved with the inputs inside a cycle");
      end
      {scan_en, cs_wr_en, cs_wr_addr, cs_wr_data, cs_rd_en, cs_rd_addr} = saved;
    end
  end

  task automatic write_word(input int address, input logic [63:0] value);
    @(negedge clk);
    cs_rd_en = 1'b0;
    cs_wr_en = 1'b1;
    cs_wr_addr = 10'(address);
    cs_wr_data = value;
    @(negedge clk);
    cs_wr_en = 1'b0;
  endtask

  task automatic check_read(input int address, input logic [63:0] expected);
    @(negedge clk);
    cs_wr_en = 1'b0;
    cs_rd_en = 1'b1;
    cs_rd_addr = 10'(address);
    @(negedge clk);
    cs_rd_en = 1'b0;
    if (cs_rd_data !== expected) begin
      fail($sformatf("word %0d reads %h, expected %h", address, cs_rd_data, expected));
    end
  endtask

  initial begin
    scan_en = 1'b0;
    cs_wr_en = 1'b0;
    cs_wr_addr = 10'd0;
    cs_wr_data = 64'd0;
    cs_rd_en = 1'b0;
    cs_rd_addr = 10'd0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    if (cs_rd_data !== 64'd0) begin
      fail("read data unknown after reset");
    end
    scenario_end("reset");

    // every word, in a shuffled order, read back in another
    for (int i = 0; i < 768; i++) begin
      image[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 768; i++) begin
      write_word((i * 389) % 768, image[(i * 389) % 768]);
    end
    for (int i = 0; i < 768; i++) begin
      check_read((i * 211 + 5) % 768, image[(i * 211 + 5) % 768]);
    end
    scenario_end("all_words");

    // back-to-back reads, one a cycle, across the three macros
    @(negedge clk);
    for (int i = 0; i < 64; i++) begin
      automatic int address = (i * 97 + 250) % 768;
      cs_rd_en = 1'b1;
      cs_rd_addr = 10'(address);
      @(negedge clk);
      if (cs_rd_data !== image[address]) begin
        fail($sformatf("streamed read %0d wrong", i));
      end
    end
    cs_rd_en = 1'b0;
    scenario_end("reads_every_cycle");

    // a write and a read in one cycle: the write is done, the read is not
    check_read(10, image[10]);
    @(negedge clk);
    cs_wr_en = 1'b1;
    cs_wr_addr = 10'd600;
    cs_wr_data = 64'h0123_4567_89AB_CDEF;
    cs_rd_en = 1'b1;
    cs_rd_addr = 10'd300;
    @(negedge clk);
    cs_wr_en = 1'b0;
    cs_rd_en = 1'b0;
    if (cs_rd_data !== image[10]) begin
      fail("a read in the cycle of a write changed the read data");
    end
    image[600] = 64'h0123_4567_89AB_CDEF;
    check_read(600, image[600]);
    check_read(300, image[300]);
    scenario_end("write_wins_over_read");

    // addresses 768 and up: writes are dropped, reads return 0
    write_word(768, 64'hDEAD_BEEF_DEAD_BEEF);
    write_word(1023, 64'hDEAD_BEEF_DEAD_BEEF);
    check_read(800, 64'd0);
    for (int i = 0; i < 768; i += 37) begin
      check_read(i, image[i]);
    end
    check_read(767, image[767]);
    check_read(0, image[0]);
    check_read(255, image[255]);
    check_read(256, image[256]);
    check_read(512, image[512]);
    scenario_end("out_of_range");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
