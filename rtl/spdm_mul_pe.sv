// One processing element of the Montgomery multiplier.
// It multiplies its own digit b(j) or m(j) by the broadcast digit a(i) or q(i), which it recodes in st2,
// in radix-4 Booth rows, six rows a stage over st3 to st5, and adds the product into its share of the
// carry-save accumulator in st6. The rows' sign constants are folded into one, so the two product rows
// always sum to exactly a*b + 2^64 and the accumulator never holds a negative value. The lowest element
// also finds the carry out of its low digit one cycle before that digit is dropped.
module spdm_mul_pe #(
  parameter int DIGITS = 6,
  parameter int TOP_BITS = 0,
  parameter bit LOWEST = 1'b0
) (
  input  logic                          clk,
  input  logic                          acc_clk,

  // own digit for st1, broadcast digit for st2
  input  logic [31:0]                   operand,
  input  logic [31:0]                   digit,

  // accumulate control, one product position per cycle
  input  logic [DIGITS-1:0]             st3_position,
  input  logic                          st3_keep,
  input  logic                          st3_shift,

  // neighbouring elements
  input  logic [31:0]                   shift_sum,
  input  logic [31:0]                   shift_carry,
  input  logic [1:0]                    carry_in,
  input  logic [31:0]                   prev_high_sum,
  input  logic [31:0]                   prev_high_carry,
  input  logic                          prev_top,
  output logic [63:0]                   product_sum,
  output logic [63:0]                   product_carry,
  output logic                          product_top,
  output logic [1:0]                    carry_out,

  // lowest element: carry out of the digit that this cycle drops
  output logic                          drop_carry,

  // accumulator share
  output logic [32*DIGITS+TOP_BITS-1:0] acc_sum,
  output logic [32*DIGITS+TOP_BITS-1:0] acc_carry
);

  localparam int SHARE = 32 * DIGITS + TOP_BITS;
  localparam int LANES = (SHARE + 7) / 8;
  localparam int FEEDS = (LANES + 15) / 16;
  localparam int HIGHS = (TOP_BITS > 0) ? DIGITS + 1 : DIGITS;
  localparam int TOPS = (TOP_BITS > 32) ? DIGITS + 2 : HIGHS;

  // sum of the sign constants of rows 0 to 15, subtracted from 2^64
  localparam logic [64:0] ROW_CONSTANT = 65'h0_5555_5556_0000_0000;

  function automatic logic [48:0] booth_code(input logic [31:0] value);
    logic [34:0] padded;
    logic [16:0] one;
    logic [15:0] two;
    logic [15:0] neg;
    padded = {2'b00, value, 1'b0};
    for (int r = 0; r < 16; r++) begin
      one[r] = padded[2*r+1] ^ padded[2*r];
      two[r] = (padded[2*r+2] & ~padded[2*r+1] & ~padded[2*r]) | (~padded[2*r+2] & padded[2*r+1] & padded[2*r]);
      neg[r] = padded[2*r+2];
    end
    one[16] = value[31];
    return {neg, two, one};
  endfunction

  // returns {carry shifted up one place, sum}
  function automatic logic [129:0] csa(input logic [64:0] a, input logic [64:0] b, input logic [64:0] c);
    logic [63:0] majority;
    majority = (a[63:0] & b[63:0]) | (a[63:0] & c[63:0]) | (b[63:0] & c[63:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Booth row r at its place, copy 0 of the selects for bits 0-16 and copy 1 for bits 17-33.
  // The inverted sign in bit 33 stands for the row's sign extension.
  function automatic logic [64:0] placed_row(input logic [31:0] x, input int r,
                                             input logic [1:0] one, input logic [1:0] two, input logic [1:0] neg);
    logic [32:0] single;
    logic [32:0] double;
    logic [33:0] row;
    single = {1'b0, x};
    double = {x, 1'b0};
    for (int i = 0; i < 33; i++) begin
      row[i] = ((one[i/17] & single[i]) | (two[i/17] & double[i])) ^ neg[i/17];
    end
    row[33] = ~neg[1];
    return 65'(row) << (2 * r);
  endfunction

  // st1: own digit, the multiplicand of every row
  logic [31:0] st1_operand;

  always_ff @(posedge clk) begin
    st1_operand <= operand;
  end

  // st2: Booth code of the broadcast digit; operand and selects of rows 0 to 5 in two copies
  logic [16:0] digit_one;
  logic [15:0] digit_two;
  logic [15:0] digit_neg;

  assign {digit_neg, digit_two, digit_one} = booth_code(digit);

  logic [31:0] st2_operand_copy [2];
  logic [5:0]  st2_one_copy [2];
  logic [5:0]  st2_two_copy [2];
  logic [5:0]  st2_neg_copy [2];
  logic [16:6] st2_one_later;
  logic [15:6] st2_two_later;
  logic [15:6] st2_neg_later;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      st2_operand_copy[h] <= st1_operand;
      st2_one_copy[h] <= digit_one[5:0];
      st2_two_copy[h] <= digit_two[5:0];
      st2_neg_copy[h] <= digit_neg[5:0];
    end
    st2_one_later <= digit_one[16:6];
    st2_two_later <= digit_two[15:6];
    st2_neg_later <= digit_neg[15:6];
  end

  // st3: rows 0 to 5
  logic [64:0]  rows_a [6];
  logic [64:0]  negs_a;
  logic [129:0] tree_a1;
  logic [129:0] tree_a2;
  logic [129:0] tree_a3;
  logic [129:0] tree_a4;
  logic [129:0] tree_a5;

  always_comb begin
    negs_a = '0;
    for (int r = 0; r < 6; r++) begin
      rows_a[r] = placed_row(st2_operand_copy[r/3], r,
                             {st2_one_copy[1][r], st2_one_copy[0][r]},
                             {st2_two_copy[1][r], st2_two_copy[0][r]},
                             {st2_neg_copy[1][r], st2_neg_copy[0][r]});
      negs_a[2*r] = st2_neg_copy[0][r];
    end
    tree_a1 = csa(rows_a[0], rows_a[1], rows_a[2]);
    tree_a2 = csa(rows_a[3], rows_a[4], rows_a[5]);
    tree_a3 = csa(tree_a1[64:0], tree_a1[129:65], tree_a2[64:0]);
    tree_a4 = csa(tree_a3[64:0], tree_a3[129:65], tree_a2[129:65]);
    tree_a5 = csa(tree_a4[64:0], tree_a4[129:65], negs_a);
  end

  logic [44:0]  st3_sum;
  logic [44:1]  st3_carry;
  logic [31:0]  st3_operand_copy [2];
  logic [11:6]  st3_one_copy [2];
  logic [11:6]  st3_two_copy [2];
  logic [11:6]  st3_neg_copy [2];
  logic [16:12] st3_one_later;
  logic [15:12] st3_two_later;
  logic [15:12] st3_neg_later;

  always_ff @(posedge clk) begin
    st3_sum <= tree_a5[44:0];
    st3_carry <= tree_a5[109:66];
    for (int h = 0; h < 2; h++) begin
      st3_operand_copy[h] <= st2_operand_copy[h];
      st3_one_copy[h] <= st2_one_later[11:6];
      st3_two_copy[h] <= st2_two_later[11:6];
      st3_neg_copy[h] <= st2_neg_later[11:6];
    end
    st3_one_later <= st2_one_later[16:12];
    st3_two_later <= st2_two_later[15:12];
    st3_neg_later <= st2_neg_later[15:12];
  end

  // st4: rows 6 to 11
  logic [64:0]  rows_b [6];
  logic [64:0]  negs_b;
  logic [129:0] tree_b1;
  logic [129:0] tree_b2;
  logic [129:0] tree_b3;
  logic [129:0] tree_b4;
  logic [129:0] tree_b5;
  logic [129:0] tree_b6;
  logic [129:0] tree_b7;

  always_comb begin
    negs_b = '0;
    for (int r = 6; r < 12; r++) begin
      rows_b[r-6] = placed_row(st3_operand_copy[(r-6)/3], r,
                               {st3_one_copy[1][r], st3_one_copy[0][r]},
                               {st3_two_copy[1][r], st3_two_copy[0][r]},
                               {st3_neg_copy[1][r], st3_neg_copy[0][r]});
      negs_b[2*r] = st3_neg_copy[0][r];
    end
    tree_b1 = csa(65'(st3_sum), 65'({st3_carry, 1'b0}), negs_b);
    tree_b2 = csa(rows_b[0], rows_b[1], rows_b[2]);
    tree_b3 = csa(rows_b[3], rows_b[4], rows_b[5]);
    tree_b4 = csa(tree_b1[64:0], tree_b1[129:65], tree_b2[64:0]);
    tree_b5 = csa(tree_b2[129:65], tree_b3[64:0], tree_b3[129:65]);
    tree_b6 = csa(tree_b4[64:0], tree_b4[129:65], tree_b5[64:0]);
    tree_b7 = csa(tree_b6[64:0], tree_b6[129:65], tree_b5[129:65]);
  end

  logic [56:0]  st4_sum;
  logic [56:1]  st4_carry;
  logic [31:0]  st4_operand_copy;
  logic [16:12] st4_one_copy [2];
  logic [15:12] st4_two_copy [2];
  logic [15:12] st4_neg_copy [2];

  always_ff @(posedge clk) begin
    st4_sum <= tree_b7[56:0];
    st4_carry <= tree_b7[121:66];
    st4_operand_copy <= st3_operand_copy[0];
    for (int h = 0; h < 2; h++) begin
      st4_one_copy[h] <= st3_one_later;
      st4_two_copy[h] <= st3_two_later;
      st4_neg_copy[h] <= st3_neg_later;
    end
  end

  // st5: rows 12 to 16 and the folded sign constant
  logic [64:0]  rows_c [5];
  logic [64:0]  negs_c;
  logic [129:0] tree_c1;
  logic [129:0] tree_c2;
  logic [129:0] tree_c3;
  logic [129:0] tree_c4;
  logic [129:0] tree_c5;
  logic [129:0] tree_c6;

  always_comb begin
    negs_c = ROW_CONSTANT;
    for (int r = 12; r < 16; r++) begin
      rows_c[r-12] = placed_row(st4_operand_copy, r,
                                {st4_one_copy[1][r], st4_one_copy[0][r]},
                                {st4_two_copy[1][r], st4_two_copy[0][r]},
                                {st4_neg_copy[1][r], st4_neg_copy[0][r]});
      negs_c[2*r] = st4_neg_copy[0][r];
    end
    rows_c[4] = {1'b0, st4_operand_copy[31:16] & {16{st4_one_copy[1][16]}},
                 st4_operand_copy[15:0] & {16{st4_one_copy[0][16]}}, 32'b0};
    tree_c1 = csa(65'(st4_sum), 65'({st4_carry, 1'b0}), negs_c);
    tree_c2 = csa(rows_c[0], rows_c[1], rows_c[2]);
    tree_c3 = csa(tree_c1[64:0], tree_c1[129:65], rows_c[3]);
    tree_c4 = csa(tree_c2[64:0], tree_c2[129:65], rows_c[4]);
    tree_c5 = csa(tree_c3[64:0], tree_c3[129:65], tree_c4[64:0]);
    tree_c6 = csa(tree_c5[64:0], tree_c5[129:65], tree_c4[129:65]);
  end

  logic [64:0] st5_sum;
  logic [64:1] st5_carry;

  always_ff @(posedge clk) begin
    st5_sum <= tree_c6[64:0];
    st5_carry <= tree_c6[129:66];
  end

  assign product_sum = st5_sum[63:0];
  assign product_carry = {st5_carry[63:1], 1'b0};
  assign product_top = st5_sum[64] | st5_carry[64];

  // accumulate control copies, sixteen loads at most each
  logic [DIGITS-1:0] st4_position_copy;
  logic [FEEDS-1:0]  st4_keep_copy;
  logic [FEEDS-1:0]  st4_shift_copy;

  always_ff @(posedge clk) begin
    st4_position_copy <= st3_position;
    st4_keep_copy <= {FEEDS{st3_keep}};
    st4_shift_copy <= {FEEDS{st3_shift}};
  end

  logic [3:0]       st5_low_copy [DIGITS];
  logic [3:0]       st5_high_copy [HIGHS];
  logic [TOPS-1:0]  st5_top_copy;
  logic [LANES-1:0] st5_keep_copy;
  logic [LANES-1:0] st5_shift_copy;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      st5_low_copy[d] <= {4{st4_position_copy[d]}};
    end
    for (int d = 0; d < HIGHS; d++) begin
      st5_high_copy[d] <= {4{st4_position_copy[(d + DIGITS - 1) % DIGITS]}};
    end
    for (int d = 0; d < TOPS; d++) begin
      st5_top_copy[d] <= st4_position_copy[(d + DIGITS - 2) % DIGITS];
    end
    for (int g = 0; g < LANES; g++) begin
      st5_keep_copy[g] <= st4_keep_copy[g / 16];
      st5_shift_copy[g] <= st4_shift_copy[g / 16];
    end
  end

  // accumulator sources: hold, drop the low digit, or clear
  logic [SHARE-1:0] shifted_sum;
  logic [SHARE-1:0] shifted_carry;
  logic [SHARE-1:0] source_sum;
  logic [SHARE-1:0] source_carry;

  assign shifted_sum = {shift_sum, acc_sum[SHARE-1:32]};
  assign shifted_carry = {shift_carry, acc_carry[SHARE-1:32]};

  always_comb begin
    for (int b = 0; b < SHARE; b++) begin
      source_sum[b] = (st5_keep_copy[b/8] & acc_sum[b]) | (st5_shift_copy[b/8] & shifted_sum[b]);
      source_carry[b] = (st5_keep_copy[b/8] & acc_carry[b]) | (st5_shift_copy[b/8] & shifted_carry[b]);
    end
  end

  // product placed at its digit: low half, high half, and bit 64 into bit 0 two digits up.
  // Digits 0 and 1 take the high half and bit 64 of the previous element's last positions.
  logic [SHARE-1:0] add_sum;
  logic [SHARE-1:0] add_carry;

  always_comb begin
    add_sum = '0;
    add_carry = '0;
    for (int d = 0; d < DIGITS; d++) begin
      for (int i = 0; i < 32; i++) begin
        add_sum[32*d+i] = st5_low_copy[d][i/8] & product_sum[i];
        add_carry[32*d+i] = st5_low_copy[d][i/8] & product_carry[i];
      end
    end
    for (int d = 0; d < HIGHS; d++) begin
      for (int i = 0; i < 32; i++) begin
        if (d == 0) begin
          add_sum[i] = add_sum[i] | (st5_high_copy[0][i/8] & prev_high_sum[i]);
          add_carry[i] = add_carry[i] | (st5_high_copy[0][i/8] & prev_high_carry[i]);
        end else begin
          add_sum[32*d+i] = add_sum[32*d+i] | (st5_high_copy[d][i/8] & product_sum[32+i]);
          add_carry[32*d+i] = add_carry[32*d+i] | (st5_high_copy[d][i/8] & product_carry[32+i]);
        end
      end
    end
    for (int d = 0; d < TOPS; d++) begin
      if (d < 2) begin
        add_carry[32*d] = add_carry[32*d] | (st5_top_copy[d] & prev_top);
      end else begin
        add_carry[32*d] = add_carry[32*d] | (st5_top_copy[d] & product_top);
      end
    end
  end

  // st6: 4:2 compression of accumulator and product, carries chained across elements
  logic [SHARE-1:0] level_sum;
  logic [SHARE-1:0] level_majority;
  logic [SHARE-1:0] level_carry;
  logic [SHARE-1:0] next_majority;
  logic [SHARE-1:0] next_sum;
  logic [SHARE-1:0] next_carry;

  always_comb begin
    level_sum = source_sum ^ source_carry ^ add_sum;
    level_majority = (source_sum & source_carry) | (source_sum & add_sum) | (source_carry & add_sum);
    level_carry = {level_majority[SHARE-2:0], carry_in[0]};
    next_majority = (level_sum & level_carry) | (level_sum & add_carry) | (level_carry & add_carry);
    next_sum = level_sum ^ level_carry ^ add_carry;
    next_carry = {next_majority[SHARE-2:0], carry_in[1]};
  end

  assign carry_out = {next_majority[SHARE-1], level_majority[SHARE-1]};

  logic [SHARE-1:0] st6_sum;
  logic [SHARE-1:0] st6_carry;

  always_ff @(posedge acc_clk) begin
    st6_sum <= next_sum;
    st6_carry <= next_carry;
  end

  assign acc_sum = st6_sum;
  assign acc_carry = st6_carry;

  // The low digit's two rows sum to its bias digit, or to that plus 2^32 when a carry belongs to the
  // digit above. The lowest element takes that carry out of the next value of its low digit, a cycle
  // before the drop, so that the drop and the quotient read it from a register. The carry tree is kept
  // as written because synthesis would otherwise fold it into a ripple chain as long as the stage.
  if (LOWEST) begin : g_drop
    (* keep *) logic [31:0] drop_generate [6];
    (* keep *) logic [31:1] drop_propagate [5];
    logic                   st6_drop_carry;

    // Groups of 2^(level+1) bits end at every such boundary. A group that starts at bit 0 needs no
    // propagate term, so that one keeps the value of the level below, which nothing reads.
    always_comb begin
      drop_generate[0] = next_sum[31:0] & next_carry[31:0];
      drop_propagate[0] = next_sum[31:1] | next_carry[31:1];
      for (int level = 0; level < 5; level++) begin
        drop_generate[level+1] = drop_generate[level];
        if (level < 4) begin
          drop_propagate[level+1] = drop_propagate[level];
        end
        for (int i = (2 << level) - 1; i < 32; i += 2 << level) begin
          drop_generate[level+1][i] = drop_generate[level][i]
                                    | (drop_propagate[level][i] & drop_generate[level][i-(1<<level)]);
          if (level < 4 && i >= (2 << level)) begin
            drop_propagate[level+1][i] = drop_propagate[level][i] & drop_propagate[level][i-(1<<level)];
          end
        end
      end
    end

    always_ff @(posedge acc_clk) begin
      st6_drop_carry <= drop_generate[5][31];
    end

    // taken only in the cycle that drops the digit, so nothing stale leaks in after a reset
    assign drop_carry = st6_drop_carry & st5_shift_copy[0];
  end else begin : g_no_drop
    assign drop_carry = 1'b0;
  end

  // Rows are below 2^34 whatever the selects, so the partial sums fit their stage registers.
  // The checks compare with === so that unknown values before reset do not fail them.
  assert property (@(posedge clk) ((|tree_a5[64:45]) | (|tree_a5[129:110]) | tree_a5[65]) !== 1'b1);
  assert property (@(posedge clk) ((|tree_b7[64:57]) | (|tree_b7[129:122]) | tree_b7[65]) !== 1'b1);
  assert property (@(posedge clk) tree_c6[65] !== 1'b1);

endmodule
