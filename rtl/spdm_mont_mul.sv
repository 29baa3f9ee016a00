// Word-serial Montgomery multiplier, r = a * b * 2^-384 mod m for the P-384 prime p or group order n.
// For each 32-bit digit a(i) the elements add a(i)*b(j) over their own digit positions j into one
// carry-save accumulator, then q(i)*m(j) once the quotient digit has come round its own stages, and the
// accumulator drops its low digit. Two passes over the final value compare it with m and write it back reduced.
module spdm_mont_mul #(
  parameter int MUL_ELEMENTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        mod_n,
  input  logic [5:0]  a_addr,
  input  logic [5:0]  b_addr,
  input  logic [5:0]  r_addr,
  output logic        busy,
  output logic        done,
  output logic        rd0_en,
  output logic [5:0]  rd0_addr,
  input  logic [63:0] rd0_data,
  output logic        rd1_en,
  output logic [5:0]  rd1_addr,
  input  logic [63:0] rd1_data,
  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [63:0] wr_data
);

  import spdm_pkg::*;

  if (MUL_ELEMENTS < 1 || MUL_ELEMENTS > 3) begin : g_elements_check
    $error("MUL_ELEMENTS must be 1, 2 or 3");
  end

  localparam int ELEMENTS = MUL_ELEMENTS;
  localparam int DIGITS = 12 / ELEMENTS;
  localparam int FRAME = (ELEMENTS == 3) ? 8 : 2 * DIGITS;

  // cycle counts since start: first partial-product cycle, last accumulate, final passes
  localparam int FIRST = (ELEMENTS == 3) ? 6 : 5;
  localparam int PRODUCTS = (ELEMENTS == 3) ? 98 : 12 * FRAME;
  localparam int ACC_FIRST = 7;
  localparam int ACC_LAST = FIRST + PRODUCTS + 2;
  localparam int FINAL = ACC_LAST + 1;
  localparam int WRITE_FIRST = FINAL + 7;
  localparam int DONE_COUNT = FINAL + 13;
  localparam int SLOT_START = FRAME + 4 - FIRST;

  // accumulator: 13 digits and 3 bits above them; the top element owns the bits above 384
  localparam int ACC_BITS = 419;
  localparam int TOP_BITS = ACC_BITS - 384;

  // b is read once, in an order that gives the first frame its digits in time
  function automatic int b_read_count(input int word);
    if (ELEMENTS == 1) begin
      return word + 1;
    end
    if (ELEMENTS == 2) begin
      case (word)
        0: return 1;
        1: return 2;
        2: return 4;
        3: return 1;
        4: return 3;
        default: return 5;
      endcase
    end
    case (word)
      0: return 1;
      1: return 2;
      2: return 1;
      3: return 3;
      4: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic bit b_read_on_port1(input int word);
    if (ELEMENTS == 2) begin
      return word == 3;
    end
    if (ELEMENTS == 3) begin
      return word == 1 || word == 2;
    end
    return 1'b0;
  endfunction

  // Every product adds 2^64 above itself, so the accumulator carries a known bias. It is 2 at
  // every digit from 2 to 13 of each frame, shifted down with the frame.
  function automatic logic [384:0] final_bias();
    logic [447:0] bias;
    bias = '0;
    for (int frame = 0; frame < 12; frame++) begin
      for (int position = 2; position < 14; position++) begin
        bias = bias + (448'd2 << (32 * position));
      end
      bias = bias >> 32;
    end
    return bias[384:0];
  endfunction

  // low digit of the bias in frame i: 2(i-1), and 0 in frame 0
  function automatic logic [31:0] bias_digit(input int frame);
    return (frame < 1) ? 32'd0 : 32'(2 * frame - 2);
  endfunction

  // q(i) = (t - bias digit) * n' with n' as 2^0 + 2^2 + 2^6 - 2^10 - 2^13 + 2^20 + 2^23 + 2^27 - 2^29,
  // where t already holds the dropped digit's carry; the three negative rows are inverted, and their
  // +1s go into this constant
  function automatic logic [511:0] quotient_constants(input bit use_n);
    logic [511:0] table_value;
    for (int frame = 0; frame < 16; frame++) begin
      if (use_n) begin
        table_value[32*frame +: 32] = 32'h2000_2400 - bias_digit(frame) * N_PRIME_N;
      end else begin
        table_value[32*frame +: 32] = 32'd0 - bias_digit(frame);
      end
    end
    return table_value;
  endfunction

  localparam logic [511:0] QUOTIENT_P = quotient_constants(1'b0);
  localparam logic [511:0] QUOTIENT_N = quotient_constants(1'b1);

  // final passes add -bias, and 2^384 - m when the value is to be compared or reduced
  localparam logic [384:0] BIAS = final_bias();
  localparam logic [384:0] PASS_PLAIN = 385'd0 - BIAS;
  localparam logic [384:0] PASS_P = PASS_PLAIN + ((385'd1 << 384) - {1'b0, P384_P});
  localparam logic [384:0] PASS_N = PASS_PLAIN + ((385'd1 << 384) - {1'b0, P384_N});

  // Sklansky prefix adder, 64 bits with carry in and out
  function automatic logic [64:0] prefix_add(input logic [63:0] a, input logic [63:0] b, input logic carry);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    logic [63:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> level) & 1) == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
        end
      end
    end
    return {generate_bits[63], half_sum ^ {generate_bits[62:0], carry}};
  endfunction

  function automatic logic [31:0] csa32(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                        output logic [31:0] carry);
    carry = {((a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0])), 1'b0};
    return a ^ b ^ c;
  endfunction

  // control, on the free-running clock
  logic       start_accept;
  logic [8:0] count;
  logic [8:0] next_count;

  assign start_accept = start & ~busy;

  always_comb begin
    if (start_accept) begin
      next_count = 9'd1;
    end else if (busy && count != 9'(DONE_COUNT)) begin
      next_count = count + 9'd1;
    end else begin
      next_count = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 9'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      count <= next_count;
      busy <= next_count != 9'd0;
      done <= next_count == 9'(DONE_COUNT);
    end
  end

  // operands held from start
  logic        mod_n_held;
  logic [15:0] quotient_modulus_copy;
  logic [3:0]  issue_modulus_copy;
  logic [3:0]  final_modulus_copy;
  logic [5:0]  a_base;
  logic [5:0]  b_base;
  logic [5:0]  r_base;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      mod_n_held <= mod_n;
      quotient_modulus_copy <= {16{mod_n}};
      issue_modulus_copy <= {4{mod_n}};
      final_modulus_copy <= {4{mod_n}};
      a_base <= a_addr;
      b_base <= b_addr;
      r_base <= r_addr;
    end
  end

  // Frame and slot of the product whose operands enter st1 in the next cycle. Frame index 0 is the
  // fill before the first product, where the accumulator is cleared; the index stops at 15.
  logic [3:0]           frame_index;
  logic [4:0]           slot;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      frame_index <= 4'd0;
      slot <= 5'(SLOT_START);
    end else if (busy && frame_index != 4'd15) begin
      if (slot == 5'(FRAME - 1)) begin
        slot <= '0;
        frame_index <= frame_index + 4'd1;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  logic              slot_valid;
  logic              slot_ab;
  logic [3:0]        slot_digit;
  logic [3:0]        slot_place;
  logic              slot_shift;
  logic              slot_stq;
  logic              slot_keep;
  logic [3:0]        slot_frame;

  always_comb begin
    int f;
    int s;
    f = int'(frame_index);
    s = int'(slot);
    slot_valid = 1'b0;
    slot_ab = 1'b0;
    slot_digit = '0;
    slot_place = '0;
    slot_shift = 1'b0;
    slot_stq = 1'b0;
    slot_keep = f != 0;
    slot_frame = 4'(f - 1);
    if (ELEMENTS == 3) begin
      // slots 0-3 a(i)*b, 4-5 q(i-1)*m(j >= 2) one digit down, 6-7 q(i)*m(j < 2)
      if (f >= 1 && f <= 12) begin
        if (s < 4) begin
          slot_valid = 1'b1;
          slot_ab = 1'b1;
          slot_digit = 4'(s);
          slot_place = 4'(s);
          slot_shift = s == 0 && f >= 2;
          slot_stq = s == 0;
        end else if (s < 6) begin
          slot_valid = f >= 2;
          slot_digit = 4'(s - 2);
          slot_place = 4'(s - 3);
        end else begin
          slot_valid = 1'b1;
          slot_digit = 4'(s - 6);
          slot_place = 4'(s - 6);
        end
      end else if (f == 13 && s < 2) begin
        slot_valid = 1'b1;
        slot_digit = 4'(s + 2);
        slot_place = 4'(s + 1);
        slot_shift = s == 0;
      end
    end else begin
      // slots 0 to DIGITS-1 a(i)*b, then q(i)*m; the last product also drops the low digit
      if (f >= 1 && f <= 12) begin
        slot_valid = 1'b1;
        if (s < DIGITS) begin
          slot_ab = 1'b1;
          slot_digit = 4'(s);
          slot_place = 4'(s);
          slot_shift = s == 0 && f >= 2;
          slot_stq = s == 0;
        end else begin
          slot_digit = 4'(s - DIGITS);
          slot_place = 4'(s - DIGITS);
        end
        if (f == 12 && s == FRAME - 1) begin
          slot_place = 4'(DIGITS - 2);
          slot_shift = 1'b1;
          slot_frame = 4'd12;
        end
      end
    end
    // the accumulator either keeps its digits or drops the low one
    if (slot_shift) begin
      slot_keep = 1'b0;
    end
  end

  // port schedule
  logic       a_read_next;
  logic       b_read0_next;
  logic       b_read1_next;
  logic [2:0] b_word0_next;
  logic [2:0] b_word1_next;
  logic [5:0] b_address;
  logic       rd1_a;
  logic       rd1_odd;
  logic       write_next;

  assign a_read_next = busy && slot == 5'(FRAME - 1) && frame_index <= 4'd11;
  assign b_address = start_accept ? b_addr : b_base;
  assign write_next = next_count >= 9'(WRITE_FIRST) && next_count < 9'(WRITE_FIRST + 6);

  always_comb begin
    b_read0_next = 1'b0;
    b_read1_next = 1'b0;
    b_word0_next = '0;
    b_word1_next = '0;
    for (int w = 0; w < 6; w++) begin
      if (next_count == 9'(b_read_count(w))) begin
        if (b_read_on_port1(w)) begin
          b_read1_next = 1'b1;
          b_word1_next = 3'(w);
        end else begin
          b_read0_next = 1'b1;
          b_word0_next = 3'(w);
        end
      end
    end
  end

  // The write port's data and address are zero outside write cycles, so the
  // field-memory port can merge its sources with an OR. The enable is held in
  // copies of at most 16 loads each for that gating.
  logic [4:0]  wr_enable_copy;
  logic [5:0]  write_addr;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd0_en <= 1'b0;
      rd1_en <= 1'b0;
      wr_en <= 1'b0;
      wr_enable_copy <= '0;
    end else begin
      rd0_en <= b_read0_next;
      rd1_en <= b_read1_next | a_read_next;
      wr_en <= write_next;
      wr_enable_copy <= {5{write_next}};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_write_gate
    assign wr_data[16*q +: 16] = write_word[16*q +: 16] & {16{wr_enable_copy[q]}};
  end
  assign wr_addr = write_addr & {6{wr_enable_copy[4]}};

  always_ff @(posedge clk) begin
    rd0_addr <= b_address + 6'(b_word0_next);
    rd1_addr <= a_read_next ? a_base + 6'(frame_index[3:1]) : b_address + 6'(b_word1_next);
    rd1_a <= a_read_next;
    rd1_odd <= frame_index[0];
    write_addr <= r_base + 6'(next_count - 9'(WRITE_FIRST));
  end

  // clock enables
  logic       pipeline_enable;
  logic       accumulator_enable;
  logic       operand_enable;
  logic       quotient1_enable;
  logic       quotient2_enable;
  logic [5:0] b_word_enable;
  logic [7:0] a_odd_copy;
  logic       st4_stq;
  logic       st5_stq;

  assign pipeline_enable = busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_enable <= 1'b0;
      operand_enable <= 1'b0;
      quotient1_enable <= 1'b0;
      quotient2_enable <= 1'b0;
      b_word_enable <= '0;
    end else begin
      accumulator_enable <= next_count >= 9'(ACC_FIRST) && next_count <= 9'(ACC_LAST);
      operand_enable <= rd1_en & rd1_a;
      // st4 and st5 hold records of this run from cycles 6 and 7 on, unknown before the first run
      quotient1_enable <= count >= 9'd6 && st4_stq;
      quotient2_enable <= count >= 9'd7 && st5_stq;
      for (int w = 0; w < 6; w++) begin
        b_word_enable[w] <= busy && count == 9'(b_read_count(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    a_odd_copy <= {8{rd1_odd}};
  end

  logic pipeline_clk;
  logic accumulator_clk;
  logic operand_clk;
  logic quotient1_clk;
  logic quotient2_clk;

  spdm_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  spdm_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  spdm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  spdm_clock_gate u_quotient1_gate (
    .clk         (clk),
    .enable      (quotient1_enable),
    .test_enable (scan_en),
    .gated_clk   (quotient1_clk)
  );

  spdm_clock_gate u_quotient2_gate (
    .clk         (clk),
    .enable      (quotient2_enable),
    .test_enable (scan_en),
    .gated_clk   (quotient2_clk)
  );

  // b operand, one word register each with its own load clock
  logic [31:0] b_digit [12];

  for (genvar w = 0; w < 6; w++) begin : g_b_word
    logic        b_word_clk;
    logic [63:0] b_word;

    spdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (b_word_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (b_word_clk)
    );

    always_ff @(posedge b_word_clk) begin
      b_word <= b_read_on_port1(w) ? rd1_data : rd0_data;
    end

    assign b_digit[2*w] = b_word[31:0];
    assign b_digit[2*w+1] = b_word[63:32];
  end

  // st1 of a: digit select from the read word
  logic [31:0] st1_a;

  always_ff @(posedge operand_clk) begin
    for (int b = 0; b < 32; b++) begin
      st1_a[b] <= a_odd_copy[b/4] ? rd1_data[32+b] : rd1_data[b];
    end
  end

  // issue stage: operand selects for every element, b in a copy per byte and the constants per half
  logic [DIGITS-1:0] issue_b_select_copy [ELEMENTS][4];
  logic [DIGITS-1:0] issue_p_select_copy [ELEMENTS][2];
  logic [DIGITS-1:0] issue_n_select_copy [ELEMENTS][2];
  logic              issue_use_a;
  logic [DIGITS-1:0] issue_position;
  logic              issue_keep;
  logic              issue_shift;
  logic              issue_stq;
  logic [3:0]        issue_frame;

  always_ff @(posedge pipeline_clk) begin
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int x = 0; x < DIGITS; x++) begin
        for (int q = 0; q < 4; q++) begin
          issue_b_select_copy[e][q][x] <= slot_valid && slot_ab && int'(slot_digit) == x;
        end
        for (int h = 0; h < 2; h++) begin
          issue_p_select_copy[e][h][x] <= slot_valid && !slot_ab && int'(slot_digit) == x && !issue_modulus_copy[2*h];
          issue_n_select_copy[e][h][x] <= slot_valid && !slot_ab && int'(slot_digit) == x && issue_modulus_copy[2*h+1];
        end
      end
    end
    issue_use_a <= slot_ab;
    for (int x = 0; x < DIGITS; x++) begin
      issue_position[x] <= slot_valid && int'(slot_place) == x;
    end
    issue_keep <= slot_keep;
    issue_shift <= slot_shift;
    issue_stq <= slot_stq;
    issue_frame <= slot_frame;
  end

  logic [31:0] operand [ELEMENTS];

  always_comb begin
    for (int e = 0; e < ELEMENTS; e++) begin
      operand[e] = '0;
      for (int x = 0; x < DIGITS; x++) begin
        for (int q = 0; q < 4; q++) begin
          operand[e][8*q +: 8] = operand[e][8*q +: 8]
                               | ({8{issue_b_select_copy[e][q][x]}} & b_digit[DIGITS*e+x][8*q +: 8]);
        end
        for (int h = 0; h < 2; h++) begin
          operand[e][16*h +: 16] = operand[e][16*h +: 16]
                                 | ({16{issue_p_select_copy[e][h][x]}} & P384_P[32*(DIGITS*e+x) + 16*h +: 16])
                                 | ({16{issue_n_select_copy[e][h][x]}} & P384_N[32*(DIGITS*e+x) + 16*h +: 16]);
        end
      end
    end
  end

  // accumulate control down to st3, where the elements take it
  logic [7:0]        st1_use_a_copy;
  logic [DIGITS-1:0] st1_position;
  logic              st1_keep;
  logic              st1_shift;
  logic              st1_stq;
  logic [3:0]        st1_frame;
  logic [DIGITS-1:0] st2_position;
  logic              st2_keep;
  logic              st2_shift;
  logic              st2_stq;
  logic [3:0]        st2_frame;
  logic [DIGITS-1:0] st3_position;
  logic              st3_keep;
  logic              st3_shift;
  logic              st3_stq;
  logic [3:0]        st3_frame;
  logic [3:0]        st4_frame;
  logic [3:0]        st5_frame;

  always_ff @(posedge pipeline_clk) begin
    st1_use_a_copy <= {8{issue_use_a}};
    st1_position <= issue_position;
    st1_keep <= issue_keep;
    st1_shift <= issue_shift;
    st1_stq <= issue_stq;
    st1_frame <= issue_frame;
    st2_position <= st1_position;
    st2_keep <= st1_keep;
    st2_shift <= st1_shift;
    st2_stq <= st1_stq;
    st2_frame <= st1_frame;
    st3_position <= st2_position;
    st3_keep <= st2_keep;
    st3_shift <= st2_shift;
    st3_stq <= st2_stq;
    st3_frame <= st2_frame;
    st4_stq <= st3_stq;
    st4_frame <= st3_frame;
    st5_stq <= st4_stq;
    st5_frame <= st4_frame;
  end

  // elements and the accumulator they share
  logic [ACC_BITS-1:0] acc_sum;
  logic [ACC_BITS-1:0] acc_carry;
  logic [63:0]         product_sum [ELEMENTS];
  logic [63:0]         product_carry [ELEMENTS];
  // The last element places its own product top; with a single element nothing else reads it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                product_top [ELEMENTS];
  /* verilator lint_on UNUSEDSIGNAL */
  // Only the lowest element finds the dropped digit's carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                element_drop [ELEMENTS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          element_carry [ELEMENTS];
  logic [31:0]         digit_next;
  logic                drop_carry;

  assign drop_carry = element_drop[0];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    localparam int BASE = 32 * DIGITS * e;
    localparam int LAST = (e == ELEMENTS - 1) ? 1 : 0;
    localparam int WIDTH = 32 * DIGITS + LAST * TOP_BITS;

    logic [31:0] shift_sum;
    logic [31:0] shift_carry;
    logic [1:0]  carry_in;
    logic [31:0] prev_high_sum;
    logic [31:0] prev_high_carry;
    logic        prev_top;

    if (LAST == 1) begin : g_top
      assign shift_sum = '0;
      assign shift_carry = '0;
    end else begin : g_inner
      assign shift_sum = acc_sum[BASE+WIDTH +: 32];
      assign shift_carry = acc_carry[BASE+WIDTH +: 32];
    end

    if (e == 0) begin : g_low
      assign carry_in = {drop_carry, 1'b0};
      assign prev_high_sum = '0;
      assign prev_high_carry = '0;
      assign prev_top = 1'b0;
    end else begin : g_chain
      assign carry_in = element_carry[e-1];
      assign prev_high_sum = product_sum[e-1][63:32];
      assign prev_high_carry = product_carry[e-1][63:32];
      assign prev_top = product_top[e-1];
    end

    spdm_mul_pe #(
      .DIGITS   (DIGITS),
      .TOP_BITS (LAST * TOP_BITS),
      .LOWEST   (e == 0)
    ) u_pe (
      .clk             (pipeline_clk),
      .acc_clk         (accumulator_clk),
      .operand         (operand[e]),
      .digit           (digit_next),
      .st3_position    (st3_position),
      .st3_keep        (st3_keep),
      .st3_shift       (st3_shift),
      .shift_sum       (shift_sum),
      .shift_carry     (shift_carry),
      .carry_in        (carry_in),
      .prev_high_sum   (prev_high_sum),
      .prev_high_carry (prev_high_carry),
      .prev_top        (prev_top),
      .product_sum     (product_sum[e]),
      .product_carry   (product_carry[e]),
      .product_top     (product_top[e]),
      .carry_out       (element_carry[e]),
      .drop_carry      (element_drop[e]),
      .acc_sum         (acc_sum[BASE +: WIDTH]),
      .acc_carry       (acc_carry[BASE +: WIDTH])
    );
  end

  // stq1: the new low digit, the dropped digit's carry included. The adders of stq1 and st2 are kept
  // as written: synthesis would otherwise trade each stage's spare time for a ripple chain and leave
  // the quotient stages well behind the others after placement.
  logic [31:0] stq1_value_copy [2];
  logic [3:0]  stq1_frame_copy [4];
  logic [31:0] low_sum1;
  logic [31:0] low_carry1;
  logic [31:0] low_sum2;
  logic [31:0] low_carry2;
  logic [31:0] low_addend;
  logic [31:0] low_half;
  (* keep *) logic [30:0] low_generate [6];
  (* keep *) logic [30:0] low_propagate [5];
  logic [31:0] low_total;

  // Kogge-Stone tree over bits 0 to 30, so that no node drives more than two others. A group that
  // starts at bit 0 needs no propagate term, so that one keeps the value of the level below, which
  // nothing reads.
  always_comb begin
    low_sum1 = csa32(acc_sum[63:32], acc_carry[63:32], product_sum[0][31:0], low_carry1);
    low_sum2 = csa32(low_sum1, low_carry1, product_carry[0][31:0], low_carry2);
    low_addend = low_carry2 | 32'(drop_carry);
    low_half = low_sum2 ^ low_addend;
    low_generate[0] = low_sum2[30:0] & low_addend[30:0];
    low_propagate[0] = low_half[30:0];
    for (int level = 0; level < 5; level++) begin
      low_generate[level+1] = low_generate[level];
      if (level < 4) begin
        low_propagate[level+1] = low_propagate[level];
      end
      for (int i = 1 << level; i < 31; i++) begin
        low_generate[level+1][i] = low_generate[level][i]
                                 | (low_propagate[level][i] & low_generate[level][i-(1<<level)]);
        if (level < 4 && i >= (2 << level)) begin
          low_propagate[level+1][i] = low_propagate[level][i] & low_propagate[level][i-(1<<level)];
        end
      end
    end
    low_total = low_half ^ {low_generate[5], 1'b0};
  end

  always_ff @(posedge quotient1_clk) begin
    stq1_value_copy[0] <= low_total;
    stq1_value_copy[1] <= low_total;
    for (int c = 0; c < 4; c++) begin
      stq1_frame_copy[c] <= st5_frame;
    end
  end

  // stq2: times n' as nine shifted rows and the frame's constant, or plus the constant for p. The
  // constant comes from a table of the frame, as deep as four levels of the tree, so it joins last,
  // and the two rows before it are kept so that synthesis does not move it up the tree.
  logic [31:0] n_rows [9];
  logic [31:0] n_constant;
  logic [31:0] n_sum [8];
  logic [31:0] n_carry [8];
  (* keep *) logic [31:0] n_product_sum;
  (* keep *) logic [31:0] n_product_carry;
  logic [31:0] p_constant;

  always_comb begin
    n_rows[0] = stq1_value_copy[0];
    n_rows[1] = stq1_value_copy[0] << 2;
    n_rows[2] = stq1_value_copy[0] << 6;
    n_rows[3] = ~stq1_value_copy[0] << 10;
    n_rows[4] = ~stq1_value_copy[0] << 13;
    n_rows[5] = stq1_value_copy[1] << 20;
    n_rows[6] = stq1_value_copy[1] << 23;
    n_rows[7] = stq1_value_copy[1] << 27;
    n_rows[8] = ~stq1_value_copy[1] << 29;
    n_constant = {QUOTIENT_N[32*stq1_frame_copy[2] + 22 +: 10],
                  QUOTIENT_N[32*stq1_frame_copy[1] + 11 +: 11],
                  QUOTIENT_N[32*stq1_frame_copy[0] +: 11]};
    n_sum[0] = csa32(n_rows[0], n_rows[1], n_rows[2], n_carry[0]);
    n_sum[1] = csa32(n_rows[3], n_rows[4], n_rows[5], n_carry[1]);
    n_sum[2] = csa32(n_rows[6], n_rows[7], n_rows[8], n_carry[2]);
    n_sum[3] = csa32(n_sum[0], n_carry[0], n_sum[1], n_carry[3]);
    n_sum[4] = csa32(n_carry[1], n_sum[2], n_carry[2], n_carry[4]);
    n_sum[5] = csa32(n_sum[3], n_carry[3], n_sum[4], n_carry[5]);
    n_sum[6] = csa32(n_sum[5], n_carry[5], n_carry[4], n_carry[6]);
    n_product_sum = n_sum[6];
    n_product_carry = n_carry[6];
    n_sum[7] = csa32(n_product_sum, n_product_carry, n_constant, n_carry[7]);
    p_constant = QUOTIENT_P[32*stq1_frame_copy[3] +: 32];
  end

  // The bias digits are even, so p's constant has bit 0 clear and fits the carry row.
  logic [31:0] stq2_sum;
  logic [31:1] stq2_carry;

  always_ff @(posedge quotient2_clk) begin
    for (int b = 0; b < 32; b++) begin
      stq2_sum[b] <= quotient_modulus_copy[b/2] ? n_sum[7][b] : stq1_value_copy[1][b];
    end
    for (int b = 1; b < 32; b++) begin
      stq2_carry[b] <= quotient_modulus_copy[b/2] ? n_carry[7][b] : p_constant[b];
    end
  end

  // st2 input: a(i) during a*b slots, otherwise the quotient digit from a Brent-Kung tree over bits
  // 0 to 30, since nothing needs the carry out of bit 31.
  logic [31:0] quotient_addend;
  logic [31:0] quotient_half;
  (* keep *) logic [30:0] quotient_generate [9];
  (* keep *) logic [30:0] quotient_propagate [4];
  logic [31:0] quotient_digit;

  always_comb begin
    quotient_addend = {stq2_carry, 1'b0};
    quotient_half = stq2_sum ^ quotient_addend;
    quotient_generate[0] = stq2_sum[30:0] & quotient_addend[30:0];
    quotient_propagate[0] = quotient_half[30:0];

    // up the tree: groups of 2^(level+1) bits
    for (int level = 0; level < 4; level++) begin
      quotient_generate[level+1] = quotient_generate[level];
      if (level < 3) begin
        quotient_propagate[level+1] = quotient_propagate[level];
      end
      for (int i = (2 << level) - 1; i < 31; i += 2 << level) begin
        quotient_generate[level+1][i] = quotient_generate[level][i]
                                      | (quotient_propagate[level][i] & quotient_generate[level][i-(1<<level)]);
        if (level < 3 && i >= (2 << level)) begin
          quotient_propagate[level+1][i] = quotient_propagate[level][i] & quotient_propagate[level][i-(1<<level)];
        end
      end
    end

    // down the tree: the prefixes that fall between those groups
    for (int level = 3; level >= 0; level--) begin
      quotient_generate[8-level] = quotient_generate[7-level];
      for (int i = (3 << level) - 1; i < 31; i += 2 << level) begin
        quotient_generate[8-level][i] = quotient_generate[7-level][i]
                                      | (quotient_propagate[level][i] & quotient_generate[7-level][i-(1<<level)]);
      end
    end
    quotient_digit = quotient_half ^ {quotient_generate[8], 1'b0};
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      digit_next[b] = st1_use_a_copy[b/4] ? st1_a[b] : quotient_digit[b];
    end
  end

  // Final passes over the frozen accumulator, one word a cycle: the first adds the pass-1 constant
  // and keeps only the carries into bit 384 (greater or equal), the second adds the chosen constant.
  logic       final_window;
  logic [3:0] final_step;
  logic [2:0] final_word;

  always_comb begin
    final_window = next_count >= 9'(FINAL) && next_count < 9'(FINAL + 12);
    final_step = 4'(next_count - 9'(FINAL));
    if (!final_window) begin
      final_word = 3'd0;
    end else if (final_step < 4'd6) begin
      final_word = 3'(final_step);
    end else begin
      final_word = 3'(final_step - 4'd6);
    end
  end

  logic [15:0] final_select_copy [6];
  logic [63:0] final_plain;
  logic [63:0] final_reduce;
  logic [7:0]  final_reduce_copy;
  logic        final_carry_sum;
  logic        final_carry_add;
  logic        final_ge;

  logic [63:0] tap_sum;
  logic [63:0] tap_carry;
  logic [63:0] pass_constant;
  logic [63:0] pass_sum;
  logic [63:0] pass_majority;
  logic [64:0] pass_total;

  always_comb begin
    tap_sum = '0;
    tap_carry = '0;
    for (int w = 0; w < 6; w++) begin
      for (int i = 0; i < 64; i++) begin
        tap_sum[i] = tap_sum[i] | (final_select_copy[w][i/4] & acc_sum[64*w+i]);
        tap_carry[i] = tap_carry[i] | (final_select_copy[w][i/4] & acc_carry[64*w+i]);
      end
    end
    for (int i = 0; i < 64; i++) begin
      pass_constant[i] = final_reduce_copy[i/8] ? final_reduce[i] : final_plain[i];
    end
    pass_sum = tap_sum ^ tap_carry ^ pass_constant;
    pass_majority = (tap_sum & tap_carry) | (tap_sum & pass_constant) | (tap_carry & pass_constant);
    pass_total = prefix_add(pass_sum, {pass_majority[62:0], final_carry_sum}, final_carry_add);
    final_ge = acc_sum[384] ^ acc_carry[384] ^ (mod_n_held ? PASS_N[384] : PASS_P[384])
             ^ pass_majority[63] ^ pass_total[64];
  end

  always_ff @(posedge pipeline_clk) begin
    for (int w = 0; w < 6; w++) begin
      final_select_copy[w] <= {16{final_window && int'(final_word) == w}};
    end
    final_plain <= PASS_PLAIN[64*final_word +: 64];
    for (int q = 0; q < 4; q++) begin
      final_reduce[16*q +: 16] <= final_modulus_copy[q] ? PASS_N[64*final_word + 16*q +: 16] : PASS_P[64*final_word + 16*q +: 16];
    end
    if (final_step < 4'd6) begin
      final_reduce_copy <= 8'hFF;
    end else if (final_step == 4'd6) begin
      final_reduce_copy <= {8{final_ge}};
    end
    final_carry_sum <= (final_word != 3'd0) & pass_majority[63];
    final_carry_add <= (final_word != 3'd0) & pass_total[64];
    write_word <= pass_total[63:0];
  end

endmodule
