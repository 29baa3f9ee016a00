// Unit testbench of the transcript store: replays an operation list and logs the SHA link
module tb_transcript;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DUT inputs
  logic         rst_n;
  logic         scan_en;
  logic         tr_valid;
  logic [63:0]  tr_data;
  logic [3:0]   tr_bytes;
  logic         tr_cmd_valid;
  logic [2:0]   tr_cmd;
  logic [1:0]   tr_cmd_kind;
  logic         pass_valid;
  logic [63:0]  pass_data;
  logic [2:0]   pass_bytes;
  logic         pass_first;
  logic         pass_last;
  logic [1:0]   pass_kind;
  logic         dig_ack;
  logic         sha_msg_ready;
  logic         sha_dig_valid;
  logic [63:0]  sha_dig_data;
  logic         sha_dig_last;

  // DUT outputs
  logic         tr_ready;
  logic         tr_cmd_ready;
  logic [12:0]  tr_fill;
  logic         pass_ready;
  logic         dig_valid;
  logic [383:0] dig_data;
  logic [383:0] chain_hash;
  logic         chain_hash_valid;
  logic         sha_msg_valid;
  logic [63:0]  sha_msg_data;
  logic         sha_msg_first;
  logic         sha_msg_last;
  logic [2:0]   sha_msg_bytes;
  logic [1:0]   sha_msg_kind;
  logic         sha_dig_ready;

  spdm_transcript dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tr_valid         (tr_valid),
    .tr_ready         (tr_ready),
    .tr_data          (tr_data),
    .tr_bytes         (tr_bytes),
    .tr_cmd_valid     (tr_cmd_valid),
    .tr_cmd_ready     (tr_cmd_ready),
    .tr_cmd           (tr_cmd),
    .tr_cmd_kind      (tr_cmd_kind),
    .tr_fill          (tr_fill),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_data        (pass_data),
    .pass_bytes       (pass_bytes),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_kind        (pass_kind),
    .dig_valid        (dig_valid),
    .dig_data         (dig_data),
    .dig_ack          (dig_ack),
    .chain_hash       (chain_hash),
    .chain_hash_valid (chain_hash_valid),
    .sha_msg_valid    (sha_msg_valid),
    .sha_msg_ready    (sha_msg_ready),
    .sha_msg_data     (sha_msg_data),
    .sha_msg_first    (sha_msg_first),
    .sha_msg_last     (sha_msg_last),
    .sha_msg_bytes    (sha_msg_bytes),
    .sha_msg_kind     (sha_msg_kind),
    .sha_dig_valid    (sha_dig_valid),
    .sha_dig_ready    (sha_dig_ready),
    .sha_dig_data     (sha_dig_data),
    .sha_dig_last     (sha_dig_last)
  );

  int     errors = 0;
  int     dump;
  int     gap_pct = 20;
  int     ready_pct = 70;
  int     sink_quota = -1;
  int     pass_outstanding = 0;
  bit     own_source = 1'b0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Every output must be stable while the inputs change inside a cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      automatic logic [215:0] inputs_saved;
      automatic logic [255:0] noise;
      automatic logic [858:0] outputs_before;
      automatic logic [858:0] outputs_after;
      #2;
      inputs_saved = {scan_en, tr_valid, tr_data, tr_bytes, tr_cmd_valid, tr_cmd, tr_cmd_kind, pass_valid,
                      pass_data, pass_bytes, pass_first, pass_last, pass_kind, dig_ack, sha_msg_ready,
                      sha_dig_valid, sha_dig_data, sha_dig_last};
      outputs_before = {tr_ready, tr_cmd_ready, tr_fill, pass_ready, dig_valid, dig_data, chain_hash,
                        chain_hash_valid, sha_msg_valid, sha_msg_data, sha_msg_first, sha_msg_last,
                        sha_msg_bytes, sha_msg_kind, sha_dig_ready};
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      {scan_en, tr_valid, tr_data, tr_bytes, tr_cmd_valid, tr_cmd, tr_cmd_kind, pass_valid,
       pass_data, pass_bytes, pass_first, pass_last, pass_kind, dig_ack, sha_msg_ready,
       sha_dig_valid, sha_dig_data, sha_dig_last} = noise[215:0];
      #1;
      outputs_after = {tr_ready, tr_cmd_ready, tr_fill, pass_ready, dig_valid, dig_data, chain_hash,
                       chain_hash_valid, sha_msg_valid, sha_msg_data, sha_msg_first, sha_msg_last,
                       sha_msg_bytes, sha_msg_kind, sha_dig_ready};
      if (outputs_after !== outputs_before) begin
        fail("an output moved with the inputs inside a cycle");
      end
      {scan_en, tr_valid, tr_data, tr_bytes, tr_cmd_valid, tr_cmd, tr_cmd_kind, pass_valid,
       pass_data, pass_bytes, pass_first, pass_last, pass_kind, dig_ack, sha_msg_ready,
       sha_dig_valid, sha_dig_data, sha_dig_last} = inputs_saved;
    end
  end

  // SHA message sink: random back-pressure, every beat logged
  always @(negedge clk) begin
    if (!rst_n) begin
      sha_msg_ready = 1'b0;
      if (sha_msg_valid) begin
        fail("sha_msg_valid in reset");
      end
      if (sha_dig_ready) begin
        fail("sha_dig_ready in reset");
      end
    end else begin
      // an idle link shows zeros, so no flag is left unknown after reset
      if (!sha_msg_valid && {sha_msg_data, sha_msg_first, sha_msg_last, sha_msg_bytes, sha_msg_kind} != 71'd0) begin
        fail("sha_msg_* not zero while sha_msg_valid is low");
      end
      sha_msg_ready = ($urandom_range(99) < ready_pct) && sink_quota != 0;
      if (sha_msg_valid && sha_msg_ready) begin
        if (sink_quota > 0) begin
          sink_quota--;
        end
        // beats leave in order, so the next ones after a forwarded beat was taken are its own
        own_source = pass_outstanding == 0;
        if (!own_source) begin
          pass_outstanding--;
        end
        $fdisplay(dump, "M %0d %0d %0d %0d %016h %s", sha_msg_kind, sha_msg_first, sha_msg_last, sha_msg_bytes,
                  sha_msg_data, own_source ? "own" : "pass");
      end
    end
  end

  // ---------------------------------------------------------------- drivers


  // An append or a command returns once it is sure to be taken at the next edge, with its
  // valid still high, so the next append or command can go in the very next cycle and a
  // command can meet an append in the same cycle.
  bit cmd_pending = 1'b0;

  task automatic settle();
    @(negedge clk);
    tr_valid = 1'b0;
    tr_cmd_valid = 1'b0;
    cmd_pending = 1'b0;
  endtask

  task automatic append(input int count, input logic [63:0] word);
    forever begin
      @(negedge clk);
      tr_cmd_valid = 1'b0;
      cmd_pending = 1'b0;
      if ($urandom_range(99) < gap_pct) begin
        tr_valid = 1'b0;
        tr_data = {$urandom, $urandom};
        continue;
      end
      tr_valid = 1'b1;
      tr_data = word;
      tr_bytes = 4'(count);
      if (tr_ready) begin
        break;
      end
    end
  endtask

  task automatic command(input int code, input int kind);
    if (cmd_pending || $urandom_range(99) < 50) begin
      settle();
    end
    forever begin
      if ($urandom_range(99) >= gap_pct) begin
        tr_cmd_valid = 1'b1;
        tr_cmd = 3'(code);
        tr_cmd_kind = 2'(kind);
        if (tr_cmd_ready) begin
          break;
        end
      end else begin
        tr_cmd_valid = 1'b0;
      end
      @(negedge clk);
      tr_valid = 1'b0;
    end
    cmd_pending = 1'b1;
  endtask

  task automatic wait_command_idle();
    int quiet = 0;
    while (quiet < 3) begin
      @(negedge clk);
      quiet = tr_cmd_ready ? quiet + 1 : 0;
    end
  endtask

  task automatic forward(input int kind, input logic [63:0] words[$], input int last_bytes);
    foreach (words[i]) begin
      forever begin
        @(negedge clk);
        if ($urandom_range(99) < gap_pct) begin
          pass_valid = 1'b0;
          continue;
        end
        pass_valid = 1'b1;
        pass_data = words[i];
        pass_first = i == 0;
        pass_last = i == words.size() - 1;
        pass_bytes = (i == words.size() - 1) ? 3'(last_bytes) : 3'd0;
        pass_kind = 2'(kind);
        if (pass_ready) begin
          pass_outstanding++;
          break;
        end
      end
    end
    @(negedge clk);
    pass_valid = 1'b0;
  endtask

  task automatic digest_beats(input logic [63:0] words[$], input int last_at, input bit framed);
    foreach (words[i]) begin
      forever begin
        @(negedge clk);
        if ($urandom_range(99) < gap_pct) begin
          sha_dig_valid = 1'b0;
          continue;
        end
        sha_dig_valid = 1'b1;
        sha_dig_data = words[i];
        sha_dig_last = framed ? (i % 6 == 5) : (i == last_at);
        if (sha_dig_ready) begin
          break;
        end
      end
    end
    @(negedge clk);
    sha_dig_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // idle: no command in flight, nothing waiting on the link, appends landed
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = (tr_cmd_ready && !sha_msg_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic do_reset(input int cycles);
    rst_n = 1'b0;
    tr_valid = 1'b0;
    tr_cmd_valid = 1'b0;
    pass_valid = 1'b0;
    sha_dig_valid = 1'b0;
    dig_ack = 1'b0;
    $fdisplay(dump, "RESET");
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------- operation list

  initial begin
    string ops_path;
    string dump_path;
    string line;
    string name;
    int ops;
    int count;
    int code;
    int kind;
    int beats;
    int last_bytes;
    int last_at;
    int operations;
    int waited;
    logic [63:0] word;
    logic [63:0] words[$];
    logic [63:0] w[6];

    operations = 0;
    if (!$value$plusargs("ops=%s", ops_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("ERROR +ops= and +dump= are needed");
      $finish;
    end
    ops = $fopen(ops_path, "r");
    dump = $fopen(dump_path, "w");
    if (ops == 0 || dump == 0) begin
      $display("ERROR cannot open %s or %s", ops_path, dump_path);
      $finish;
    end

    scan_en = 1'b0;
    tr_valid = 1'b0;
    tr_data = 64'd0;
    tr_bytes = 4'd0;
    tr_cmd_valid = 1'b0;
    tr_cmd = 3'd0;
    tr_cmd_kind = 2'd0;
    pass_valid = 1'b0;
    pass_data = 64'd0;
    pass_bytes = 3'd0;
    pass_first = 1'b0;
    pass_last = 1'b0;
    pass_kind = 2'd0;
    dig_ack = 1'b0;
    sha_dig_valid = 1'b0;
    sha_dig_data = 64'd0;
    sha_dig_last = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fgets(line, ops) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", name));
      operations++;
      gap_pct = (operations / 200) % 2 == 0 ? 20 : 0;
      ready_pct = (operations / 300) % 3 == 0 ? 100 : 60;
      case (name)
        "A": begin
          void'($sscanf(line, "%s %d %h", name, count, word));
          append(count, word);
        end
        "C": begin
          void'($sscanf(line, "%s %d %d", name, code, kind));
          command(code, kind);
        end
        "P": begin
          void'($sscanf(line, "%s %d %d %d", name, kind, beats, last_bytes));
          words.delete();
          for (int b = 0; b < beats; b++) begin
            void'($fgets(line, ops));
            void'($sscanf(line, "%s %h", name, word));
            words.push_back(word);
          end
          settle();
          wait_idle();
          forward(kind, words, last_bytes);
        end
        "G": begin
          void'($sscanf(line, "%s %h %h %h %h %h %h", name, w[0], w[1], w[2], w[3], w[4], w[5]));
          words.delete();
          for (int b = 0; b < 6; b++) begin
            words.push_back(w[b]);
          end
          settle();
          wait_idle();
          digest_beats(words, 5, 1'b0);
        end
        "G2": begin
          void'($sscanf(line, "%s %h %h %h %h %h %h", name, w[0], w[1], w[2], w[3], w[4], w[5]));
          words.delete();
          for (int b = 0; b < 6; b++) begin
            words.push_back(w[b]);
          end
          void'($fgets(line, ops));
          void'($sscanf(line, "%s %h %h %h %h %h %h", name, w[0], w[1], w[2], w[3], w[4], w[5]));
          for (int b = 0; b < 6; b++) begin
            words.push_back(w[b]);
          end
          settle();
          wait_idle();
          // the second digest waits on the port until the first is acknowledged
          fork
            digest_beats(words, 0, 1'b1);
            begin
              for (int d = 0; d < 2; d++) begin
                waited = 0;
                while (!dig_valid && waited < 200) begin
                  @(negedge clk);
                  waited++;
                end
                if (dig_valid) begin
                  $fdisplay(dump, "D %096h", dig_data);
                  repeat ($urandom_range(12)) @(negedge clk);
                  dig_ack = 1'b1;
                  @(negedge clk);
                  dig_ack = 1'b0;
                end else begin
                  $fdisplay(dump, "D none");
                end
              end
            end
          join
        end
        "PC": begin
          // a command taken while a forwarded message is open
          void'($sscanf(line, "%s %d %d %d %d %d", name, kind, beats, last_bytes, code, count));
          words.delete();
          for (int b = 0; b < beats; b++) begin
            void'($fgets(line, ops));
            void'($sscanf(line, "%s %h", name, word));
            words.push_back(word);
          end
          settle();
          wait_idle();
          fork
            forward(kind, words, last_bytes);
            begin
              automatic int taken_before = pass_outstanding;
              while (pass_outstanding == taken_before) begin
                @(negedge clk);
              end
              command(code, count);
            end
          join
        end
        "Q": begin
          // the sink takes this many more beats and then stalls; -1 lifts the limit
          void'($sscanf(line, "%s %d", name, count));
          settle();
          if (count < 0) begin
            sink_quota = -1;
            wait_idle();
          end else begin
            sink_quota = count;
          end
        end
        "X": begin
          void'($sscanf(line, "%s %d %d", name, beats, last_at));
          words.delete();
          for (int b = 0; b < beats; b++) begin
            void'($fgets(line, ops));
            void'($sscanf(line, "%s %h", name, word));
            words.push_back(word);
          end
          settle();
          wait_idle();
          digest_beats(words, last_at, 1'b0);
        end
        "W": begin
          waited = 0;
          settle();
          wait_command_idle();
          while (!dig_valid && waited < 60) begin
            @(negedge clk);
            waited++;
          end
          if (dig_valid) begin
            $fdisplay(dump, "D %096h", dig_data);
            dig_ack = 1'b1;
            @(negedge clk);
            dig_ack = 1'b0;
          end else begin
            $fdisplay(dump, "D none");
          end
        end
        "F": begin
          settle();
          wait_command_idle();
          $fdisplay(dump, "F %0d", tr_fill);
        end
        "H": begin
          settle();
          wait_command_idle();
          if (chain_hash_valid) begin
            $fdisplay(dump, "H 1 %096h", chain_hash);
          end else begin
            $fdisplay(dump, "H 0 none");
          end
        end
        "R": begin
          settle();
          wait_idle();
          do_reset(3);
        end
        "RM": begin
          void'($sscanf(line, "%s %d", name, count));
          settle();
          repeat (count) @(negedge clk);
          do_reset(2);
        end
        default: begin
          fail({"unknown operation ", name});
        end
      endcase
    end
    settle();
    wait_idle();
    $fclose(ops);
    $fclose(dump);
    $display("transcript testbench: %0d operations, %0d errors", operations, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
