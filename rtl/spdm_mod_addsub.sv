// Modular add/subtract on 64-bit words of the field memory.
// An operation reads its two operands word by word over whichever read ports
// the multiplier leaves free, adds or subtracts them into a six-word buffer
// and, beside that, tracks whether the sum is below the modulus. A second
// pass then adds or subtracts the modulus once, as the operation's rule says,
// and writes the words back in the write cycles the multiplier leaves free.
module spdm_mod_addsub (
  input  logic        clk,
  input  logic        rst_n,

  // operation from the sequencer
  input  logic        op_start,
  input  logic [2:0]  op_kind,
  input  logic        op_mod_n,
  input  logic        op_a_const,
  input  logic [5:0]  op_a_addr,
  input  logic        op_b_const,
  input  logic [5:0]  op_b_addr,
  input  logic [5:0]  op_dst_addr,
  input  logic        op_dst_short,
  output logic        op_done,
  output logic        op_less,
  output logic        op_zero,
  output logic [63:0] fetch_word,

  // field memory, granted only in cycles the multiplier leaves free
  input  logic        rd0_free,
  output logic        rd0_en,
  output logic [5:0]  rd0_addr,
  input  logic [63:0] rd0_data,
  input  logic        rd1_free,
  output logic        rd1_en,
  output logic [5:0]  rd1_addr,
  input  logic [63:0] rd1_data,
  input  logic        wr_free,
  output logic        wr_en,
  output logic [5:0]  wr_addr,
  output logic [63:0] wr_data
);

  // operation codes, as the sequencer sends them
  localparam logic [2:0] KIND_ADD = 3'd0;
  localparam logic [2:0] KIND_SUB = 3'd1;
  localparam logic [2:0] KIND_FIX = 3'd2;
  localparam logic [2:0] KIND_UNFIX = 3'd3;
  localparam logic [2:0] KIND_CMP = 3'd4;
  localparam logic [2:0] KIND_CLR = 3'd5;
  localparam logic [2:0] KIND_FETCH = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    WRITE,
    FETCH,
    FETCH_DATA
  } state_t;

  state_t state;

  // operation held for its whole run
  logic [2:0] kind;
  logic       mod_n;
  logic       a_const;
  logic [3:0] a_index;
  logic       b_const;
  logic [3:0] b_index;
  logic [2:0] last_word;
  logic       subtract;

  assign subtract = (kind == KIND_SUB) | (kind == KIND_UNFIX) | (kind == KIND_CMP);

  // operand fetch: a prefers port 1 and b port 0, either takes the other port when its own is busy
  logic [2:0] fetch_index;
  logic [5:0] a_read_addr;
  logic [5:0] b_read_addr;
  logic       a_issued;
  logic       b_issued;
  logic       a_need;
  logic       b_need;
  logic       a_go;
  logic       a_port0;
  logic       a_port1;
  logic       b_port0_open;
  logic       b_port1_open;
  logic       b_go;
  logic       b_port0;
  logic       b_port1;

  always_comb begin
    a_need = (state == READ) & (fetch_index <= 3'd5) & ~a_issued;
    b_need = (state == READ) & (fetch_index <= 3'd5) & ~b_issued;
    a_go = a_need & (a_const | rd1_free | rd0_free);
    a_port1 = a_need & ~a_const & rd1_free;
    a_port0 = a_need & ~a_const & ~rd1_free & rd0_free;
    b_port0_open = rd0_free & ~a_port0;
    b_port1_open = rd1_free & ~a_port1;
    b_go = b_need & (b_const | b_port0_open | b_port1_open);
    b_port0 = b_need & ~b_const & b_port0_open;
    b_port1 = b_need & ~b_const & ~b_port0_open & b_port1_open;
  end

  // the ladder's scalar word takes whichever port is free
  logic fetch_read;
  logic fetch_port1;

  assign fetch_read = (state == FETCH) & (rd1_free | rd0_free);
  assign fetch_port1 = rd1_free;

  assign rd0_en = a_port0 | b_port0 | fetch_read & ~fetch_port1;
  assign rd0_addr = b_port0 ? b_read_addr : a_read_addr;
  assign rd1_en = a_port1 | b_port1 | fetch_read & fetch_port1;
  assign rd1_addr = b_port1 ? b_read_addr : a_read_addr;

  // capture, one cycle after the read
  logic       a_capture;
  logic       a_capture_const;
  logic       a_capture_port1;
  logic [2:0] a_capture_word;
  logic       b_capture;
  logic       b_capture_const;
  logic       b_capture_port1;
  logic [2:0] b_capture_word;
  logic       fetch_capture_port1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_capture <= 1'b0;
      b_capture <= 1'b0;
    end else begin
      a_capture <= a_go;
      b_capture <= b_go;
    end
  end

  always_ff @(posedge clk) begin
    a_capture_const <= a_const;
    a_capture_port1 <= a_port1;
    a_capture_word <= fetch_index;
    b_capture_const <= b_const;
    b_capture_port1 <= b_port1;
    b_capture_word <= fetch_index;
    fetch_capture_port1 <= fetch_port1;
  end

  logic [63:0] a_const_word;
  logic [63:0] b_const_word;
  logic [63:0] modulus_word;
  logic [2:0]  modulus_index;

  spdm_pmul_const u_const_a (
    .index (a_index),
    .word  (a_capture_word),
    .value (a_const_word)
  );

  spdm_pmul_const u_const_b (
    .index (b_index),
    .word  (b_capture_word),
    .value (b_const_word)
  );

  spdm_pmul_const u_const_m (
    .index (mod_n ? 4'd3 : 4'd2),
    .word  (modulus_index),
    .value (modulus_word)
  );

  // operand registers
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic        a_valid;
  logic        b_valid;
  logic        add_step;

  assign add_step = a_valid & b_valid;
  assign fetch_word = a_word;

  // the scalar word of a ladder step lands in the a register too
  always_ff @(posedge clk) begin
    if (state == FETCH_DATA) begin
      a_word <= fetch_capture_port1 ? rd1_data : rd0_data;
    end else if (a_capture) begin
      if (a_capture_const) begin
        a_word <= a_const_word;
      end else if (a_capture_port1) begin
        a_word <= rd1_data;
      end else begin
        a_word <= rd0_data;
      end
    end
    if (b_capture) begin
      if (b_capture_const) begin
        b_word <= b_const_word;
      end else if (b_capture_port1) begin
        b_word <= rd1_data;
      end else begin
        b_word <= rd0_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= a_capture | a_valid & ~add_step;
      b_valid <= b_capture | b_valid & ~add_step;
    end
  end

  // first pass: t = a + b or a - b, carry kept between words
  logic [64:0] sum;
  logic        carry;
  logic [63:0] buffer [0:5];

  assign sum = {1'b0, a_word} + {1'b0, b_word ^ {64{subtract}}} + {64'd0, carry};

  // compare pass, one word behind: is t below the modulus
  logic        compare_step;
  logic [2:0]  compare_count;
  logic        below;
  logic        below_next;

  assign below_next = (buffer[5] < modulus_word) | ((buffer[5] == modulus_word) & below);

  // second pass: add or subtract the modulus once, then write
  logic        correct;
  logic        correct_subtract;
  logic        correct_carry;
  logic [2:0]  out_count;
  logic [2:0]  write_count;
  logic [5:0]  write_addr;
  logic        out_valid;
  logic [63:0] out_word;
  logic        produce;
  logic        write_now;
  logic [64:0] corrected;
  logic        nonzero;
  logic        clearing;
  logic [63:0] result_word;

  assign correct_subtract = (kind == KIND_ADD) | (kind == KIND_UNFIX);
  assign clearing = (kind == KIND_CLR);
  assign result_word = corrected[63:0] & {64{~clearing}};
  assign write_now = (state == WRITE) & out_valid & wr_free;
  assign produce = (state == WRITE) & (out_count <= last_word) & (~out_valid | write_now);
  assign corrected = {1'b0, buffer[0]} + {1'b0, {64{correct}} & (modulus_word ^ {64{correct_subtract}})} + {64'd0, correct_carry};

  always_comb begin
    if (state == WRITE) begin
      modulus_index = out_count;
    end else begin
      modulus_index = compare_count;
    end
  end

  assign wr_en = write_now;
  assign wr_addr = write_addr;
  assign wr_data = out_word;

  // decision from the carry of t and the compare
  logic decide_correct;

  always_comb begin
    case (kind)
      KIND_ADD:   decide_correct = carry | ~below;
      KIND_SUB:   decide_correct = ~carry;
      KIND_FIX:   decide_correct = ~carry;
      KIND_UNFIX: decide_correct = ~below;
      default:    decide_correct = 1'b0;
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      op_done <= 1'b0;
    end else begin
      op_done <= 1'b0;
      case (state)
        IDLE: begin
          if (op_start) begin
            if (op_kind == KIND_CLR) begin
              state <= WRITE;
            end else if (op_kind == KIND_FETCH) begin
              state <= FETCH;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (compare_step & (compare_count == 3'd5)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (kind == KIND_CMP) begin
            state <= IDLE;
            op_done <= 1'b1;
          end else begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_now & (write_count == last_word)) begin
            state <= IDLE;
            op_done <= 1'b1;
          end
        end
        FETCH: begin
          if (fetch_read) begin
            state <= FETCH_DATA;
          end
        end
        FETCH_DATA: begin
          state <= IDLE;
          op_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      kind <= op_kind;
      mod_n <= op_mod_n;
      a_const <= op_a_const;
      a_index <= op_a_addr[3:0];
      b_const <= op_b_const;
      b_index <= op_b_addr[3:0];
      last_word <= op_dst_short ? 3'd3 : 3'd5;
    end
  end

  // fetch progress
  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      fetch_index <= 3'd0;
      a_read_addr <= op_a_addr;
      b_read_addr <= op_b_addr;
      a_issued <= 1'b0;
      b_issued <= 1'b0;
    end else if ((a_go | a_issued) & (b_go | b_issued) & (state == READ) & (fetch_index <= 3'd5)) begin
      fetch_index <= fetch_index + 3'd1;
      a_read_addr <= a_read_addr + 6'd1;
      b_read_addr <= b_read_addr + 6'd1;
      a_issued <= 1'b0;
      b_issued <= 1'b0;
    end else begin
      a_issued <= a_issued | a_go;
      b_issued <= b_issued | b_go;
    end
  end

  // first pass and buffer, which shifts one word per addition and per word written out
  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      carry <= (op_kind == KIND_SUB) | (op_kind == KIND_UNFIX) | (op_kind == KIND_CMP);
    end else if (add_step) begin
      carry <= sum[64];
    end
  end

  always_ff @(posedge clk) begin
    if (add_step | produce) begin
      for (int i = 0; i < 5; i++) begin
        buffer[i] <= buffer[i + 1];
      end
    end
    if (add_step) begin
      buffer[5] <= sum[63:0];
    end
  end

  // compare pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_step <= 1'b0;
    end else begin
      compare_step <= add_step;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      compare_count <= 3'd0;
      below <= 1'b0;
    end else if (compare_step) begin
      compare_count <= compare_count + 3'd1;
      below <= below_next;
    end
  end

  // second pass and write
  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      correct <= 1'b0;
      correct_carry <= 1'b0;
    end else if (state == DECIDE) begin
      correct <= decide_correct;
      correct_carry <= decide_correct & correct_subtract;
    end else if (produce) begin
      correct_carry <= corrected[64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (produce) begin
      out_valid <= 1'b1;
    end else if (write_now) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & op_start) begin
      out_count <= 3'd0;
      write_count <= 3'd0;
      write_addr <= op_dst_addr;
      nonzero <= 1'b0;
    end else begin
      if (produce) begin
        out_count <= out_count + 3'd1;
        out_word <= result_word;
        nonzero <= nonzero | (|result_word);
      end
      if (write_now) begin
        write_count <= write_count + 3'd1;
        write_addr <= write_addr + 6'd1;
      end
    end
  end

  // flags and fetched word, held until the next operation
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      op_less <= ~carry;
    end
    if ((state == WRITE) & write_now & (write_count == last_word)) begin
      op_zero <= ~nonzero;
    end
  end

endmodule
