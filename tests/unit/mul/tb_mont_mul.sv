// Unit testbench of the Montgomery multiplier
module tb_mont_mul;

  parameter int MUL_ELEMENTS = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        mod_n = 1'b0;
  logic [5:0]  a_addr = '0;
  logic [5:0]  b_addr = '0;
  logic [5:0]  r_addr = '0;
  logic        busy;
  logic        done;
  logic        rd0_en;
  logic [5:0]  rd0_addr;
  logic [63:0] rd0_data;
  logic        rd1_en;
  logic [5:0]  rd1_addr;
  logic [63:0] rd1_data;
  logic        wr_en;
  logic [5:0]  wr_addr;
  logic [63:0] wr_data;

  always #1 clk = ~clk;

  spdm_mont_mul #(
    .MUL_ELEMENTS (MUL_ELEMENTS)
  ) u_mul (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .mod_n    (mod_n),
    .a_addr   (a_addr),
    .b_addr   (b_addr),
    .r_addr   (r_addr),
    .busy     (busy),
    .done     (done),
    .rd0_en   (rd0_en),
    .rd0_addr (rd0_addr),
    .rd0_data (rd0_data),
    .rd1_en   (rd1_en),
    .rd1_addr (rd1_addr),
    .rd1_data (rd1_data),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data)
  );

  // the multiplier's own checks, which spdm_top holds
  assert property (@(posedge u_mul.accumulator_clk) disable iff (!rst_n)
    (|u_mul.element_carry[MUL_ELEMENTS-1]) !== 1'b1);

  for (genvar e = 0; e < MUL_ELEMENTS; e++) begin : g_element_check
    assert property (@(posedge u_mul.accumulator_clk) disable iff (!rst_n)
      ((u_mul.g_element[e].u_pe.st5_low_copy.or() with (item[0]))
       & u_mul.g_element[e].u_pe.st5_sum[64] & u_mul.g_element[e].u_pe.st5_carry[64]) !== 1'b1);
  end

  // Field memory: both macros are written together. In the cycles the multiplier leaves a read
  // port free, the bench reads other words there, as the add/subtract unit does.
  logic        other_read0 = 1'b0;
  logic        other_read1 = 1'b0;
  logic [5:0]  other_addr0 = '0;
  logic [5:0]  other_addr1 = '0;
  logic        load_en = 1'b0;
  logic [5:0]  load_addr = '0;
  logic [63:0] load_data = '0;

  spdm_ram_1r1w_64x64 u_fram0 (
    .clk        (clk),
    .scan_en    (1'b0),
    .read_en    (rd0_en | other_read0),
    .read_addr  (rd0_en ? rd0_addr : other_addr0),
    .read_data  (rd0_data),
    .write_en   (wr_en | load_en),
    .write_addr (wr_en ? wr_addr : load_addr),
    .write_data (wr_en ? wr_data : load_data)
  );

  spdm_ram_1r1w_64x64 u_fram1 (
    .clk        (clk),
    .scan_en    (1'b0),
    .read_en    (rd1_en | other_read1),
    .read_addr  (rd1_en ? rd1_addr : other_addr1),
    .read_data  (rd1_data),
    .write_en   (wr_en | load_en),
    .write_addr (wr_en ? wr_addr : load_addr),
    .write_data (wr_en ? wr_data : load_data)
  );

  // cases and schedule
  typedef struct {
    logic         use_n;
    logic [5:0]   a_addr;
    logic [5:0]   b_addr;
    logic [5:0]   r_addr;
    logic [383:0] a;
    logic [383:0] b;
    logic [383:0] result;
  } case_t;

  typedef struct {
    int    cycle;
    string port;
    string operand;
    int    word;
  } event_t;

  case_t       cases [$];
  event_t      events [$];
  int          done_cycle = -1;
  logic [63:0] shadow [64];
  int          passed = 0;
  int          failed = 0;

  function automatic void miss(input string text);
    $display("MISS %s", text);
  endfunction

  // tallies one test: a case, or one of the reset checks
  function automatic void tally(input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
  endfunction

  task automatic read_files(input string vectors, input string schedule);
    int    file;
    string line;
    int    use_n;
    int    elements;
    int    cycle;
    int    word;
    string port;
    string operand;
    case_t c;
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vectors);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %h %h %h %h %h %h", use_n, c.a_addr, c.b_addr, c.r_addr, c.a, c.b, c.result) != 7) begin
        $fatal(1, "unreadable case line: %s", line);
      end
      c.use_n = use_n[0];
      cases.push_back(c);
    end
    $fclose(file);
    file = $fopen(schedule, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", schedule);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 3 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s %d", elements, cycle, port, operand, word) != 5) begin
        $fatal(1, "unreadable schedule line: %s", line);
      end
      if (elements != MUL_ELEMENTS) begin
        continue;
      end
      if (port == "done") begin
        done_cycle = cycle;
      end else begin
        events.push_back('{cycle, port, operand, word});
      end
    end
    $fclose(file);
    if (cases.size() == 0 || events.size() == 0 || done_cycle < 0) begin
      $fatal(1, "no cases or no schedule for %0d elements", MUL_ELEMENTS);
    end
  endtask

  // writes through the write port while the multiplier is idle
  task automatic load_word(input logic [5:0] addr, input logic [63:0] data);
    @(negedge clk);
    load_en = 1'b1;
    load_addr = addr;
    load_data = data;
    shadow[addr] = data;
    @(negedge clk);
    load_en = 1'b0;
  endtask

  task automatic load_operands(input case_t c);
    for (int w = 0; w < 6; w++) begin
      load_word(c.a_addr + 6'(w), c.a[64*w +: 64]);
      load_word(c.b_addr + 6'(w), c.b[64*w +: 64]);
    end
  endtask

  function automatic logic [5:0] base_of(input case_t c, input string operand);
    if (operand == "a") begin
      return c.a_addr;
    end
    if (operand == "b") begin
      return c.b_addr;
    end
    return c.r_addr;
  endfunction

  // Runs one case from the start pulse: checks every port cycle against the schedule, done,
  // busy and the written words, and returns the cycle count from start to done.
  task automatic run_case(input int number, input case_t c, input bit stray_start, output int cycles);
    bit  seen [$];
    int  cycle;
    bit  ok;
    int  stray_cycle;
    foreach (events[i]) begin
      seen.push_back(1'b0);
    end
    ok = 1'b1;
    stray_cycle = stray_start ? 3 + $urandom_range(0, done_cycle - 6) : -1;
    start = 1'b1;
    mod_n = c.use_n;
    a_addr = c.a_addr;
    b_addr = c.b_addr;
    r_addr = c.r_addr;
    @(negedge clk);
    start = 1'b0;
    mod_n = $urandom_range(0, 1) == 1;
    a_addr = 6'($urandom_range(0, 63));
    b_addr = 6'($urandom_range(0, 63));
    r_addr = 6'($urandom_range(0, 63));
    cycle = 1;
    forever begin
      other_read0 = !rd0_en && $urandom_range(0, 1) == 1;
      other_read1 = !rd1_en && $urandom_range(0, 1) == 1;
      other_addr0 = 6'($urandom_range(0, 63));
      other_addr1 = 6'($urandom_range(0, 63));
      start = cycle == stray_cycle;
      if (!busy) begin
        miss($sformatf("case %0d: busy low in cycle %0d", number, cycle));
        ok = 1'b0;
      end
      foreach (events[i]) begin
        logic enable;
        logic [5:0] address;
        if (events[i].cycle != cycle) begin
          continue;
        end
        if (events[i].port == "rd0") begin
          enable = rd0_en;
          address = rd0_addr;
        end else if (events[i].port == "rd1") begin
          enable = rd1_en;
          address = rd1_addr;
        end else begin
          enable = wr_en;
          address = wr_addr;
          if (enable && wr_data != c.result[64*events[i].word +: 64]) begin
            miss($sformatf("case %0d: word %0d written as %016h, expected %016h", number, events[i].word,
                           wr_data, c.result[64*events[i].word +: 64]));
            ok = 1'b0;
          end
        end
        if (!enable || address != base_of(c, events[i].operand) + 6'(events[i].word)) begin
          miss($sformatf("case %0d: cycle %0d expected %s of %s word %0d, got enable %0b address %0d", number,
                         cycle, events[i].port, events[i].operand, events[i].word, enable, address));
          ok = 1'b0;
        end
        seen[i] = 1'b1;
      end
      if ((rd0_en && !scheduled(cycle, "rd0")) || (rd1_en && !scheduled(cycle, "rd1")) || (wr_en && !scheduled(cycle, "wr"))) begin
        miss($sformatf("case %0d: port used outside the schedule in cycle %0d", number, cycle));
        ok = 1'b0;
      end
      if (done) begin
        break;
      end
      if (cycle > done_cycle + 20) begin
        miss($sformatf("case %0d: no done", number));
        ok = 1'b0;
        break;
      end
      @(negedge clk);
      cycle++;
    end
    start = 1'b0;
    other_read0 = 1'b0;
    other_read1 = 1'b0;
    cycles = cycle;
    if (cycle != done_cycle) begin
      miss($sformatf("case %0d: done in cycle %0d, expected %0d", number, cycle, done_cycle));
      ok = 1'b0;
    end
    foreach (seen[i]) begin
      if (!seen[i]) begin
        ok = 1'b0;
      end
    end
    @(negedge clk);
    if (busy || done) begin
      miss($sformatf("case %0d: busy or done after done", number));
      ok = 1'b0;
    end
    for (int w = 0; w < 6; w++) begin
      shadow[c.r_addr + 6'(w)] = c.result[64*w +: 64];
    end
    for (int i = 0; i < 64; i++) begin
      if (u_fram0.u_macro.mem[i] != shadow[i] || u_fram1.u_macro.mem[i] != shadow[i]) begin
        miss($sformatf("case %0d: memory word %0d is %016h/%016h, expected %016h", number, i,
                       u_fram0.u_macro.mem[i], u_fram1.u_macro.mem[i], shadow[i]));
        ok = 1'b0;
      end
    end
    tally(ok);
  endtask

  function automatic bit scheduled(input int cycle, input string port);
    foreach (events[i]) begin
      if (events[i].cycle == cycle && events[i].port == port) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // stays quiet through a reset in the middle of a multiplication
  task automatic reset_in_flight(input case_t c);
    bit ok;
    ok = 1'b1;
    start = 1'b1;
    mod_n = c.use_n;
    a_addr = c.a_addr;
    b_addr = c.b_addr;
    r_addr = c.r_addr;
    @(negedge clk);
    start = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (busy || done || rd0_en || rd1_en || wr_en) begin
      miss("reset in flight: outputs active during reset");
      ok = 1'b0;
    end
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || rd0_en || rd1_en || wr_en) begin
      miss("reset in flight: outputs active after reset");
      ok = 1'b0;
    end
    tally(ok);
  endtask

  initial begin
    string vectors;
    string schedule;
    int    cycles;
    int    longest;
    int    shortest;
    bit    preloaded;
    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("schedule=%s", schedule)) begin
      $fatal(1, "+vectors= and +schedule= are needed");
    end
    read_files(vectors, schedule);
    repeat (3) @(negedge clk);
    if (busy || done || rd0_en || rd1_en || wr_en) begin
      miss("outputs active during reset");
    end
    tally(!(busy || done || rd0_en || rd1_en || wr_en));
    rst_n = 1'b1;
    for (int i = 0; i < 64; i++) begin
      load_word(6'(i), {$urandom, $urandom});
    end
    longest = 0;
    shortest = 1 << 30;
    preloaded = 1'b0;
    foreach (cases[k]) begin
      bit back_to_back;
      if (!preloaded) begin
        load_operands(cases[k]);
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      // the next case starts in the first idle cycle when its operands can be loaded beforehand
      back_to_back = 1'b0;
      if (k + 1 < cases.size()) begin
        back_to_back = cases[k+1].a_addr != cases[k].r_addr && cases[k+1].b_addr != cases[k].r_addr
                    && cases[k+1].a_addr != cases[k].a_addr && cases[k+1].a_addr != cases[k].b_addr
                    && cases[k+1].b_addr != cases[k].a_addr && cases[k+1].b_addr != cases[k].b_addr;
      end
      if (back_to_back) begin
        load_operands(cases[k+1]);
      end
      preloaded = back_to_back;
      run_case(k, cases[k], k % 5 == 4, cycles);
      longest = cycles > longest ? cycles : longest;
      shortest = cycles < shortest ? cycles : shortest;
    end
    reset_in_flight(cases[0]);
    load_operands(cases[0]);
    run_case(cases.size(), cases[0], 1'b0, cycles);
    $display("CYCLES elements %0d: start to done %0d to %0d, expected %0d", MUL_ELEMENTS, shortest, longest,
             done_cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
