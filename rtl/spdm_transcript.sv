// Transcript store: a 4,096-byte log in two single-port macros, appended byte-packed and sent to
// the SHA-384 engine on command. The log is the VCA part followed by the tail. HASH_SESSION inserts
// the stored chain hash between the two, so the beats around it are merged from a log word and a
// byte-shifted hash word. HASH_TAIL sends the tail alone, which seldom starts on a word boundary, so
// its first word is read ahead and every beat joins the previous log word with the one just read.
// Commands wait for earlier appends, and the partial last word is kept in a register and written
// back whenever the port is free.
module spdm_transcript (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // appends
  input  logic         tr_valid,
  output logic         tr_ready,
  input  logic [63:0]  tr_data,
  input  logic [3:0]   tr_bytes,

  // commands
  input  logic         tr_cmd_valid,
  output logic         tr_cmd_ready,
  input  logic [2:0]   tr_cmd,
  input  logic [1:0]   tr_cmd_kind,
  output logic [12:0]  tr_fill,

  // messages forwarded to the SHA link
  input  logic         pass_valid,
  output logic         pass_ready,
  input  logic [63:0]  pass_data,
  input  logic [2:0]   pass_bytes,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic [1:0]   pass_kind,

  // digest and chain hash
  output logic         dig_valid,
  output logic [383:0] dig_data,
  input  logic         dig_ack,
  output logic [383:0] chain_hash,
  output logic         chain_hash_valid,

  // SHA-384 message
  output logic         sha_msg_valid,
  input  logic         sha_msg_ready,
  output logic [63:0]  sha_msg_data,
  output logic         sha_msg_first,
  output logic         sha_msg_last,
  output logic [2:0]   sha_msg_bytes,
  output logic [1:0]   sha_msg_kind,

  // SHA-384 digest
  input  logic         sha_dig_valid,
  output logic         sha_dig_ready,
  input  logic [63:0]  sha_dig_data,
  input  logic         sha_dig_last
);

  localparam logic [2:0]  CMD_CLEAR_ALL = 3'd0;
  localparam logic [2:0]  CMD_VCA_END = 3'd1;
  localparam logic [2:0]  CMD_CLEAR_TAIL = 3'd2;
  localparam logic [2:0]  CMD_CHECKPOINT = 3'd3;
  localparam logic [2:0]  CMD_RESTORE = 3'd4;
  localparam logic [2:0]  CMD_HASH_TAIL = 3'd5;
  localparam logic [2:0]  CMD_HASH_SESSION = 3'd6;
  localparam logic [2:0]  CMD_LATCH_CHAIN_HASH = 3'd7;

  localparam logic [12:0] LOG_BYTES = 13'd4096;
  localparam logic [12:0] HASH_BYTES = 13'd48;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    EXEC,
    RELOAD,
    HASH_WAIT,
    PRIME,
    STREAM
  } tr_state_t;

  // byte masks, bit 7 for the first byte (bits 63:56)
  function automatic logic [63:0] byte_lanes(input logic [7:0] mask);
    for (int i = 0; i < 8; i++) begin
      byte_lanes[8*i +: 8] = {8{mask[i]}};
    end
  endfunction

  function automatic logic [7:0] leading_bytes(input logic [3:0] count);
    leading_bytes = ~(8'hFF >> count);
  endfunction

  tr_state_t    state;
  tr_state_t    state_next;
  logic [2:0]   cmd_code;
  logic [1:0]   cmd_kind;
  logic         cmd_take;

  // log state
  logic [12:0]  fill;
  logic [12:0]  vca_end;
  logic [12:0]  checkpoint_fill;
  logic [12:0]  checkpoint_vca;
  logic [9:0]   cut_word;
  logic [63:0]  tail;
  logic         tail_dirty;

  // append
  logic         append_take;
  logic [3:0]   append_count;
  logic [2:0]   byte_offset;
  logic [63:0]  held_mask;
  logic [63:0]  append_kept;
  logic [63:0]  append_rotated;
  logic [63:0]  merged_word;
  logic [3:0]   word_bytes;
  logic         crosses;
  logic [12:0]  fill_sum;
  logic         log_full;
  logic         tail_flush;

  // log macros
  logic         ram_access;
  logic         ram_write;
  logic [8:0]   ram_word;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram0_read_data;
  logic [63:0]  ram1_read_data;
  logic         read_select;
  logic [63:0]  read_word;

  // stream plan
  logic         session;
  logic         session_cmd;
  logic         tail_empty;
  logic [9:0]   split_word;
  logic [2:0]   split_byte;
  logic [9:0]   join_word;
  logic [9:0]   last_beat;
  logic [2:0]   last_bytes;
  logic         prime;
  logic         skip_last_read;
  logic [12:0]  total_less_one;
  logic [2:0]   fill_last_byte;
  logic [9:0]   beat;
  logic         beats_left;
  logic         at_last;
  logic         before_split;
  logic         at_split;
  logic         at_join;
  logic         after_join;
  logic         in_hash;
  logic [7:0]   split_lead;
  logic [7:0]   prefix_mask;
  logic [7:0]   suffix_mask;
  logic [7:0]   hash_mask;
  logic [7:0]   final_mask;
  logic [7:0]   beat_ram_mask;
  logic         beat_read;
  logic [8:0]   beat_word;
  logic         issue;

  // beat waiting for its log word
  logic         pend_valid;
  logic [7:0]   pend_ram_mask;
  logic [7:0]   pend_hash_mask;
  logic [2:0]   pend_hash_index;
  logic         pend_first;
  logic         pend_last;
  logic [63:0]  hash_word;
  logic [63:0]  shift_word;
  logic [63:0]  shift_prev;
  logic [2:0]   shift_bytes;
  logic [63:0]  shifted;
  logic [63:0]  log_beat;
  logic [63:0]  own_data;
  logic         own_push;

  // message link
  logic         msg_in_valid;
  logic         msg_in_ready;
  logic [70:0]  msg_in_data;
  logic         pass_enable;
  logic         pass_open;
  logic         pass_open_next;
  logic         pass_take;
  logic         msg_first_taken;
  logic         msg_last_taken;
  logic         dig_intact;
  logic         rearm;

  // command handshake
  assign cmd_take = tr_cmd_valid & tr_cmd_ready;

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      cmd_code <= tr_cmd;
      cmd_kind <= tr_cmd_kind;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (cmd_take) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!tail_dirty) begin
          state_next = EXEC;
        end
      end
      EXEC: begin
        case (cmd_code)
          CMD_CLEAR_TAIL: state_next = RELOAD;
          CMD_RESTORE: state_next = RELOAD;
          CMD_HASH_TAIL: state_next = tail_empty ? IDLE : HASH_WAIT;
          CMD_HASH_SESSION: state_next = HASH_WAIT;
          default: state_next = IDLE;
        endcase
      end
      RELOAD: state_next = IDLE;
      HASH_WAIT: begin
        if (!pass_enable) begin
          state_next = prime ? PRIME : STREAM;
        end
      end
      PRIME: state_next = STREAM;
      STREAM: begin
        if (own_push && pend_last) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tr_ready <= 1'b0;
      tr_cmd_ready <= 1'b0;
    end else begin
      state <= state_next;
      tr_ready <= state_next == IDLE;
      tr_cmd_ready <= state_next == IDLE;
    end
  end

  // The new bytes are rotated to the fill offset, and those that wrap carry into the next word.
  assign append_take = tr_valid & tr_ready;
  assign append_count = tr_bytes[3] ? 4'd8 : tr_bytes;
  assign byte_offset = fill[2:0];
  assign held_mask = byte_lanes(leading_bytes({1'b0, byte_offset}));
  assign append_kept = tr_data & byte_lanes(leading_bytes(append_count));
  assign append_rotated = (append_kept >> {byte_offset, 3'b000}) | (append_kept << (7'd64 - {1'b0, byte_offset, 3'b000}));
  assign merged_word = (tail & held_mask) | (append_rotated & ~held_mask);
  assign word_bytes = {1'b0, byte_offset} + append_count;
  assign crosses = word_bytes[3];
  assign fill_sum = fill + {9'd0, append_count};
  assign log_full = fill[12];

  // the partial word is written back in a cycle without an append
  assign tail_flush = !append_take && tail_dirty;

  // fill, VCA end and checkpoint
  assign cut_word = (cmd_code == CMD_RESTORE) ? checkpoint_fill[12:3] : vca_end[12:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 13'd0;
      vca_end <= 13'd0;
      checkpoint_fill <= 13'd0;
      checkpoint_vca <= 13'd0;
      tail_dirty <= 1'b0;
    end else if (append_take) begin
      fill <= (fill_sum > LOG_BYTES) ? LOG_BYTES : fill_sum;
      tail_dirty <= crosses && (word_bytes != 4'd8) && (fill_sum < LOG_BYTES);
    end else if (tail_flush) begin
      tail_dirty <= 1'b0;
    end else if (state == EXEC) begin
      case (cmd_code)
        CMD_CLEAR_ALL: begin
          fill <= 13'd0;
          vca_end <= 13'd0;
          checkpoint_fill <= 13'd0;
          checkpoint_vca <= 13'd0;
        end
        CMD_VCA_END: begin
          vca_end <= fill;
        end
        CMD_CLEAR_TAIL: begin
          fill <= vca_end;
          if (checkpoint_fill > vca_end) begin
            checkpoint_fill <= vca_end;
          end
          if (checkpoint_vca > vca_end) begin
            checkpoint_vca <= vca_end;
          end
        end
        CMD_CHECKPOINT: begin
          checkpoint_fill <= fill;
          checkpoint_vca <= vca_end;
        end
        CMD_RESTORE: begin
          fill <= checkpoint_fill;
          vca_end <= checkpoint_vca;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (append_take) begin
      tail <= crosses ? append_rotated : merged_word;
    end else if (state == RELOAD) begin
      tail <= read_word;
    end
  end

  assign tr_fill = fill;

  // log port
  always_comb begin
    ram_access = 1'b0;
    ram_write = 1'b0;
    ram_word = fill[11:3];
    ram_write_data = merged_word;
    if (append_take) begin
      ram_access = !log_full;
      ram_write = 1'b1;
    end else if (tail_flush) begin
      ram_access = 1'b1;
      ram_write = 1'b1;
      ram_write_data = tail;
    end else if (state == EXEC && (cmd_code == CMD_CLEAR_TAIL || cmd_code == CMD_RESTORE)) begin
      ram_access = !cut_word[9];
      ram_word = cut_word[8:0];
    end else if (state == PRIME) begin
      ram_access = 1'b1;
      ram_word = split_word[8:0];
    end else if (issue) begin
      ram_access = beat_read;
      ram_word = beat_word;
    end
  end

  spdm_ram_sp_256x64 u_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_access && !ram_word[8]),
    .write_en   (ram_write),
    .addr       (ram_word[7:0]),
    .write_data (ram_write_data),
    .read_data  (ram0_read_data)
  );

  spdm_ram_sp_256x64 u_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_access && ram_word[8]),
    .write_en   (ram_write),
    .addr       (ram_word[7:0]),
    .write_data (ram_write_data),
    .read_data  (ram1_read_data)
  );

  // A read result is used from the macro output until the next read. Nothing else touches the
  // macros while a beat waits, and their clocks are stopped, so the output holds.
  always_ff @(posedge clk) begin
    if (ram_access && !ram_write) begin
      read_select <= ram_word[8];
    end
  end

  assign read_word = read_select ? ram1_read_data : ram0_read_data;

  // stream plan, taken when the command executes
  assign session_cmd = cmd_code == CMD_HASH_SESSION;
  assign tail_empty = fill == vca_end;
  assign total_less_one = session_cmd ? fill + HASH_BYTES - 13'd1 : fill + ~vca_end;
  assign fill_last_byte = fill[2:0] - 3'd1;

  // A tail that starts inside a word needs one read ahead. Its last beat needs no read of its own
  // when the last byte lies in the word that the beat starts in, which also keeps a full log from
  // reading past word 511.
  always_ff @(posedge clk) begin
    if (state == EXEC) begin
      session <= session_cmd;
      split_word <= vca_end[12:3];
      split_byte <= vca_end[2:0];
      join_word <= vca_end[12:3] + 10'd6;
      last_beat <= total_less_one[12:3];
      last_bytes <= total_less_one[2:0] + 3'd1;
      prime <= !session_cmd && (vca_end[2:0] != 3'd0);
      skip_last_read <= !session_cmd && (vca_end[2:0] != 3'd0) && (fill_last_byte >= vca_end[2:0]);
    end
  end

  // byte sources of the current beat
  assign before_split = beat < split_word;
  assign at_split = beat == split_word;
  assign at_join = beat == join_word;
  assign after_join = beat > join_word;
  assign in_hash = session && !before_split && !after_join;
  assign split_lead = leading_bytes({1'b0, split_byte});

  always_comb begin
    if (!session || before_split) begin
      prefix_mask = 8'hFF;
    end else if (at_split) begin
      prefix_mask = split_lead;
    end else begin
      prefix_mask = 8'h00;
    end
  end

  always_comb begin
    if (!in_hash) begin
      hash_mask = 8'h00;
    end else if (at_split) begin
      hash_mask = ~split_lead;
    end else if (at_join) begin
      hash_mask = split_lead;
    end else begin
      hash_mask = 8'hFF;
    end
  end

  always_comb begin
    if (!session || before_split || (!at_join && !after_join)) begin
      suffix_mask = 8'h00;
    end else if (at_join) begin
      suffix_mask = ~split_lead;
    end else begin
      suffix_mask = 8'hFF;
    end
  end

  assign at_last = beat == last_beat;
  assign final_mask = (at_last && last_bytes != 3'd0) ? leading_bytes({1'b0, last_bytes}) : 8'hFF;
  assign beat_ram_mask = (prefix_mask | suffix_mask) & final_mask;
  assign beat_read = (beat_ram_mask != 8'h00) && !(at_last && skip_last_read);

  always_comb begin
    if (!session) begin
      beat_word = 9'(split_word + beat + {9'd0, prime});
    end else if (at_join || after_join) begin
      beat_word = 9'(beat - 10'd6);
    end else begin
      beat_word = beat[8:0];
    end
  end

  // beat issue
  assign own_push = pend_valid & msg_in_ready;
  assign issue = (state == STREAM) && beats_left && (!pend_valid || own_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      beats_left <= 1'b0;
    end else if (state == HASH_WAIT) begin
      beats_left <= 1'b1;
    end else if (issue) begin
      pend_valid <= 1'b1;
      beats_left <= !at_last;
    end else if (own_push) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HASH_WAIT) begin
      beat <= 10'd0;
    end else if (issue) begin
      beat <= beat + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pend_ram_mask <= beat_ram_mask;
      pend_hash_mask <= hash_mask & final_mask;
      pend_hash_index <= beat[2:0] - split_word[2:0];
      pend_first <= beat == 10'd0;
      pend_last <= at_last;
    end
  end

  // chain hash word
  always_comb begin
    case (pend_hash_index)
      3'd0: hash_word = chain_hash[383:320];
      3'd1: hash_word = chain_hash[319:256];
      3'd2: hash_word = chain_hash[255:192];
      3'd3: hash_word = chain_hash[191:128];
      3'd4: hash_word = chain_hash[127:64];
      default: hash_word = chain_hash[63:0];
    endcase
  end

  // One byte shifter serves both streams, since a message is either a session or a tail. A session
  // shifts the chain hash right by the VCA end's offset. A tail beat starts at that offset in the
  // word read for the previous beat, which is kept because the macro output moves on with the read
  // issued for this one.
  assign shift_word = session ? hash_word : read_word;

  always_ff @(posedge clk) begin
    if (session ? own_push : issue && prime) begin
      shift_prev <= shift_word;
    end
  end

  assign shift_bytes = session ? split_byte : 3'd0 - split_byte;
  assign shifted = 64'({shift_prev, shift_word} >> {shift_bytes, 3'b000});
  assign log_beat = session ? read_word : shifted;
  assign own_data = (log_beat & byte_lanes(pend_ram_mask)) | (shifted & byte_lanes(pend_hash_mask));

  // message link
  assign pass_take = pass_valid & pass_ready;
  assign pass_ready = pass_enable & msg_in_ready;
  assign pass_open_next = pass_take ? ~pass_last : pass_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      pass_enable <= 1'b0;
    end else begin
      pass_open <= pass_open_next;
      pass_enable <= (state_next == IDLE) || pass_open_next;
    end
  end

  assign msg_in_valid = own_push | pass_take;

  // The slice loads its input whenever it is empty. Zeros go in when no beat is taken, because
  // the pass_* inputs are not reset and would otherwise reach the SHA port's flags after reset.
  always_comb begin
    msg_in_data = '0;
    if (own_push) begin
      msg_in_data = {own_data, pend_first, pend_last, pend_last ? last_bytes : 3'd0, cmd_kind};
    end else if (pass_take) begin
      msg_in_data = {pass_data, pass_first, pass_last, pass_bytes, pass_kind};
    end
  end

  spdm_skid #(
    .WIDTH      (71),
    .CLEAR_DATA (1'b1)
  ) u_msg_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (msg_in_valid),
    .in_ready  (msg_in_ready),
    .in_data   (msg_in_data),
    .out_valid (sha_msg_valid),
    .out_ready (sha_msg_ready),
    .out_data  ({sha_msg_data, sha_msg_first, sha_msg_last, sha_msg_bytes, sha_msg_kind})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_first_taken <= 1'b0;
      msg_last_taken <= 1'b0;
    end else begin
      msg_first_taken <= sha_msg_valid & sha_msg_ready & sha_msg_first;
      msg_last_taken <= sha_msg_valid & sha_msg_ready & sha_msg_last;
    end
  end

  // digest intake
  assign rearm = (state == EXEC) && (cmd_code == CMD_RESTORE);

  spdm_transcript_digest u_digest (
    .clk             (clk),
    .rst_n           (rst_n),
    .sha_dig_valid   (sha_dig_valid),
    .sha_dig_ready   (sha_dig_ready),
    .sha_dig_data    (sha_dig_data),
    .sha_dig_last    (sha_dig_last),
    .msg_first_taken (msg_first_taken),
    .msg_last_taken  (msg_last_taken),
    .rearm           (rearm),
    .dig_valid       (dig_valid),
    .dig_data        (dig_data),
    .dig_ack         (dig_ack),
    .dig_intact      (dig_intact)
  );

  // chain hash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_hash_valid <= 1'b0;
    end else if (state == EXEC && cmd_code == CMD_LATCH_CHAIN_HASH && dig_intact) begin
      chain_hash_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXEC && cmd_code == CMD_LATCH_CHAIN_HASH && dig_intact) begin
      chain_hash <= dig_data;
    end
  end

endmodule
