// SHA-384 digest intake: collects six beats, first beat most significant, and holds them until dig_ack.
// After reset, and after a restore, beats are dropped until a message that started after it has
// been sent whole, so a digest owed for an older message is never taken. A message's first beat
// drops a partly collected digest, and a frame with last on the wrong beat is dropped too.
// The link events arrive registered, one cycle after their transfer, and a digest beat can come in
// that very cycle. Such a beat is judged as though the event had already acted: it is collected
// once the discard window has closed on it, and it starts a new frame after a first beat.
module spdm_transcript_digest (
  input  logic         clk,
  input  logic         rst_n,

  // digest link
  input  logic         sha_dig_valid,
  output logic         sha_dig_ready,
  input  logic [63:0]  sha_dig_data,
  input  logic         sha_dig_last,

  // message link events, registered at the port
  input  logic         msg_first_taken,
  input  logic         msg_last_taken,
  input  logic         rearm,

  // collected digest
  output logic         dig_valid,
  output logic [383:0] dig_data,
  input  logic         dig_ack,
  output logic         dig_intact
);

  logic       port_take;
  logic       ready_q;
  logic       collect;
  logic       completes;
  logic       dig_valid_next;
  logic       discard;
  logic       started;
  logic       started_now;
  logic       resync;
  logic [2:0] beat_count;
  logic       open_now;
  logic       resync_now;
  logic [2:0] count_now;

  // Beats shift straight into the digest register. Ready is dropped from the cycle after the
  // sixth beat, so no beat ever has to wait inside the block.
  assign sha_dig_ready = rst_n & ready_q;
  assign port_take = sha_dig_valid & sha_dig_ready;
  assign open_now = ~discard | (msg_last_taken & started_now);
  assign resync_now = resync & ~msg_first_taken;
  assign count_now = msg_first_taken ? 3'd0 : beat_count;
  assign collect = port_take & ~rearm & open_now & ~resync_now;
  assign completes = collect & sha_dig_last & (count_now == 3'd5);
  assign dig_valid_next = !rearm && (completes || (dig_valid && !dig_ack));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !dig_valid_next;
    end
  end

  // discard window
  assign started_now = started | msg_first_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || rearm) begin
      discard <= 1'b1;
      started <= 1'b0;
    end else begin
      started <= started_now;
      if (msg_last_taken && started_now) begin
        discard <= 1'b0;
      end
    end
  end

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n || rearm) begin
      beat_count <= 3'd0;
      resync <= 1'b0;
    end else if (port_take && resync_now) begin
      resync <= ~sha_dig_last;
    end else if (collect) begin
      if (sha_dig_last || count_now == 3'd5) begin
        beat_count <= 3'd0;
        resync <= ~sha_dig_last;
      end else begin
        beat_count <= count_now + 3'd1;
      end
    end else if (msg_first_taken) begin
      beat_count <= 3'd0;
      resync <= 1'b0;
    end
  end

  // held digest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dig_valid <= 1'b0;
      dig_intact <= 1'b0;
    end else begin
      dig_valid <= dig_valid_next;
      if (rearm) begin
        dig_intact <= 1'b0;
      end else if (collect) begin
        dig_intact <= completes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collect) begin
      dig_data <= {dig_data[319:0], sha_dig_data};
    end
  end

endmodule
