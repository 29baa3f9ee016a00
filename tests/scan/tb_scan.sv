`timescale 1ns / 1ps

// Scan shift through every chain of a stitched spdm_top netlist
module tb_scan;
  import scan_chains::*;

  localparam int SHIFT_PERIOD_NS = 10;
  localparam int RANDOM_SHIFTS = 200;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        doe_req_ready;
  logic        doe_rsp_valid;
  logic [31:0] doe_rsp_data;
  logic        doe_rsp_last;
  logic        doe_busy;
  logic        doe_error;
  logic        sha_msg_valid;
  logic [63:0] sha_msg_data;
  logic        sha_msg_first;
  logic        sha_msg_last;
  logic [2:0]  sha_msg_bytes;
  logic [1:0]  sha_msg_kind;
  logic        sha_dig_ready;
  logic        key_ready;
  logic        rng_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // functional inputs rest at 0 while shifting
  spdm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .doe_req_valid  (1'b0),
    .doe_req_ready  (doe_req_ready),
    .doe_req_data   (32'd0),
    .doe_req_last   (1'b0),
    .doe_rsp_valid  (doe_rsp_valid),
    .doe_rsp_ready  (1'b0),
    .doe_rsp_data   (doe_rsp_data),
    .doe_rsp_last   (doe_rsp_last),
    .doe_abort      (1'b0),
    .doe_busy       (doe_busy),
    .doe_error      (doe_error),
    .sha_msg_valid  (sha_msg_valid),
    .sha_msg_ready  (1'b0),
    .sha_msg_data   (sha_msg_data),
    .sha_msg_first  (sha_msg_first),
    .sha_msg_last   (sha_msg_last),
    .sha_msg_bytes  (sha_msg_bytes),
    .sha_msg_kind   (sha_msg_kind),
    .sha_dig_valid  (1'b0),
    .sha_dig_ready  (sha_dig_ready),
    .sha_dig_data   (64'd0),
    .sha_dig_last   (1'b0),
    .key_valid      (1'b0),
    .key_ready      (key_ready),
    .key_data       (64'd0),
    .key_first      (1'b0),
    .key_last       (1'b0),
    .rng_valid      (1'b0),
    .rng_ready      (rng_ready),
    .rng_data       (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int longest;
  int flush_shifts;
  int walk_at;
  int total_shifts;
  int failures;

  // what went in and what came out, by shift
  logic [7:0] shifted_in [];
  logic [7:0] seen_out [];

  // One shift: scan_in is set, then both clocks rise once in the given order, and
  // scan_out is read at the end of the period. After shift n the last flop of a chain of
  // length L holds the bit of shift n + 1 - L.
  task automatic shift(input logic [7:0] value, input logic ring_first, output logic [7:0] observed);
    scan_in = value;
    #1;
    if (ring_first) begin
      ring_clk = 1'b1;
      #2;
      clk = 1'b1;
    end else begin
      clk = 1'b1;
      #2;
      ring_clk = 1'b1;
    end
    #3;
    clk = 1'b0;
    ring_clk = 1'b0;
    #(SHIFT_PERIOD_NS - 7);
    observed = scan_out;
    #1;
  endtask

  task automatic run_pass(input logic ring_first);
    string order;
    order = ring_first ? "ring_clk before clk" : "clk before ring_clk";

    // zeros to flush, a single one, zeros until it has left every chain, then random bits
    for (int step = 0; step < total_shifts; step++) begin
      if (step == walk_at) begin
        shifted_in[step] = 8'hff;
      end else if (step > walk_at + longest + 8) begin
        shifted_in[step] = 8'($urandom());
      end else begin
        shifted_in[step] = 8'h00;
      end
      shift(shifted_in[step], ring_first, seen_out[step]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int mismatches;
      int first_mismatch;
      logic rest;
      rest = INVERTED[chain];

      // The one goes in with shift walk_at and must come out with the shift that makes
      // as many shifts as the chain has flops.
      measured = -1;
      for (int step = walk_at; step < walk_at + longest + 8; step++) begin
        if (measured < 0 && seen_out[step][chain] !== rest) begin
          measured = step - walk_at + 1;
        end
      end

      // every bit, from the end of the flush on
      mismatches = 0;
      first_mismatch = -1;
      for (int step = flush_shifts - 8; step < total_shifts; step++) begin
        if (seen_out[step][chain] !== (shifted_in[step + 1 - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = step;
          end
        end
      end

      $display("SCAN chain %0d, %s: %0d flops, %s, one seen %s, %0d of %0d bits wrong", chain, order,
               LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
               (measured < 0) ? "never" : $sformatf("after %0d shifts", measured), mismatches,
               total_shifts - flush_shifts + 8);
      if (measured != LENGTH[chain] || mismatches != 0) begin
        failures++;
        if (first_mismatch >= 0) begin
          $display("SCAN chain %0d: first wrong bit at shift %0d, %b for %b", chain, first_mismatch,
                   seen_out[first_mismatch][chain],
                   shifted_in[first_mismatch + 1 - LENGTH[chain]][chain] ^ INVERTED[chain]);
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    flush_shifts = longest + 16;
    walk_at = flush_shifts;
    total_shifts = walk_at + longest + 8 + longest + RANDOM_SHIFTS;
    shifted_in = new[total_shifts];
    seen_out = new[total_shifts];

    if (CHAINS != $bits(scan_in)) begin
      $display("SCAN FAIL the netlist has %0d chains for %0d scan inputs", CHAINS, $bits(scan_in));
      $error("chain count");
      $finish;
    end

    // Each pass puts one clock's edge before the other's. A clk flop followed by a ring_clk
    // flop, or the reverse, then passes its bit on within one shift in one of the passes,
    // so a chain that mixes the clocks comes out short.
    #5;
    run_pass(1'b0);
    run_pass(1'b1);

    if (failures != 0) begin
      $display("SCAN FAIL %0d chain passes wrong", failures);
      $error("scan shift");
    end else begin
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, 2 * total_shifts);
    end
    $finish;
  end

endmodule
