// Unit testbench of the point-multiply datapath: loads each case over the access port, runs its program, compares memory and status
module tb_pmul #(
  parameter int ELEMENTS = 2
);

  localparam int RECORD_WORDS = 133;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 4000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pm_cmd_valid = 1'b0;
  logic        pm_cmd_ready;
  logic [3:0]  pm_cmd_prog = 4'd0;
  logic [8:0]  pm_start_step = 9'd0;
  logic        pm_done;
  logic [7:0]  pm_status;
  logic [23:0] pm_cycles;
  logic        fm_req = 1'b0;
  logic        fm_write = 1'b0;
  logic [5:0]  fm_addr = 6'd0;
  logic [63:0] fm_wdata = 64'd0;
  logic        fm_ack;
  logic [63:0] fm_rdata;

  always #1 clk = ~clk;

  spdm_pmul #(
    .MUL_ELEMENTS (ELEMENTS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pm_cmd_valid  (pm_cmd_valid),
    .pm_cmd_ready  (pm_cmd_ready),
    .pm_cmd_prog   (pm_cmd_prog),
    .pm_start_step (pm_start_step),
    .pm_done       (pm_done),
    .pm_status     (pm_status),
    .pm_cycles     (pm_cycles),
    .fm_req        (fm_req),
    .fm_write      (fm_write),
    .fm_addr       (fm_addr),
    .fm_wdata      (fm_wdata),
    .fm_ack        (fm_ack),
    .fm_rdata      (fm_rdata)
  );

  // the unit's own checks, which spdm_top holds
  assert property (@(posedge clk) disable iff (!rst_n) dut.mul_start |-> !dut.mul_busy);
  assert property (@(posedge clk) disable iff (!rst_n) dut.mul_wr_en |-> !dut.add_wr_en && !dut.fm_write_take);
  assert property (@(posedge clk) disable iff (!rst_n)
    !dut.mul_wr_en |-> dut.mul_wr_addr == 6'd0 && dut.mul_wr_data == 64'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    dut.u_addsub.a_capture && dut.u_addsub.a_valid |-> dut.u_addsub.add_step);
  assert property (@(posedge clk) disable iff (!rst_n)
    dut.u_addsub.b_capture && dut.u_addsub.b_valid |-> dut.u_addsub.add_step);
  assert property (@(posedge clk) disable iff (!rst_n)
    dut.u_addsub.state != dut.u_addsub.READ |-> !dut.u_addsub.a_valid && !dut.u_addsub.b_valid);
  assert property (@(posedge dut.u_mul.accumulator_clk) disable iff (!rst_n)
    (|dut.u_mul.element_carry[ELEMENTS-1]) !== 1'b1);

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element_check
    assert property (@(posedge dut.u_mul.accumulator_clk) disable iff (!rst_n)
      ((dut.u_mul.g_element[e].u_pe.st5_low_copy.or() with (item[0]))
       & dut.u_mul.g_element[e].u_pe.st5_sum[64] & dut.u_mul.g_element[e].u_pe.st5_carry[64]) !== 1'b1);
  end

  // multiplier issue interval within a program, from the starts the sequencer gives
  longint cycle = 0;
  longint last_start = -1;
  longint interval_min = 0;
  longint interval_max = 0;
  longint mul_starts = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pm_cmd_valid && pm_cmd_ready) begin
      last_start = -1;
    end
    if (dut.mul_start) begin
      if (last_start >= 0) begin
        if (interval_min == 0 || cycle - last_start < interval_min) begin
          interval_min = cycle - last_start;
        end
        if (cycle - last_start > interval_max) begin
          interval_max = cycle - last_start;
        end
      end
      last_start = cycle;
      mul_starts = mul_starts + 1;
    end
  end

  logic [63:0] vectors [0:MAX_CASES * RECORD_WORDS];

  task automatic access(input logic write, input logic [5:0] address, input logic [63:0] data, output logic [63:0] read);
    @(negedge clk);
    fm_req = 1'b1;
    fm_write = write;
    fm_addr = address;
    fm_wdata = data;
    do begin
      @(posedge clk);
    end while (!fm_ack);
    read = fm_rdata;
    @(negedge clk);
    fm_req = 1'b0;
  endtask

  initial begin
    string path;
    int cases;
    int failures;
    int passes;
    longint group_cycles [int];
    logic [63:0] read;

    failures = 0;
    passes = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", cases, path);
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      int base;
      int errors;
      longint waited;
      logic [63:0] name;
      logic [63:0] program_number;
      logic [63:0] step;
      logic [63:0] status;
      logic [63:0] group;
      longint starts_before;

      base = 1 + c * RECORD_WORDS;
      program_number = vectors[base];
      step = vectors[base + 1];
      status = vectors[base + 2];
      name = vectors[base + 3];
      group = vectors[base + 4];
      errors = 0;

      for (int w = 0; w < 64; w++) begin
        access(1'b1, 6'(w), vectors[base + 5 + w], read);
      end

      @(negedge clk);
      pm_cmd_prog = program_number[3:0];
      pm_start_step = step[8:0];
      pm_cmd_valid = 1'b1;
      do begin
        @(posedge clk);
      end while (!pm_cmd_ready);
      starts_before = mul_starts;
      @(negedge clk);
      pm_cmd_valid = 1'b0;
      waited = 0;
      while (!pm_done && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (!pm_done) begin
        $display("MISS %s: no pm_done after %0d cycles", name, TIMEOUT);
        failures++;
        continue;
      end

      if (pm_status !== status[7:0]) begin
        $display("MISS %s: status %02x, expected %02x", name, pm_status, status[7:0]);
        errors++;
      end
      @(negedge clk);
      for (int w = 0; w < 64; w++) begin
        access(1'b0, 6'(w), 64'd0, read);
        if (read !== vectors[base + 69 + w]) begin
          if (errors < 8) begin
            $display("MISS %s: word %0d is %016x, expected %016x", name, w, read, vectors[base + 69 + w]);
          end
          errors++;
        end
      end

      if (group != 0) begin
        if (group_cycles.exists(int'(group))) begin
          if (group_cycles[int'(group)] != longint'(pm_cycles)) begin
            $display("MISS %s: %0d cycles, earlier case of group %0d took %0d", name, pm_cycles, group, group_cycles[int'(group)]);
            errors++;
          end
        end else begin
          group_cycles[int'(group)] = longint'(pm_cycles);
        end
      end

      $display("CASE %s program %0d step %0d cycles %0d issues %0d %s", name, program_number, step, pm_cycles,
               mul_starts - starts_before, (errors == 0) ? "pass" : "FAIL");
      if (errors == 0) begin
        passes++;
      end else begin
        failures++;
      end
    end

    $display("FIGURE mul_elements %0d", ELEMENTS);
    $display("FIGURE modmul_interval_min %0d", interval_min);
    $display("FIGURE modmul_interval_max %0d", interval_max);
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "point-multiply unit test failed");
    end
    $finish;
  end

endmodule
