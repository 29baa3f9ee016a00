// DOE response sender: a FIFO in the transmit buffer and the DWORD stream with its header.
// Response words are taken from the assembler while earlier ones still leave, so a response
// can be longer than the buffer. Each word is read ahead into a two-word queue and sent as two
// byte-reversed DWORDs, and the padding bytes of the final DWORD are cleared.
module spdm_mbox_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // response control
  input  logic        rsp_start,
  input  logic [15:0] rsp_bytes,
  output logic        rsp_idle,
  input  logic        rsp_finished,

  // response words
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,

  // transmit buffer
  output logic        ram_write_en,
  output logic [6:0]  ram_write_addr,
  output logic [63:0] ram_write_data,
  output logic        ram_read_en,
  output logic [6:0]  ram_read_addr,
  input  logic [63:0] ram_read_data,

  // DWORD stream to the port slice
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  localparam logic [31:0] DOE_HEADER0 = 32'h0001_0001;
  localparam logic [7:0]  FIFO_WORDS = 8'd128;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEAD0,
    SEND_HEAD1,
    SEND_DATA
  } send_state_t;

  send_state_t state;
  logic        active;
  logic        start;
  logic [1:0]  tail_bytes;
  logic [13:0] words_rounded;
  logic [14:0] dwords_rounded;
  logic [13:0] words_total;
  logic [13:0] words_total_next;
  logic [13:0] words_taken;
  logic [13:0] words_taken_next;
  logic [14:0] dwords_left;
  logic        final_dword;
  logic        active_next;

  // FIFO pointers
  logic        write;
  logic        issue;
  logic [6:0]  write_ptr;
  logic [6:0]  read_ptr;
  logic [7:0]  fifo_count;
  logic [7:0]  fifo_count_next;

  // read-ahead queue
  logic        read_pending;
  logic        word_valid;
  logic [63:0] word_q;
  logic        second_half;
  logic        ahead_valid;
  logic [63:0] ahead_q;
  logic        push;
  logic        push_data;
  logic        word_done;
  logic        word_free;
  logic [1:0]  queue_used;

  // DWORD select
  logic [31:0] dword;
  logic [31:0] dword_doe;
  logic [31:0] pad_mask;

  // response start
  assign start = rsp_start & ~active;
  assign rsp_idle = ~active;
  assign words_rounded = {1'b0, rsp_bytes[15:3]} + {13'd0, rsp_bytes[2:0] != 3'd0};
  assign dwords_rounded = {1'b0, rsp_bytes[15:2]} + {14'd0, rsp_bytes[1:0] != 2'd0};

  assign active_next = !(flush || rsp_finished) && (active || start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tail_bytes <= rsp_bytes[1:0];
      words_total <= words_rounded;
    end
  end

  // FIFO write side
  assign write = tx_valid & tx_ready;
  assign ram_write_en = write;
  assign ram_write_addr = write_ptr;
  assign ram_write_data = tx_data;

  assign words_total_next = start ? words_rounded : words_total;
  assign words_taken_next = start ? 14'd0 : words_taken + {13'd0, write};
  assign fifo_count_next = fifo_count + {7'd0, write} - {7'd0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      fifo_count <= 8'd0;
      tx_ready <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 7'd1;
      end
      fifo_count <= fifo_count_next;
      tx_ready <= active_next && (words_taken_next != words_total_next) && (fifo_count_next != FIFO_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    words_taken <= words_taken_next;
  end

  // read ahead while the queue has room for the word in flight
  assign queue_used = {1'b0, word_valid} + {1'b0, ahead_valid} + {1'b0, read_pending};
  assign issue = (fifo_count != 8'd0) && ((queue_used < 2'd2) || (queue_used == 2'd2 && word_done));
  assign ram_read_en = issue;
  assign ram_read_addr = read_ptr;

  assign word_free = ~word_valid | word_done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      ahead_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      read_pending <= issue;
      if (word_free) begin
        word_valid <= ahead_valid | read_pending;
        ahead_valid <= ahead_valid & read_pending;
        second_half <= 1'b0;
      end else begin
        ahead_valid <= ahead_valid | read_pending;
        if (push_data) begin
          second_half <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_free && (ahead_valid || read_pending)) begin
      word_q <= ahead_valid ? ahead_q : ram_read_data;
    end
    if (read_pending && (!word_free || ahead_valid)) begin
      ahead_q <= ram_read_data;
    end
  end

  // sender
  assign final_dword = (dwords_left == 15'd1);

  always_comb begin
    case (state)
      SEND_HEAD0: out_valid = 1'b1;
      SEND_HEAD1: out_valid = 1'b1;
      SEND_DATA: out_valid = word_valid;
      default: out_valid = 1'b0;
    endcase
  end

  assign push = out_valid & out_ready;
  assign push_data = push && (state == SEND_DATA);
  assign word_done = push_data && (second_half || final_dword);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= SEND_IDLE;
    end else begin
      case (state)
        SEND_IDLE: begin
          if (start) begin
            state <= SEND_HEAD0;
          end
        end
        SEND_HEAD0: begin
          if (push) begin
            state <= SEND_HEAD1;
          end
        end
        SEND_HEAD1: begin
          if (push) begin
            state <= (dwords_left == 15'd0) ? SEND_IDLE : SEND_DATA;
          end
        end
        default: begin
          if (push && final_dword) begin
            state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dwords_left <= dwords_rounded;
    end else if (push_data) begin
      dwords_left <= dwords_left - 15'd1;
    end
  end

  // DWORD in DOE byte order, padding of the final DWORD cleared
  assign dword = second_half ? word_q[31:0] : word_q[63:32];
  assign dword_doe = {dword[7:0], dword[15:8], dword[23:16], dword[31:24]};

  always_comb begin
    case (tail_bytes)
      2'd1: pad_mask = 32'h0000_00FF;
      2'd2: pad_mask = 32'h0000_FFFF;
      2'd3: pad_mask = 32'h00FF_FFFF;
      default: pad_mask = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    case (state)
      SEND_HEAD0: out_data = DOE_HEADER0;
      SEND_HEAD1: out_data = {14'd0, {3'd0, dwords_left} + 18'd2};
      default: out_data = final_dword ? (dword_doe & pad_mask) : dword_doe;
    endcase
  end

  assign out_last = ((state == SEND_HEAD1) && (dwords_left == 15'd0)) || ((state == SEND_DATA) && final_dword);

endmodule
