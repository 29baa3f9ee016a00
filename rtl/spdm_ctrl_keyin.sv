// Key-vault intake and the signing-key register.
// Beats pass a skid slice and are framed by key_first and key_last; after reset
// everything up to the next key_first is dropped. Each beat is written straight
// into the key register and compared with n, so the status of a complete key is
// known one cycle after its sixth beat. The test key of the debug state enters
// through the same register and the same range check. A core reset and DEBUG_ENTER's clear
// write zero into every word of the key register, and the clear empties the slice.
module spdm_ctrl_keyin (
  input  logic        clk,
  input  logic        rst_n,

  // key vault
  input  logic        key_valid,
  output logic        key_ready,
  input  logic [63:0] key_data,
  input  logic        key_first,
  input  logic        key_last,

  // control
  input  logic        hold,
  input  logic        clear,
  input  logic        test_load,
  input  logic [2:0]  test_index,
  input  logic [63:0] test_data,

  // key words, word 0 least significant
  input  logic [2:0]  word_select,
  output logic [63:0] key_word,
  output logic        key_loaded,
  output logic        key_good
);

  localparam logic [1:0] KEY_NONE = 2'd0;
  localparam logic [1:0] KEY_VALID = 2'd1;
  localparam logic [1:0] KEY_INVALID = 2'd2;

  logic        beat_valid;
  logic        beat_take;
  logic [65:0] beat_bundle;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  logic [383:0] key_value;
  logic [1:0]   status;
  logic         in_frame;
  logic [2:0]   position;
  logic         judge;

  logic         step;
  logic         step_first;
  logic [2:0]   step_index;
  logic [63:0]  step_data;
  logic         framed;
  logic         frame_error;
  logic         key_below;
  logic         key_nonzero;

  // port registers
  spdm_skid #(.WIDTH(66), .CLEAR_DATA(1'b1)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (clear),
    .in_valid  (key_valid),
    .in_ready  (key_ready),
    .in_data   ({key_first, key_last, key_data}),
    .out_valid (beat_valid),
    .out_ready (~hold),
    .out_data  (beat_bundle)
  );

  assign beat_first = beat_bundle[65];
  assign beat_last = beat_bundle[64];
  assign beat_data = beat_bundle[63:0];
  assign beat_take = beat_valid & ~hold;

  // framing
  assign framed = beat_take & (beat_first | in_frame);
  assign step_index = test_load ? test_index : (beat_first ? 3'd0 : position);
  assign frame_error = beat_last != (step_index == 3'd5);
  assign step = test_load | framed;
  assign step_first = step_index == 3'd0;
  assign step_data = test_load ? test_data : beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_frame <= 1'b0;
      position <= 3'd0;
    end else if (framed) begin
      in_frame <= ~beat_last & ~frame_error;
      position <= step_index + 3'd1;
    end
  end

  // key register, written in place, and zero in each cycle of a core reset and of the clear
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      key_value <= '0;
    end else if (step) begin
      case (step_index)
        3'd0:    key_value[383:320] <= step_data;
        3'd1:    key_value[319:256] <= step_data;
        3'd2:    key_value[255:192] <= step_data;
        3'd3:    key_value[191:128] <= step_data;
        3'd4:    key_value[127:64] <= step_data;
        default: key_value[63:0] <= step_data;
      endcase
    end
  end

  spdm_ctrl_range #(.BOUND(spdm_pkg::P384_N)) u_range (
    .clk     (clk),
    .step    (step),
    .first   (step_first),
    .index   (step_index),
    .beat    (step_data),
    .below   (key_below),
    .nonzero (key_nonzero)
  );

  // Status: the old key is gone once a new frame starts writing over it. A first beat right
  // after a complete frame wins over that frame's verdict, which is one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      status <= KEY_NONE;
      judge <= 1'b0;
    end else begin
      judge <= test_load ? (test_index == 3'd5) : (framed & beat_last & ~frame_error);
      if (framed & frame_error) begin
        status <= KEY_INVALID;
      end else if (step & step_first) begin
        status <= KEY_NONE;
      end else if (judge) begin
        status <= (key_below & key_nonzero) ? KEY_VALID : KEY_INVALID;
      end
    end
  end

  // word select for the field-memory load
  always_comb begin
    case (word_select)
      3'd5:    key_word = key_value[383:320];
      3'd4:    key_word = key_value[319:256];
      3'd3:    key_word = key_value[255:192];
      3'd2:    key_word = key_value[191:128];
      3'd1:    key_word = key_value[127:64];
      default: key_word = key_value[63:0];
    endcase
  end

  assign key_loaded = status != KEY_NONE;
  assign key_good = status == KEY_VALID;

endmodule
