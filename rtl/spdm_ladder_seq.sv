// Point-multiply sequencer: runs the fixed microprograms of the ROM below.
// Instructions issue in order, one per cycle at most, to the multiplier or to
// the add/subtract unit, and an instruction waits only while the operation in
// flight on the other unit shares a slot with it. Ladder loops rename slots
// S0 to S3 by the scalar bit, so the conditional swap is an address selection.
module spdm_ladder_seq (
  input  logic        clk,
  input  logic        rst_n,

  // program control
  input  logic        cmd_start,
  input  logic [3:0]  cmd_prog,
  input  logic [8:0]  start_step,
  output logic        idle,
  output logic        done,
  output logic [7:0]  status,
  output logic [23:0] cycles,

  // multiplier
  output logic        mul_start,
  output logic        mul_mod_n,
  output logic [5:0]  mul_a_addr,
  output logic [5:0]  mul_b_addr,
  output logic [5:0]  mul_r_addr,
  output logic        mul_a_const,
  output logic [3:0]  mul_a_index,
  output logic        mul_b_const,
  output logic [3:0]  mul_b_index,
  input  logic        mul_done,

  // add/subtract unit
  output logic        op_start,
  output logic [2:0]  op_kind,
  output logic        op_mod_n,
  output logic        op_a_const,
  output logic [5:0]  op_a_addr,
  output logic        op_b_const,
  output logic [5:0]  op_b_addr,
  output logic [5:0]  op_dst_addr,
  output logic        op_dst_short,
  input  logic        op_done,
  input  logic        op_less,
  input  logic        op_zero,
  input  logic [63:0] fetch_word
);

  // instruction word: op, modulus, flag, destination, operand a, operand b
  typedef logic [22:0] word_t;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_FIX = 4'd4;
  localparam logic [3:0] OP_UNFIX = 4'd5;
  localparam logic [3:0] OP_CMP = 4'd6;
  localparam logic [3:0] OP_CLR = 4'd7;
  localparam logic [3:0] OP_LOOP = 4'd8;
  localparam logic [3:0] OP_CALL = 4'd9;
  localparam logic [3:0] OP_RET = 4'd10;

  localparam logic MOD_P = 1'b0;
  localparam logic MOD_N = 1'b1;

  localparam logic [2:0] F_NONE = 3'd0;
  localparam logic [2:0] F_VALID_SET = 3'd1;
  localparam logic [2:0] F_VALID_AND = 3'd2;
  localparam logic [2:0] F_VALID_ZERO = 3'd3;
  localparam logic [2:0] F_R_ZERO = 3'd4;
  localparam logic [2:0] F_S_ZERO = 3'd5;
  localparam logic [2:0] F_EXP_BIT = 3'd6;

  localparam logic [1:0] LOOP_PLAIN = 2'd0;
  localparam logic [1:0] LOOP_LADDER = 2'd1;
  localparam logic [1:0] LOOP_EXP = 2'd2;

  // operands: slots, the base alias, and constants (index in the low four bits)
  localparam logic [4:0] S0 = 5'd0;
  localparam logic [4:0] S1 = 5'd1;
  localparam logic [4:0] S2 = 5'd2;
  localparam logic [4:0] S3 = 5'd3;
  localparam logic [4:0] S4 = 5'd4;
  localparam logic [4:0] S5 = 5'd5;
  localparam logic [4:0] S6 = 5'd6;
  localparam logic [4:0] S7 = 5'd7;
  localparam logic [4:0] S8 = 5'd8;
  localparam logic [4:0] S9 = 5'd9;
  localparam logic [4:0] SP = 5'd10;
  localparam logic [4:0] XB = 5'd11;
  localparam logic [4:0] ZERO = 5'd16;
  localparam logic [4:0] ONE = 5'd17;
  localparam logic [4:0] P = 5'd18;
  localparam logic [4:0] N = 5'd19;
  localparam logic [4:0] R2P = 5'd20;
  localparam logic [4:0] R2N = 5'd21;
  localparam logic [4:0] BM = 5'd22;
  localparam logic [4:0] GY = 5'd23;
  localparam logic [4:0] GXM = 5'd24;
  localparam logic [4:0] NONE = 5'd31;

  // add/subtract operations
  localparam logic [2:0] KIND_ADD = 3'd0;
  localparam logic [2:0] KIND_SUB = 3'd1;
  localparam logic [2:0] KIND_FIX = 3'd2;
  localparam logic [2:0] KIND_UNFIX = 3'd3;
  localparam logic [2:0] KIND_CMP = 3'd4;
  localparam logic [2:0] KIND_CLR = 3'd5;
  localparam logic [2:0] KIND_FETCH = 3'd6;

  // low 192 bits of n - 2, for the exponent loop, padded to the loop position's range
  localparam logic [255:0] EXPONENT_N = 256'h00000000_00000000_C7634D81_F4372DDF_581A0DB2_48B0A77A_ECEC196A_CCC52971;

  // program entry points
  localparam logic [7:0] L_CLEAR = 8'd0;
  localparam logic [7:0] L_POINT_CHECK = 8'd12;
  localparam logic [7:0] L_KEYGEN = 8'd28;
  localparam logic [7:0] L_ECDH = 8'd64;
  localparam logic [7:0] L_SIGN = 8'd79;
  localparam logic [7:0] L_LADDER = 8'd132;
  localparam logic [7:0] L_MODMUL_P = 8'd137;
  localparam logic [7:0] L_MODMUL_N = 8'd139;
  localparam logic [7:0] L_SMUL = 8'd141;
  localparam logic [7:0] L_SMUL_LOOP = 8'd159;
  localparam logic [7:0] L_INVP = 8'd203;
  localparam logic [7:0] L_WIPE = 8'd253;

  // encoders of the ROM table
  function automatic word_t encode(input logic [3:0] op, input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus, input logic [2:0] flag);
    encode = {op, modulus, flag, dst, a, b};
  endfunction

  function automatic word_t mul(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus, input logic [2:0] flag = F_NONE);
    mul = encode(OP_MUL, dst, a, b, modulus, flag);
  endfunction

  function automatic word_t add(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus, input logic [2:0] flag = F_NONE);
    add = encode(OP_ADD, dst, a, b, modulus, flag);
  endfunction

  function automatic word_t sub(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus, input logic [2:0] flag = F_NONE);
    sub = encode(OP_SUB, dst, a, b, modulus, flag);
  endfunction

  function automatic word_t fix(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus);
    fix = encode(OP_FIX, dst, a, b, modulus, F_NONE);
  endfunction

  function automatic word_t unfix(input logic [4:0] dst, input logic [4:0] a, input logic [4:0] b, input logic modulus);
    unfix = encode(OP_UNFIX, dst, a, b, modulus, F_NONE);
  endfunction

  function automatic word_t cmp(input logic [4:0] a, input logic [4:0] b, input logic [2:0] flag);
    cmp = encode(OP_CMP, NONE, a, b, MOD_P, flag);
  endfunction

  function automatic word_t clr(input logic [4:0] dst);
    clr = encode(OP_CLR, dst, NONE, NONE, MOD_P, F_NONE);
  endfunction

  function automatic word_t loop_block(input logic [8:0] count, input logic [5:0] length, input logic [1:0] kind);
    loop_block = {OP_LOOP, count, length, kind, 2'b00};
  endfunction

  function automatic word_t call(input logic [7:0] target, input logic [4:0] base);
    call = {OP_CALL, target, 6'd0, base};
  endfunction

  function automatic word_t ret();
    ret = encode(OP_RET, NONE, NONE, NONE, MOD_P, F_NONE);
  endfunction

  function automatic word_t stop();
    stop = encode(OP_END, NONE, NONE, NONE, MOD_P, F_NONE);
  endfunction

  // microprogram ROM, identical to the listing of the microprogram document
  logic [7:0] pc;
  word_t      rom_word;

  always_comb begin
    case (pc)
      // CLEAR
      8'd000: rom_word = clr(S0);
      8'd001: rom_word = clr(S1);
      8'd002: rom_word = clr(S2);
      8'd003: rom_word = clr(S3);
      8'd004: rom_word = clr(S4);
      8'd005: rom_word = clr(S5);
      8'd006: rom_word = clr(S6);
      8'd007: rom_word = clr(S7);
      8'd008: rom_word = clr(S8);
      8'd009: rom_word = clr(S9);
      8'd010: rom_word = clr(SP);
      8'd011: rom_word = call(L_WIPE, NONE);
      // POINT_CHECK
      8'd012: rom_word = cmp(S9, P, F_VALID_SET);
      8'd013: rom_word = cmp(S4, P, F_VALID_AND);
      8'd014: rom_word = mul(S6, S9, R2P, MOD_P);
      8'd015: rom_word = mul(S7, S4, R2P, MOD_P);
      8'd016: rom_word = mul(S8, S6, S6, MOD_P);
      8'd017: rom_word = mul(S7, S7, S7, MOD_P);
      8'd018: rom_word = mul(S8, S6, S8, MOD_P);
      8'd019: rom_word = sub(S8, S8, S6, MOD_P);
      8'd020: rom_word = sub(S8, S8, S6, MOD_P);
      8'd021: rom_word = sub(S8, S8, S6, MOD_P);
      8'd022: rom_word = add(S8, S8, BM, MOD_P);
      8'd023: rom_word = sub(S8, S8, S7, MOD_P, F_VALID_ZERO);
      8'd024: rom_word = clr(S6);
      8'd025: rom_word = clr(S7);
      8'd026: rom_word = clr(S8);
      8'd027: rom_word = call(L_WIPE, NONE);
      // KEYGEN
      8'd028: rom_word = call(L_SMUL, GXM);
      8'd029: rom_word = mul(S6, GXM, S1, MOD_P);
      8'd030: rom_word = mul(S7, GXM, S0, MOD_P);
      8'd031: rom_word = add(S8, S6, S0, MOD_P);
      8'd032: rom_word = sub(S6, S6, S0, MOD_P);
      8'd033: rom_word = mul(S6, S6, S6, MOD_P);
      8'd034: rom_word = sub(S7, S7, S1, MOD_P);
      8'd035: rom_word = sub(S7, S7, S1, MOD_P);
      8'd036: rom_word = sub(S7, S7, S1, MOD_P);
      8'd037: rom_word = mul(S7, S7, S8, MOD_P);
      8'd038: rom_word = mul(S8, S1, S3, MOD_P);
      8'd039: rom_word = mul(S7, S7, S3, MOD_P);
      8'd040: rom_word = mul(S6, S2, S6, MOD_P);
      8'd041: rom_word = mul(S2, BM, S1, MOD_P);
      8'd042: rom_word = sub(S7, S7, S6, MOD_P);
      8'd043: rom_word = mul(S2, S2, S8, MOD_P);
      8'd044: rom_word = mul(S6, GY, R2P, MOD_P);
      8'd045: rom_word = add(S2, S2, S2, MOD_P);
      8'd046: rom_word = add(S4, S2, S7, MOD_P);
      8'd047: rom_word = mul(S6, S6, S8, MOD_P);
      8'd048: rom_word = mul(S7, S6, S0, MOD_P);
      8'd049: rom_word = mul(S6, S6, S1, MOD_P);
      8'd050: rom_word = add(S0, S7, S7, MOD_P);
      8'd051: rom_word = add(S1, S6, S6, MOD_P);
      8'd052: rom_word = call(L_INVP, NONE);
      8'd053: rom_word = mul(S2, S2, ONE, MOD_P);
      8'd054: rom_word = mul(S0, S0, S2, MOD_P);
      8'd055: rom_word = mul(S1, S4, S2, MOD_P);
      8'd056: rom_word = unfix(S5, S5, N, MOD_N);
      8'd057: rom_word = clr(S2);
      8'd058: rom_word = clr(S3);
      8'd059: rom_word = clr(S4);
      8'd060: rom_word = clr(S6);
      8'd061: rom_word = clr(S7);
      8'd062: rom_word = clr(S8);
      8'd063: rom_word = stop();
      // ECDH
      8'd064: rom_word = mul(S4, S9, R2P, MOD_P);
      8'd065: rom_word = call(L_SMUL, S4);
      8'd066: rom_word = call(L_INVP, NONE);
      8'd067: rom_word = mul(S2, S2, ONE, MOD_P);
      8'd068: rom_word = mul(S0, S0, S2, MOD_P);
      8'd069: rom_word = clr(S1);
      8'd070: rom_word = clr(S2);
      8'd071: rom_word = clr(S3);
      8'd072: rom_word = clr(S4);
      8'd073: rom_word = clr(S5);
      8'd074: rom_word = clr(S6);
      8'd075: rom_word = clr(S7);
      8'd076: rom_word = clr(S8);
      8'd077: rom_word = clr(S9);
      8'd078: rom_word = stop();
      // SIGN
      8'd079: rom_word = call(L_SMUL, GXM);
      8'd080: rom_word = call(L_INVP, NONE);
      8'd081: rom_word = mul(S2, S2, ONE, MOD_P);
      8'd082: rom_word = mul(S0, S0, S2, MOD_P);
      8'd083: rom_word = add(S0, S0, ZERO, MOD_N, F_R_ZERO);
      8'd084: rom_word = unfix(S5, S5, N, MOD_N);
      8'd085: rom_word = mul(S5, S5, R2N, MOD_N);
      8'd086: rom_word = mul(S1, S5, S5, MOD_N);
      8'd087: rom_word = mul(S1, S1, S5, MOD_N);
      8'd088: rom_word = mul(S2, S1, S1, MOD_N);
      8'd089: rom_word = mul(S2, S2, S5, MOD_N);
      8'd090: rom_word = mul(S1, S2, S2, MOD_N);
      8'd091: rom_word = loop_block(9'd2, 6'd1, LOOP_PLAIN);
      8'd092: rom_word = mul(S1, S1, S1, MOD_N);
      8'd093: rom_word = mul(S1, S1, S2, MOD_N);
      8'd094: rom_word = mul(S2, S1, S1, MOD_N);
      8'd095: rom_word = loop_block(9'd5, 6'd1, LOOP_PLAIN);
      8'd096: rom_word = mul(S2, S2, S2, MOD_N);
      8'd097: rom_word = mul(S2, S2, S1, MOD_N);
      8'd098: rom_word = mul(S1, S2, S2, MOD_N);
      8'd099: rom_word = loop_block(9'd11, 6'd1, LOOP_PLAIN);
      8'd100: rom_word = mul(S1, S1, S1, MOD_N);
      8'd101: rom_word = mul(S1, S1, S2, MOD_N);
      8'd102: rom_word = mul(S2, S1, S1, MOD_N);
      8'd103: rom_word = loop_block(9'd23, 6'd1, LOOP_PLAIN);
      8'd104: rom_word = mul(S2, S2, S2, MOD_N);
      8'd105: rom_word = mul(S2, S2, S1, MOD_N);
      8'd106: rom_word = mul(S1, S2, S2, MOD_N);
      8'd107: rom_word = loop_block(9'd47, 6'd1, LOOP_PLAIN);
      8'd108: rom_word = mul(S1, S1, S1, MOD_N);
      8'd109: rom_word = mul(S1, S1, S2, MOD_N);
      8'd110: rom_word = mul(S2, S1, S1, MOD_N);
      8'd111: rom_word = loop_block(9'd95, 6'd1, LOOP_PLAIN);
      8'd112: rom_word = mul(S2, S2, S2, MOD_N);
      8'd113: rom_word = mul(S2, S2, S1, MOD_N);
      8'd114: rom_word = loop_block(9'd192, 6'd2, LOOP_EXP);
      8'd115: rom_word = mul(S2, S2, S2, MOD_N);
      8'd116: rom_word = mul(S2, S2, S5, MOD_N, F_EXP_BIT);
      8'd117: rom_word = mul(S3, S4, R2N, MOD_N);
      8'd118: rom_word = mul(S3, S0, S3, MOD_N);
      8'd119: rom_word = add(S6, S9, ZERO, MOD_N);
      8'd120: rom_word = add(S6, S6, S3, MOD_N);
      8'd121: rom_word = mul(S1, S2, S6, MOD_N);
      8'd122: rom_word = add(S1, S1, ZERO, MOD_N, F_S_ZERO);
      8'd123: rom_word = clr(S2);
      8'd124: rom_word = clr(S3);
      8'd125: rom_word = clr(S4);
      8'd126: rom_word = clr(S5);
      8'd127: rom_word = clr(S6);
      8'd128: rom_word = clr(S7);
      8'd129: rom_word = clr(S8);
      8'd130: rom_word = clr(S9);
      8'd131: rom_word = call(L_WIPE, NONE);
      // LADDER
      8'd132: rom_word = call(L_SMUL_LOOP, S4);
      8'd133: rom_word = clr(S6);
      8'd134: rom_word = clr(S7);
      8'd135: rom_word = clr(S8);
      8'd136: rom_word = stop();
      // MODMUL_P
      8'd137: rom_word = mul(S2, S0, S1, MOD_P);
      8'd138: rom_word = stop();
      // MODMUL_N
      8'd139: rom_word = mul(S2, S0, S1, MOD_N);
      8'd140: rom_word = stop();
      // SMUL
      8'd141: rom_word = mul(S1, ONE, R2P, MOD_P);
      8'd142: rom_word = fix(S5, S5, N, MOD_N);
      8'd143: rom_word = add(S0, XB, ZERO, MOD_P);
      8'd144: rom_word = mul(S6, XB, XB, MOD_P);
      8'd145: rom_word = mul(S7, BM, XB, MOD_P);
      8'd146: rom_word = add(S8, S1, S1, MOD_P);
      8'd147: rom_word = add(S8, S8, S1, MOD_P);
      8'd148: rom_word = add(S2, S6, S8, MOD_P);
      8'd149: rom_word = sub(S6, S6, S8, MOD_P);
      8'd150: rom_word = mul(S2, S2, S2, MOD_P);
      8'd151: rom_word = mul(S3, XB, S6, MOD_P);
      8'd152: rom_word = add(S7, S7, S7, MOD_P);
      8'd153: rom_word = add(S7, S7, S7, MOD_P);
      8'd154: rom_word = add(S7, S7, S7, MOD_P);
      8'd155: rom_word = sub(S2, S2, S7, MOD_P);
      8'd156: rom_word = add(S3, S3, BM, MOD_P);
      8'd157: rom_word = add(S3, S3, S3, MOD_P);
      8'd158: rom_word = add(S3, S3, S3, MOD_P);
      // SMUL_LOOP
      8'd159: rom_word = loop_block(9'd384, 6'd42, LOOP_LADDER);
      8'd160: rom_word = mul(S6, S0, S3, MOD_P);
      8'd161: rom_word = mul(S7, S1, S3, MOD_P);
      8'd162: rom_word = mul(S3, S2, S1, MOD_P);
      8'd163: rom_word = mul(S2, S0, S2, MOD_P);
      8'd164: rom_word = sub(S3, S6, S3, MOD_P);
      8'd165: rom_word = add(S6, S6, S6, MOD_P);
      8'd166: rom_word = sub(S6, S6, S3, MOD_P);
      8'd167: rom_word = mul(S3, S3, S3, MOD_P);
      8'd168: rom_word = sub(S2, S2, S7, MOD_P);
      8'd169: rom_word = sub(S2, S2, S7, MOD_P);
      8'd170: rom_word = sub(S2, S2, S7, MOD_P);
      8'd171: rom_word = mul(S6, S6, S2, MOD_P);
      8'd172: rom_word = mul(S7, S7, S7, MOD_P);
      8'd173: rom_word = add(S6, S6, S6, MOD_P);
      8'd174: rom_word = mul(S2, XB, S3, MOD_P);
      8'd175: rom_word = mul(S7, BM, S7, MOD_P);
      8'd176: rom_word = sub(S6, S6, S2, MOD_P);
      8'd177: rom_word = mul(S8, S0, S1, MOD_P);
      8'd178: rom_word = add(S7, S7, S7, MOD_P);
      8'd179: rom_word = add(S7, S7, S7, MOD_P);
      8'd180: rom_word = add(S2, S6, S7, MOD_P);
      8'd181: rom_word = mul(S0, S0, S0, MOD_P);
      8'd182: rom_word = mul(S1, S1, S1, MOD_P);
      8'd183: rom_word = mul(S6, BM, S1, MOD_P);
      8'd184: rom_word = add(S7, S1, S1, MOD_P);
      8'd185: rom_word = add(S7, S7, S1, MOD_P);
      8'd186: rom_word = add(S0, S0, S7, MOD_P);
      8'd187: rom_word = add(S7, S7, S7, MOD_P);
      8'd188: rom_word = sub(S7, S0, S7, MOD_P);
      8'd189: rom_word = add(S7, S7, S7, MOD_P);
      8'd190: rom_word = add(S7, S7, S7, MOD_P);
      8'd191: rom_word = mul(S0, S0, S0, MOD_P);
      8'd192: rom_word = mul(S1, S1, S6, MOD_P);
      8'd193: rom_word = mul(S6, S8, S6, MOD_P);
      8'd194: rom_word = add(S1, S1, S1, MOD_P);
      8'd195: rom_word = add(S1, S1, S1, MOD_P);
      8'd196: rom_word = mul(S7, S8, S7, MOD_P);
      8'd197: rom_word = add(S6, S6, S6, MOD_P);
      8'd198: rom_word = add(S6, S6, S6, MOD_P);
      8'd199: rom_word = add(S6, S6, S6, MOD_P);
      8'd200: rom_word = sub(S0, S0, S6, MOD_P);
      8'd201: rom_word = add(S1, S1, S7, MOD_P);
      8'd202: rom_word = ret();
      // INVP
      8'd203: rom_word = mul(S3, S1, S1, MOD_P);
      8'd204: rom_word = mul(S3, S3, S1, MOD_P);
      8'd205: rom_word = mul(S6, S3, S3, MOD_P);
      8'd206: rom_word = mul(S6, S6, S1, MOD_P);
      8'd207: rom_word = mul(S7, S6, S6, MOD_P);
      8'd208: rom_word = loop_block(9'd2, 6'd1, LOOP_PLAIN);
      8'd209: rom_word = mul(S7, S7, S7, MOD_P);
      8'd210: rom_word = mul(S7, S7, S6, MOD_P);
      8'd211: rom_word = mul(S3, S7, S7, MOD_P);
      8'd212: rom_word = loop_block(9'd5, 6'd1, LOOP_PLAIN);
      8'd213: rom_word = mul(S3, S3, S3, MOD_P);
      8'd214: rom_word = mul(S3, S3, S7, MOD_P);
      8'd215: rom_word = mul(S7, S3, S3, MOD_P);
      8'd216: rom_word = loop_block(9'd2, 6'd1, LOOP_PLAIN);
      8'd217: rom_word = mul(S7, S7, S7, MOD_P);
      8'd218: rom_word = mul(S7, S7, S6, MOD_P);
      8'd219: rom_word = mul(S6, S7, S7, MOD_P);
      8'd220: rom_word = loop_block(9'd14, 6'd1, LOOP_PLAIN);
      8'd221: rom_word = mul(S6, S6, S6, MOD_P);
      8'd222: rom_word = mul(S6, S6, S7, MOD_P);
      8'd223: rom_word = mul(S3, S6, S6, MOD_P);
      8'd224: rom_word = loop_block(9'd29, 6'd1, LOOP_PLAIN);
      8'd225: rom_word = mul(S3, S3, S3, MOD_P);
      8'd226: rom_word = mul(S3, S3, S6, MOD_P);
      8'd227: rom_word = mul(S8, S3, S3, MOD_P);
      8'd228: rom_word = loop_block(9'd59, 6'd1, LOOP_PLAIN);
      8'd229: rom_word = mul(S8, S8, S8, MOD_P);
      8'd230: rom_word = mul(S8, S8, S3, MOD_P);
      8'd231: rom_word = mul(S3, S8, S8, MOD_P);
      8'd232: rom_word = loop_block(9'd119, 6'd1, LOOP_PLAIN);
      8'd233: rom_word = mul(S3, S3, S3, MOD_P);
      8'd234: rom_word = mul(S3, S3, S8, MOD_P);
      8'd235: rom_word = mul(S2, S3, S3, MOD_P);
      8'd236: rom_word = loop_block(9'd14, 6'd1, LOOP_PLAIN);
      8'd237: rom_word = mul(S2, S2, S2, MOD_P);
      8'd238: rom_word = mul(S2, S2, S7, MOD_P);
      8'd239: rom_word = loop_block(9'd31, 6'd1, LOOP_PLAIN);
      8'd240: rom_word = mul(S2, S2, S2, MOD_P);
      8'd241: rom_word = mul(S2, S2, S6, MOD_P);
      8'd242: rom_word = mul(S2, S2, S2, MOD_P);
      8'd243: rom_word = mul(S2, S2, S1, MOD_P);
      8'd244: rom_word = mul(S2, S2, S2, MOD_P);
      8'd245: rom_word = mul(S2, S2, S1, MOD_P);
      8'd246: rom_word = loop_block(9'd94, 6'd1, LOOP_PLAIN);
      8'd247: rom_word = mul(S2, S2, S2, MOD_P);
      8'd248: rom_word = mul(S2, S2, S6, MOD_P);
      8'd249: rom_word = loop_block(9'd2, 6'd1, LOOP_PLAIN);
      8'd250: rom_word = mul(S2, S2, S2, MOD_P);
      8'd251: rom_word = mul(S2, S2, S1, MOD_P);
      8'd252: rom_word = ret();
      // WIPE
      8'd253: rom_word = mul(S8, ZERO, ZERO, MOD_P);
      8'd254: rom_word = add(S8, ZERO, ZERO, MOD_P);
      8'd255: rom_word = stop();
      default: rom_word = stop();
    endcase
  end

  // control state
  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    ISSUE,
    BIT_REQUEST,
    BIT_WAIT,
    DRAIN
  } state_t;

  state_t      state;
  word_t       ir;
  logic [8:0]  step_first;
  logic [7:0]  return_pc;
  logic [4:0]  base;
  logic        loop_active;
  logic [1:0]  loop_kind;
  logic [7:0]  loop_first;
  logic [7:0]  loop_last;
  logic [8:0]  loop_position;
  logic        ladder_bit;
  logic        exponent_bit;
  logic [23:0] counter;

  // fields of the current instruction
  logic [3:0] ir_op;
  logic       ir_modulus;
  logic [2:0] ir_flag;
  logic [4:0] ir_dst;
  logic [4:0] ir_a;
  logic [4:0] ir_b;
  logic [8:0] ir_count;
  logic [5:0] ir_length;
  logic [1:0] ir_kind;
  logic [7:0] ir_target;

  assign ir_op = ir[22:19];
  assign ir_modulus = ir[18];
  assign ir_flag = ir[17:15];
  assign ir_dst = ir[14:10];
  assign ir_a = ir[9:5];
  assign ir_b = ir[4:0];
  assign ir_count = ir[18:10];
  assign ir_length = ir[9:4];
  assign ir_kind = ir[3:2];
  assign ir_target = ir[18:11];

  // operand resolution: the base alias, then renaming of S0 to S3 by the scalar bit
  logic rename;

  assign rename = loop_active & (loop_kind == LOOP_LADDER) & ladder_bit;

  function automatic logic [4:0] resolve(input logic [4:0] code, input logic [4:0] base_code, input logic swap);
    logic [4:0] name;
    name = (code == XB) ? base_code : code;
    if (swap & (name[4:2] == 3'b000)) begin
      name[1] = ~name[1];
    end
    resolve = name;
  endfunction

  function automatic logic [5:0] word_address(input logic [3:0] slot);
    word_address = {slot, 2'b00} + {1'b0, slot, 1'b0};
  endfunction

  logic [4:0] dst_name;
  logic [4:0] a_name;
  logic [4:0] b_name;
  logic       a_in_memory;
  logic       b_in_memory;
  logic       dst_written;

  assign dst_name = resolve(ir_dst, base, rename);
  assign a_name = resolve(ir_a, base, rename);
  assign b_name = resolve(ir_b, base, rename);
  assign a_in_memory = ~a_name[4];
  assign b_in_memory = ~b_name[4];
  assign dst_written = (ir_op != OP_CMP) & ~dst_name[4];

  // operations in flight and their slots
  logic       mul_busy;
  logic [3:0] mul_dst_slot;
  logic [3:0] mul_a_slot;
  logic       mul_a_valid;
  logic [3:0] mul_b_slot;
  logic       mul_b_valid;
  logic       add_busy;
  logic       add_dst_valid;
  logic [3:0] add_dst_slot;
  logic [3:0] add_a_slot;
  logic       add_a_valid;
  logic [3:0] add_b_slot;
  logic       add_b_valid;
  logic [2:0] add_flag;

  // a new instruction clashes with the operation in flight when either writes a slot the other uses
  function automatic logic clash(input logic write_valid, input logic [3:0] write_slot,
                                 input logic read_a_valid, input logic [3:0] read_a_slot,
                                 input logic read_b_valid, input logic [3:0] read_b_slot,
                                 input logic other_write_valid, input logic [3:0] other_write_slot,
                                 input logic other_a_valid, input logic [3:0] other_a_slot,
                                 input logic other_b_valid, input logic [3:0] other_b_slot);
    logic hit_write;
    logic hit_read;
    hit_write = write_valid & ((other_write_valid & (write_slot == other_write_slot))
                             | (other_a_valid & (write_slot == other_a_slot))
                             | (other_b_valid & (write_slot == other_b_slot)));
    hit_read = other_write_valid & ((read_a_valid & (read_a_slot == other_write_slot))
                                  | (read_b_valid & (read_b_slot == other_write_slot)));
    clash = hit_write | hit_read;
  endfunction

  logic mul_may_issue;
  logic add_may_issue;
  logic mul_skipped;
  logic end_ready;

  assign mul_skipped = (ir_flag == F_EXP_BIT) & ~exponent_bit;

  logic mul_free;
  logic add_free;

  // a unit takes its next operation in the cycle its done pulse is seen
  assign mul_free = ~mul_busy | mul_done;
  assign add_free = ~add_busy | op_done;

  assign mul_may_issue = mul_free & ~(~add_free & clash(1'b1, dst_name[3:0], a_in_memory, a_name[3:0], b_in_memory, b_name[3:0],
                                                        add_dst_valid, add_dst_slot, add_a_valid, add_a_slot, add_b_valid, add_b_slot));
  assign add_may_issue = add_free & ~(~mul_free & clash(dst_written, dst_name[3:0], a_in_memory, a_name[3:0], b_in_memory, b_name[3:0],
                                                        1'b1, mul_dst_slot, mul_a_valid, mul_a_slot, mul_b_valid, mul_b_slot));
  assign end_ready = mul_free & add_free;

  // what the current instruction does in this cycle
  logic issue_mul;
  logic issue_add;
  logic advance;

  always_comb begin
    issue_mul = 1'b0;
    issue_add = 1'b0;
    advance = 1'b0;
    if (state == ISSUE) begin
      case (ir_op)
        OP_MUL: begin
          issue_mul = mul_may_issue & ~mul_skipped;
          advance = mul_may_issue | mul_skipped;
        end
        OP_ADD, OP_SUB, OP_FIX, OP_UNFIX, OP_CMP, OP_CLR: begin
          issue_add = add_may_issue;
          advance = add_may_issue;
        end
        default: begin
          advance = 1'b0;
        end
      endcase
    end
  end

  // next position in the program after an instruction that falls through
  logic       loop_wraps;
  logic       loop_ends;

  assign loop_wraps = loop_active & (pc == loop_last) & (loop_position != 9'd0);
  assign loop_ends = loop_active & (pc == loop_last) & (loop_position == 9'd0);

  // program entry
  logic [7:0] entry;

  always_comb begin
    case (cmd_prog)
      4'd0:    entry = L_CLEAR;
      4'd1:    entry = L_POINT_CHECK;
      4'd2:    entry = L_KEYGEN;
      4'd3:    entry = L_ECDH;
      4'd4:    entry = L_SIGN;
      4'd5:    entry = L_LADDER;
      4'd6:    entry = L_MODMUL_P;
      4'd7:    entry = L_MODMUL_N;
      default: entry = L_CLEAR;
    endcase
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      loop_active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_start) begin
            state <= FETCH;
            loop_active <= 1'b0;
          end
        end
        FETCH: begin
          state <= ISSUE;
        end
        ISSUE: begin
          case (ir_op)
            OP_END: begin
              if (end_ready) begin
                state <= IDLE;
                done <= 1'b1;
              end
            end
            OP_CALL, OP_RET: begin
              state <= FETCH;
            end
            OP_LOOP: begin
              if (step_first < ir_count) begin
                loop_active <= 1'b1;
                state <= (ir_kind == LOOP_LADDER) ? BIT_REQUEST : FETCH;
              end else begin
                state <= FETCH;
              end
            end
            default: begin
              if (advance) begin
                if (loop_ends) begin
                  loop_active <= 1'b0;
                end
                if ((loop_wraps | loop_ends) & (loop_kind == LOOP_LADDER)) begin
                  state <= loop_wraps ? BIT_REQUEST : DRAIN;
                end else begin
                  state <= FETCH;
                end
              end
            end
          endcase
        end
        BIT_REQUEST: begin
          if (end_ready) begin
            state <= BIT_WAIT;
          end
        end
        BIT_WAIT: begin
          if (op_done) begin
            state <= FETCH;
          end
        end
        DRAIN: begin
          if (end_ready) begin
            state <= FETCH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // program counter, call and loop registers
  always_ff @(posedge clk) begin
    if ((state == IDLE) & cmd_start) begin
      pc <= entry;
      step_first <= start_step;
      base <= NONE;
    end
    if (state == FETCH) begin
      ir <= rom_word;
      exponent_bit <= EXPONENT_N[loop_position[7:0]];
    end
    if (state == ISSUE) begin
      case (ir_op)
        OP_CALL: begin
          return_pc <= pc + 8'd1;
          base <= ir_b;
          pc <= ir_target;
        end
        OP_RET: begin
          pc <= return_pc;
        end
        OP_LOOP: begin
          loop_kind <= ir_kind;
          loop_first <= pc + 8'd1;
          loop_last <= pc + {2'b00, ir_length};
          loop_position <= ir_count - 9'd1 - step_first;
          if (step_first < ir_count) begin
            pc <= pc + 8'd1;
          end else begin
            pc <= pc + 8'd1 + {2'b00, ir_length};
          end
        end
        default: begin
          if (advance) begin
            if (loop_wraps) begin
              pc <= loop_first;
              loop_position <= loop_position - 9'd1;
            end else begin
              pc <= pc + 8'd1;
            end
          end
        end
      endcase
    end
    if ((state == BIT_WAIT) & op_done) begin
      ladder_bit <= fetch_word[loop_position[5:0]];
    end else if ((state == DRAIN) || !rst_n) begin
      ladder_bit <= 1'b0;
    end
  end

  // bookkeeping of the two units
  logic fetch_issue;

  assign fetch_issue = (state == BIT_REQUEST) & end_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
      add_busy <= 1'b0;
    end else begin
      if (issue_mul) begin
        mul_busy <= 1'b1;
      end else if (mul_done) begin
        mul_busy <= 1'b0;
      end
      if (issue_add | fetch_issue) begin
        add_busy <= 1'b1;
      end else if (op_done) begin
        add_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_mul) begin
      mul_dst_slot <= dst_name[3:0];
      mul_a_slot <= a_name[3:0];
      mul_a_valid <= a_in_memory;
      mul_b_slot <= b_name[3:0];
      mul_b_valid <= b_in_memory;
    end
    if (issue_add) begin
      add_dst_valid <= dst_written;
      add_dst_slot <= dst_name[3:0];
      add_a_slot <= a_name[3:0];
      add_a_valid <= a_in_memory;
      add_b_slot <= b_name[3:0];
      add_b_valid <= b_in_memory;
      add_flag <= ir_flag;
    end
    if (fetch_issue) begin
      add_dst_valid <= 1'b0;
      add_a_slot <= 4'd5;
      add_a_valid <= 1'b1;
      add_b_valid <= 1'b0;
      add_flag <= F_NONE;
    end
  end

  // A constant operand of a multiplication still gets an address range, so that the datapath can tell
  // from the address of each read which operand it is for. The range is one the other operand does not use.
  logic [3:0] a_const_slot;
  logic [3:0] b_const_slot;

  assign a_const_slot = (b_in_memory & (b_name[3:0] == 4'd8)) ? 4'd6 : 4'd8;
  assign b_const_slot = (a_in_memory & (a_name[3:0] == 4'd9)) ? 4'd7 : 4'd9;

  // unit commands, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_start <= 1'b0;
      op_start <= 1'b0;
    end else begin
      mul_start <= issue_mul;
      op_start <= issue_add | fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_mul) begin
      mul_mod_n <= ir_modulus;
      mul_a_addr <= a_in_memory ? word_address(a_name[3:0]) : word_address(a_const_slot);
      mul_b_addr <= b_in_memory ? word_address(b_name[3:0]) : word_address(b_const_slot);
      mul_r_addr <= word_address(dst_name[3:0]);
      mul_a_const <= ~a_in_memory;
      mul_a_index <= a_name[3:0];
      mul_b_const <= ~b_in_memory;
      mul_b_index <= b_name[3:0];
    end
    if (issue_add) begin
      case (ir_op)
        OP_SUB:   op_kind <= KIND_SUB;
        OP_FIX:   op_kind <= KIND_FIX;
        OP_UNFIX: op_kind <= KIND_UNFIX;
        OP_CMP:   op_kind <= KIND_CMP;
        OP_CLR:   op_kind <= KIND_CLR;
        default:  op_kind <= KIND_ADD;
      endcase
      op_mod_n <= ir_modulus;
      op_a_const <= ~a_in_memory;
      op_a_addr <= a_in_memory ? word_address(a_name[3:0]) : {2'b00, a_name[3:0]};
      op_b_const <= ~b_in_memory;
      op_b_addr <= b_in_memory ? word_address(b_name[3:0]) : {2'b00, b_name[3:0]};
      op_dst_addr <= word_address(dst_name[3:0]);
      op_dst_short <= (dst_name == SP);
    end
    if (fetch_issue) begin
      op_kind <= KIND_FETCH;
      op_a_const <= 1'b0;
      op_a_addr <= 6'd30 + {3'd0, loop_position[8:6]};
    end
  end

  // status flags of the program
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else if ((state == IDLE) & cmd_start) begin
      status <= 8'd0;
    end else if (op_done & add_busy) begin
      case (add_flag)
        F_VALID_SET:  status[0] <= op_less;
        F_VALID_AND:  status[0] <= status[0] & op_less;
        F_VALID_ZERO: status[0] <= status[0] & op_zero;
        F_R_ZERO:     status[1] <= op_zero;
        F_S_ZERO:     status[2] <= op_zero;
        default:      status <= status;
      endcase
    end
  end

  // cycle count from the accepted command to done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= 24'd0;
      cycles <= 24'd0;
    end else begin
      if ((state == IDLE) & cmd_start) begin
        counter <= 24'd1;
      end else if (state != IDLE) begin
        counter <= counter + 24'd1;
      end
      if ((state == ISSUE) & (ir_op == OP_END) & end_ready) begin
        cycles <= counter + 24'd1;
      end
    end
  end

  assign idle = (state == IDLE);

endmodule
