// Apply of the LDL^H inverse to the normalized matched filter
//
// A forward half computes w = L^-1 zn and the scaled v2 and v3, a back half the scaled v1 and v0,
// x = L^-H v and the output shift of each x. Both run fixed programs, on one shared datapath where
// the datapath work of an RE fits in ISSUE_CYCLES, else on one each. Where ISSUE_CYCLES is shorter
// than the latency of 61 cycles, the back half copies its operands so that the next RE can enter.
module mmse_apply
  import pucch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          in_valid,
  input  re_ctx_t                       in_ctx,
  input  logic [5:0][1:0][NORM_W-1:0]   in_l,
  input  logic [3:0][NORM_W-1:0]        in_y,
  input  logic [3:0][4:0]               in_p,
  input  logic [3:0][1:0][NORM_W-1:0]   in_z,
  input  logic [7:0]                    in_shift,
  output logic                          out_valid,
  output re_ctx_t                       out_ctx,
  output logic [3:0][1:0][SAMPLE_W-1:0] out_o
);

  // Program steps
  localparam int FORWARD_LAST_STEP = 27;
  localparam int BACK_START = FORWARD_LAST_STEP + 1;
  localparam int BACK_LAST_STEP = 32;
  localparam int LATENCY = 1 + BACK_START + BACK_LAST_STEP;
  localparam bit HOLD_COPIES = LATENCY >= ISSUE_CYCLES;

  // Result codes
  localparam logic [4:0] R_W1R = 5'd0;
  localparam logic [4:0] R_W1I = 5'd1;
  localparam logic [4:0] R_W2R = 5'd2;
  localparam logic [4:0] R_W2I = 5'd3;
  localparam logic [4:0] R_W3R = 5'd4;
  localparam logic [4:0] R_W3I = 5'd5;
  localparam int FORWARD_RESULTS = 6;
  localparam logic [4:0] R_V0R = 5'd6;
  localparam logic [4:0] R_V0I = 5'd7;
  localparam logic [4:0] R_V1R = 5'd8;
  localparam logic [4:0] R_V1I = 5'd9;
  localparam logic [4:0] R_V2R = 5'd10;
  localparam logic [4:0] R_V2I = 5'd11;
  localparam logic [4:0] R_V3R = 5'd12;
  localparam logic [4:0] R_V3I = 5'd13;
  localparam logic [4:0] R_X1R = 5'd14;
  localparam logic [4:0] R_X1I = 5'd15;
  localparam logic [4:0] R_X2R = 5'd16;
  localparam logic [4:0] R_X2I = 5'd17;
  localparam int RESULTS = 18;
  localparam logic [4:0] R_NONE = 5'd31;

  // Result registers. With one RE at a time, v and then x take the place of w once it is used
  // up (v0 has its own), so eight registers serve.
  localparam int PLACES = HOLD_COPIES ? RESULTS : 8;

  function automatic int place(input logic [4:0] code);
    if (HOLD_COPIES) begin
      return int'(code);
    end
    case (code)
      R_V1R, R_X1R: return int'(R_W1R);
      R_V1I, R_X1I: return int'(R_W1I);
      R_V2R, R_X2R: return int'(R_W2R);
      R_V2I, R_X2I: return int'(R_W2I);
      R_V3R:        return int'(R_W3R);
      R_V3I:        return int'(R_W3I);
      default:      return int'(code);
    endcase
  endfunction

  // Operand codes
  localparam logic [3:0] A_L10R = 4'd0;
  localparam logic [3:0] A_L10I = 4'd1;
  localparam logic [3:0] A_L20R = 4'd2;
  localparam logic [3:0] A_L20I = 4'd3;
  localparam logic [3:0] A_L30R = 4'd4;
  localparam logic [3:0] A_L30I = 4'd5;
  localparam logic [3:0] A_L21R = 4'd6;
  localparam logic [3:0] A_L21I = 4'd7;
  localparam logic [3:0] A_L31R = 4'd8;
  localparam logic [3:0] A_L31I = 4'd9;
  localparam logic [3:0] A_L32R = 4'd10;
  localparam logic [3:0] A_L32I = 4'd11;
  localparam logic [3:0] A_YA = 4'd12;
  localparam logic [3:0] A_YB = 4'd13;

  localparam logic [3:0] B_W0R = 4'd0;
  localparam logic [3:0] B_W0I = 4'd1;
  localparam logic [3:0] B_W1R = 4'd2;
  localparam logic [3:0] B_W1I = 4'd3;
  localparam logic [3:0] B_W2R = 4'd4;
  localparam logic [3:0] B_W2I = 4'd5;
  localparam logic [3:0] B_W3R = 4'd6;
  localparam logic [3:0] B_W3I = 4'd7;
  localparam logic [3:0] B_V3R = 4'd8;
  localparam logic [3:0] B_V3I = 4'd9;
  localparam logic [3:0] B_X2R = 4'd10;
  localparam logic [3:0] B_X2I = 4'd11;
  localparam logic [3:0] B_X1R = 4'd12;
  localparam logic [3:0] B_X1I = 4'd13;

  localparam logic [2:0] BASE_ZERO = 3'd0;
  localparam logic [2:0] BASE_R1 = 3'd1;
  localparam logic [2:0] BASE_I1 = 3'd2;
  localparam logic [2:0] BASE_R2 = 3'd3;
  localparam logic [2:0] BASE_I2 = 3'd4;
  localparam logic [2:0] BASE_R3 = 3'd5;
  localparam logic [2:0] BASE_I3 = 3'd6;

  // Shifts: 14, or 2 + p
  localparam logic SHIFT_14 = 1'b0;
  localparam logic SHIFT_P = 1'b1;

  localparam logic SUB = 1'b1;
  localparam logic ADD = 1'b0;

  // One program step. Base and reciprocal codes name zn1 to zn3 and y2, y3 in the forward half,
  // v0 to v2 and y0, y1 in the back half.
  typedef struct packed {
    logic       mac;
    logic [3:0] a;
    logic [3:0] b;
    logic       sub;
    logic       first;
    logic       last;
    logic [2:0] base;
    logic       shift;
    logic [4:0] dest;
    logic       output_x;
    logic [2:0] output_index;
  } term_t;

  function automatic term_t idle();
    return '0;
  endfunction

  // v = rnd(w y, 2 + p), one term
  function automatic term_t scale(input logic [3:0] a, input logic [3:0] b, input logic [4:0] dest);
    return '{mac: 1'b1, a: a, b: b, sub: ADD, first: 1'b1, last: 1'b1, base: BASE_ZERO,
             shift: SHIFT_P, dest: dest, output_x: 1'b0, output_index: 3'd0};
  endfunction

  // w or x = rnd(base << 14 - sum, 14): first, middle and last term
  function automatic term_t open(input logic [3:0] a, input logic [3:0] b, input logic sub,
                                 input logic [2:0] base);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b1, last: 1'b0, base: base,
             shift: SHIFT_14, dest: R_NONE, output_x: 1'b0, output_index: 3'd0};
  endfunction

  function automatic term_t more(input logic [3:0] a, input logic [3:0] b, input logic sub);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b0, last: 1'b0, base: BASE_ZERO,
             shift: SHIFT_14, dest: R_NONE, output_x: 1'b0, output_index: 3'd0};
  endfunction

  function automatic term_t close(input logic [3:0] a, input logic [3:0] b, input logic sub,
                                  input logic [4:0] dest);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b0, last: 1'b1, base: BASE_ZERO,
             shift: SHIFT_14, dest: dest, output_x: 1'b0, output_index: 3'd0};
  endfunction

  function automatic term_t close_out(input logic [3:0] a, input logic [3:0] b, input logic sub,
                                      input logic [4:0] dest, input logic [2:0] index);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b0, last: 1'b1, base: BASE_ZERO,
             shift: SHIFT_14, dest: dest, output_x: 1'b1, output_index: index};
  endfunction

  // Forward: w1 to w3, then v2 and v3 for the back half
  function automatic term_t forward_program(input int step);
    case (step)
      0:  return open(A_L10R, B_W0R, SUB, BASE_R1);
      1:  return close(A_L10I, B_W0I, ADD, R_W1R);
      2:  return open(A_L10R, B_W0I, SUB, BASE_I1);
      3:  return close(A_L10I, B_W0R, SUB, R_W1I);
      4:  return open(A_L20R, B_W0R, SUB, BASE_R2);
      5:  return more(A_L20I, B_W0I, ADD);
      6:  return more(A_L21R, B_W1R, SUB);
      7:  return close(A_L21I, B_W1I, ADD, R_W2R);
      8:  return open(A_L20R, B_W0I, SUB, BASE_I2);
      9:  return more(A_L20I, B_W0R, SUB);
      10: return more(A_L21R, B_W1I, SUB);
      11: return close(A_L21I, B_W1R, SUB, R_W2I);
      12: return open(A_L30R, B_W0R, SUB, BASE_R3);
      13: return more(A_L30I, B_W0I, ADD);
      14: return more(A_L31R, B_W1R, SUB);
      15: return more(A_L31I, B_W1I, ADD);
      16: return more(A_L32R, B_W2R, SUB);
      17: return close(A_L32I, B_W2I, ADD, R_W3R);
      18: return open(A_L30R, B_W0I, SUB, BASE_I3);
      19: return more(A_L30I, B_W0R, SUB);
      20: return more(A_L31R, B_W1I, SUB);
      21: return more(A_L31I, B_W1R, SUB);
      22: return more(A_L32R, B_W2I, SUB);
      23: return close(A_L32I, B_W2R, SUB, R_W3I);
      24: return scale(A_YA, B_W2R, R_V2R);
      25: return scale(A_YA, B_W2I, R_V2I);
      26: return scale(A_YB, B_W3R, R_V3R);
      27: return scale(A_YB, B_W3I, R_V3I);
      default: return idle();
    endcase
  endfunction

  // Back: v1 and v0, then x2 to x0 and their output shift. x3 = v3 goes to the output shift
  // in steps 2 and 3.
  function automatic term_t back_program(input int step);
    case (step)
      0:  return scale(A_YB, B_W1R, R_V1R);
      1:  return scale(A_YB, B_W1I, R_V1I);
      2:  return open(A_L32R, B_V3R, SUB, BASE_R3);
      3:  return close_out(A_L32I, B_V3I, SUB, R_X2R, 3'd4);
      4:  return open(A_L32R, B_V3I, SUB, BASE_I3);
      5:  return close_out(A_L32I, B_V3R, ADD, R_X2I, 3'd5);
      6:  return scale(A_YA, B_W0R, R_V0R);
      7:  return scale(A_YA, B_W0I, R_V0I);
      8:  return open(A_L31R, B_V3R, SUB, BASE_R2);
      9:  return more(A_L31I, B_V3I, SUB);
      10: return more(A_L21R, B_X2R, SUB);
      11: return close_out(A_L21I, B_X2I, SUB, R_X1R, 3'd2);
      12: return open(A_L31R, B_V3I, SUB, BASE_I2);
      13: return more(A_L31I, B_V3R, ADD);
      14: return more(A_L21R, B_X2I, SUB);
      15: return close_out(A_L21I, B_X2R, ADD, R_X1I, 3'd3);
      16: return open(A_L30R, B_V3R, SUB, BASE_R1);
      17: return more(A_L30I, B_V3I, SUB);
      18: return more(A_L20R, B_X2R, SUB);
      19: return more(A_L20I, B_X2I, SUB);
      20: return more(A_L10R, B_X1R, SUB);
      21: return close_out(A_L10I, B_X1I, SUB, R_NONE, 3'd0);
      22: return open(A_L30R, B_V3I, SUB, BASE_I1);
      23: return more(A_L30I, B_V3R, ADD);
      24: return more(A_L20R, B_X2I, SUB);
      25: return more(A_L20I, B_X2R, ADD);
      26: return more(A_L10R, B_X1I, SUB);
      27: return close_out(A_L10I, B_X1R, ADD, R_NONE, 3'd1);
      default: return idle();
    endcase
  endfunction

  localparam int X3_REAL_STEP = 2;
  localparam int X3_IMAG_STEP = 3;

  // Datapath window
  function automatic int last_back_mac_step();
    int last;
    last = 0;
    for (int step = 0; step <= BACK_LAST_STEP; step++) begin
      if (back_program(step).mac) begin
        last = step;
      end
    end
    return last;
  endfunction

  localparam int MAC_WINDOW = BACK_START + last_back_mac_step() + 1;
  localparam bit SHARED_MAC = MAC_WINDOW <= ISSUE_CYCLES;

  if (FORWARD_LAST_STEP + 2 > ISSUE_CYCLES) begin : g_forward_too_long
    $error("mmse_apply: forward half takes %0d cycles, over ISSUE_CYCLES", FORWARD_LAST_STEP + 2);
  end
  if (BACK_LAST_STEP + 2 > ISSUE_CYCLES) begin : g_back_too_long
    $error("mmse_apply: back half takes %0d cycles, over ISSUE_CYCLES", BACK_LAST_STEP + 2);
  end

  // Program counters
  logic       forward_active;
  logic [5:0] forward_step;
  logic       back_active;
  logic [5:0] back_step;
  logic       handoff;

  assign handoff = forward_active && forward_step == 6'(FORWARD_LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_active <= 1'b0;
      forward_step <= '0;
      back_active <= 1'b0;
      back_step <= '0;
    end else begin
      if (in_valid) begin
        forward_active <= 1'b1;
        forward_step <= '0;
      end else if (handoff) begin
        forward_active <= 1'b0;
      end else if (forward_active) begin
        forward_step <= forward_step + 6'd1;
      end

      if (handoff) begin
        back_active <= 1'b1;
        back_step <= '0;
      end else if (back_active && back_step == 6'(BACK_LAST_STEP)) begin
        back_active <= 1'b0;
      end else if (back_active) begin
        back_step <= back_step + 6'd1;
      end
    end
  end

  assign out_valid = back_active && back_step == 6'(BACK_LAST_STEP);

  term_t forward_term;
  term_t back_term;

  assign forward_term = forward_active ? forward_program(int'(forward_step)) : idle();
  assign back_term = back_active ? back_program(int'(back_step)) : idle();

  // Capture, without the loading, which only the lanes use
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (capture_clk)
  );

  logic [5:0][1:0][NORM_W-1:0] forward_l;
  logic [3:0][NORM_W-1:0]      forward_y;
  logic [3:0][4:0]             forward_p;
  logic [3:0][1:0][NORM_W-1:0] forward_z;
  logic [7:0]                  forward_shift;
  re_ctx_t                     forward_ctx;
  logic [SEQ_W-1:0]            ctx_seq;
  logic [6:0]                  ctx_re_index;
  logic [3:0]                  ctx_symbol;
  logic [3:0]                  ctx_subcarrier;
  logic                        ctx_slot;
  logic [USERS-1:0]            ctx_mask;
  logic                        ctx_last;

  always_ff @(posedge capture_clk) begin
    forward_l <= in_l;
    forward_y <= in_y;
    forward_p <= in_p;
    forward_z <= in_z;
    forward_shift <= in_shift;
    ctx_seq <= in_ctx.seq;
    ctx_re_index <= in_ctx.re_index;
    ctx_symbol <= in_ctx.symbol;
    ctx_subcarrier <= in_ctx.subcarrier;
    ctx_slot <= in_ctx.slot;
    ctx_mask <= in_ctx.mask;
    ctx_last <= in_ctx.last;
  end

  always_comb begin
    forward_ctx = '0;
    forward_ctx.seq = ctx_seq;
    forward_ctx.re_index = ctx_re_index;
    forward_ctx.symbol = ctx_symbol;
    forward_ctx.subcarrier = ctx_subcarrier;
    forward_ctx.slot = ctx_slot;
    forward_ctx.mask = ctx_mask;
    forward_ctx.last = ctx_last;
  end

  // Result registers, each written by one half
  logic                      forward_valid;
  logic signed [APPLY_W-1:0] forward_value;
  logic [4:0]                forward_dest;
  logic                      back_valid;
  logic signed [APPLY_W-1:0] back_value;
  logic [8:0]                back_tag;
  logic [APPLY_W-1:0]        result [PLACES];

  function automatic bit forward_writes(input int index);
    return index < FORWARD_RESULTS || 5'(index) == R_V2R || 5'(index) == R_V2I
           || 5'(index) == R_V3R || 5'(index) == R_V3I;
  endfunction

  for (genvar index = 0; index < PLACES; index++) begin : g_result
    logic               result_clk;
    logic               write;
    logic [APPLY_W-1:0] value;

    if (forward_writes(index)) begin : g_forward
      assign write = forward_valid && place(forward_dest) == index;
    end else begin : g_back
      assign write = back_valid && place(back_tag[4:0]) == index;
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (write),
      .test_en (test_mode),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= forward_writes(index) ? forward_value : back_value;
    end

    assign result[index] = value;
  end

  // Back-half operands, copied or shared
  logic [5:0][1:0][NORM_W-1:0] back_l;
  logic [1:0][NORM_W-1:0]      back_y;
  logic [1:0][4:0]             back_p;
  logic [1:0][NORM_W-1:0]      back_w0;
  logic [1:0][APPLY_W-1:0]     back_w1;
  logic [7:0]                  back_shift;
  re_ctx_t                     back_ctx;

  if (HOLD_COPIES) begin : g_copies
    logic copy_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (handoff),
      .test_en (test_mode),
      .gclk    (copy_clk)
    );

    logic [SEQ_W-1:0] seq;
    logic [6:0]       re_index;
    logic [3:0]       symbol;
    logic [3:0]       subcarrier;
    logic             slot;
    logic [USERS-1:0] mask;
    logic             last;

    always_ff @(posedge copy_clk) begin
      back_l <= forward_l;
      back_y <= forward_y[1:0];
      back_p <= forward_p[1:0];
      back_w0 <= forward_z[0];
      back_w1 <= {result[place(R_W1I)], result[place(R_W1R)]};
      back_shift <= forward_shift;
      seq <= forward_ctx.seq;
      re_index <= forward_ctx.re_index;
      symbol <= forward_ctx.symbol;
      subcarrier <= forward_ctx.subcarrier;
      slot <= forward_ctx.slot;
      mask <= forward_ctx.mask;
      last <= forward_ctx.last;
    end

    always_comb begin
      back_ctx = '0;
      back_ctx.seq = seq;
      back_ctx.re_index = re_index;
      back_ctx.symbol = symbol;
      back_ctx.subcarrier = subcarrier;
      back_ctx.slot = slot;
      back_ctx.mask = mask;
      back_ctx.last = last;
    end
  end else begin : g_shared
    assign back_l = forward_l;
    assign back_y = forward_y[1:0];
    assign back_p = forward_p[1:0];
    assign back_w0 = forward_z[0];
    assign back_w1 = {result[place(R_W1I)], result[place(R_W1R)]};
    assign back_shift = forward_shift;
    assign back_ctx = forward_ctx;
  end

  // Entries of L by code
  function automatic logic [NORM_W-1:0] entry(input logic [5:0][1:0][NORM_W-1:0] l,
                                              input logic [3:0] code);
    case (code)
      A_L10R:  return l[0][0];
      A_L10I:  return l[0][1];
      A_L20R:  return l[1][0];
      A_L20I:  return l[1][1];
      A_L30R:  return l[2][0];
      A_L30I:  return l[2][1];
      A_L21R:  return l[3][0];
      A_L21I:  return l[3][1];
      A_L31R:  return l[4][0];
      A_L31I:  return l[4][1];
      A_L32R:  return l[5][0];
      default: return l[5][1];
    endcase
  endfunction

  // Operands of the forward half
  logic [NORM_W-1:0]  forward_a;
  logic [APPLY_W-1:0] forward_b;
  logic [APPLY_W-1:0] forward_base;
  logic [3:0]         forward_delta;

  always_comb begin
    case (forward_term.a)
      A_YA:    forward_a = forward_y[2];
      A_YB:    forward_a = forward_y[3];
      default: forward_a = entry(forward_l, forward_term.a);
    endcase

    case (forward_term.b)
      B_W0R:   forward_b = APPLY_W'($signed(forward_z[0][0]));
      B_W0I:   forward_b = APPLY_W'($signed(forward_z[0][1]));
      B_W1R:   forward_b = result[place(R_W1R)];
      B_W1I:   forward_b = result[place(R_W1I)];
      B_W2R:   forward_b = result[place(R_W2R)];
      B_W2I:   forward_b = result[place(R_W2I)];
      B_W3R:   forward_b = result[place(R_W3R)];
      default: forward_b = result[place(R_W3I)];
    endcase

    case (forward_term.base)
      BASE_R1: forward_base = APPLY_W'($signed(forward_z[1][0]));
      BASE_I1: forward_base = APPLY_W'($signed(forward_z[1][1]));
      BASE_R2: forward_base = APPLY_W'($signed(forward_z[2][0]));
      BASE_I2: forward_base = APPLY_W'($signed(forward_z[2][1]));
      BASE_R3: forward_base = APPLY_W'($signed(forward_z[3][0]));
      BASE_I3: forward_base = APPLY_W'($signed(forward_z[3][1]));
      default: forward_base = '0;
    endcase

    // Shift 2 + p is 9 + (p - 7), and 14 is 9 + 5
    if (forward_term.shift == SHIFT_P) begin
      forward_delta = 4'((forward_term.a == A_YA ? forward_p[2] : forward_p[3]) - 5'd7);
    end else begin
      forward_delta = 4'd5;
    end
  end

  // Operands of the back half
  logic [NORM_W-1:0]  back_a;
  logic [APPLY_W-1:0] back_b;
  logic [APPLY_W-1:0] back_base;
  logic [3:0]         back_delta;

  always_comb begin
    case (back_term.a)
      A_YA:    back_a = back_y[0];
      A_YB:    back_a = back_y[1];
      default: back_a = entry(back_l, back_term.a);
    endcase

    case (back_term.b)
      B_W0R:   back_b = APPLY_W'($signed(back_w0[0]));
      B_W0I:   back_b = APPLY_W'($signed(back_w0[1]));
      B_W1R:   back_b = back_w1[0];
      B_W1I:   back_b = back_w1[1];
      B_V3R:   back_b = result[place(R_V3R)];
      B_V3I:   back_b = result[place(R_V3I)];
      B_X2R:   back_b = result[place(R_X2R)];
      B_X2I:   back_b = result[place(R_X2I)];
      B_X1R:   back_b = result[place(R_X1R)];
      default: back_b = result[place(R_X1I)];
    endcase

    case (back_term.base)
      BASE_R1: back_base = result[place(R_V0R)];
      BASE_I1: back_base = result[place(R_V0I)];
      BASE_R2: back_base = result[place(R_V1R)];
      BASE_I2: back_base = result[place(R_V1I)];
      BASE_R3: back_base = result[place(R_V2R)];
      BASE_I3: back_base = result[place(R_V2I)];
      default: back_base = '0;
    endcase

    if (back_term.shift == SHIFT_P) begin
      back_delta = 4'((back_term.a == A_YA ? back_p[0] : back_p[1]) - 5'd7);
    end else begin
      back_delta = 4'd5;
    end
  end

  // Datapaths. The tag holds the result register and the output index of an x.
  localparam int TAG_W = 9;

  logic [TAG_W-1:0] back_issue_tag;

  assign back_issue_tag = {back_term.output_x, back_term.output_index, back_term.dest};

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  if (SHARED_MAC) begin : g_one_mac
    logic                      mac_valid;
    logic signed [APPLY_W-1:0] mac_value;
    logic [TAG_W-1:0]          mac_tag;

    round_mac #(
      .A_W       (NORM_W),
      .B_W       (APPLY_W),
      .BASE_W    (APPLY_W),
      .ACC_W     (66),
      .OUT_W     (APPLY_W),
      .SHIFT_MIN (9),
      .DELTA_W   (4),
      .TAG_W     (TAG_W)
    ) u_mac (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .in_valid  (forward_term.mac || back_term.mac),
      .in_a      (back_term.mac ? back_a : forward_a),
      .in_b      (back_term.mac ? back_b : forward_b),
      .in_sub    (back_term.mac ? back_term.sub : forward_term.sub),
      .in_first  (back_term.mac ? back_term.first : forward_term.first),
      .in_last   (back_term.mac ? back_term.last : forward_term.last),
      .in_base   (back_term.mac ? back_base : forward_base),
      .in_delta  (back_term.mac ? back_delta : forward_delta),
      .in_tag    (back_term.mac ? back_issue_tag : {4'd0, forward_term.dest}),
      .out_valid (mac_valid),
      .out_value (mac_value),
      .out_plain (),
      .out_tag   (mac_tag)
    );

    assign forward_valid = mac_valid;
    assign forward_value = mac_value;
    assign forward_dest = mac_tag[4:0];
    assign back_valid = mac_valid;
    assign back_value = mac_value;
    assign back_tag = mac_tag;

    always_ff @(posedge clk) begin
      if (rst === 1'b0 && checks_armed) begin
        assert (!(forward_term.mac && back_term.mac))
          else $error("mmse_apply: both halves issue to the shared datapath");
      end
    end
  end else begin : g_two_macs
    round_mac #(
      .A_W       (NORM_W),
      .B_W       (APPLY_W),
      .BASE_W    (APPLY_W),
      .ACC_W     (66),
      .OUT_W     (APPLY_W),
      .SHIFT_MIN (9),
      .DELTA_W   (4),
      .TAG_W     (5)
    ) u_forward_mac (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .in_valid  (forward_term.mac),
      .in_a      (forward_a),
      .in_b      (forward_b),
      .in_sub    (forward_term.sub),
      .in_first  (forward_term.first),
      .in_last   (forward_term.last),
      .in_base   (forward_base),
      .in_delta  (forward_delta),
      .in_tag    (forward_term.dest),
      .out_valid (forward_valid),
      .out_value (forward_value),
      .out_plain (),
      .out_tag   (forward_dest)
    );

    round_mac #(
      .A_W       (NORM_W),
      .B_W       (APPLY_W),
      .BASE_W    (APPLY_W),
      .ACC_W     (66),
      .OUT_W     (APPLY_W),
      .SHIFT_MIN (9),
      .DELTA_W   (4),
      .TAG_W     (TAG_W)
    ) u_back_mac (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .in_valid  (back_term.mac),
      .in_a      (back_a),
      .in_b      (back_b),
      .in_sub    (back_term.sub),
      .in_first  (back_term.first),
      .in_last   (back_term.last),
      .in_base   (back_base),
      .in_delta  (back_delta),
      .in_tag    (back_issue_tag),
      .out_valid (back_valid),
      .out_value (back_value),
      .out_plain (),
      .out_tag   (back_tag)
    );
  end

  // Output shift, o = sat16(x shifted by -s)
  logic                      shift_valid;
  logic [2:0]                shift_index;
  logic signed [APPLY_W-1:0] shift_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= (back_valid && back_tag[TAG_W-1])
                     || (back_active && (back_step == 6'(X3_REAL_STEP) || back_step == 6'(X3_IMAG_STEP)));
    end
  end

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (back_valid || back_active),
    .test_en (test_mode),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (back_valid && back_tag[TAG_W-1]) begin
      shift_input <= back_value;
      shift_index <= back_tag[7:5];
    end else if (back_step == 6'(X3_REAL_STEP)) begin
      shift_input <= result[place(R_V3R)];
      shift_index <= 3'd6;
    end else begin
      shift_input <= result[place(R_V3I)];
      shift_index <= 3'd7;
    end
  end

  // floor(x 2^(s + 1)) held to 18 bits keeps every saturation of the final sat16. A left shift
  // past 16 saturates any nonzero x, and a right shift past 41 rounds any x to 0, so s is
  // clamped to [-41, 16] first.
  localparam int HELD_W = SAMPLE_W + 2;
  localparam int WIDE_W = APPLY_W + 17;

  logic signed [7:0]        exponent;
  logic [5:0]               count;
  logic signed [WIDE_W-1:0] scaled;
  logic signed [HELD_W-1:0] held;
  logic signed [HELD_W:0]   incremented;
  logic signed [HELD_W-1:0] rounded;
  logic [SAMPLE_W-1:0]      sample;

  always_comb begin
    exponent = $signed(back_shift);
    if (exponent > 8'sd16) begin
      exponent = 8'sd16;
    end else if (exponent < -8'sd41) begin
      exponent = -8'sd41;
    end
    count = 6'(8'sd16 - exponent);
    scaled = $signed({shift_input, 17'b0}) >>> count;

    if (scaled > WIDE_W'((1 << (HELD_W - 1)) - 1)) begin
      held = {1'b0, {(HELD_W - 1){1'b1}}};
    end else if (scaled < -WIDE_W'(1 << (HELD_W - 1))) begin
      held = {1'b1, {(HELD_W - 1){1'b0}}};
    end else begin
      held = HELD_W'(scaled);
    end

    incremented = (HELD_W + 1)'(held) + (HELD_W + 1)'(1);
    rounded = HELD_W'(incremented >>> 1);
    if (rounded > HELD_W'((1 << (SAMPLE_W - 1)) - 1)) begin
      sample = {1'b0, {(SAMPLE_W - 1){1'b1}}};
    end else if (rounded < -HELD_W'(1 << (SAMPLE_W - 1))) begin
      sample = {1'b1, {(SAMPLE_W - 1){1'b0}}};
    end else begin
      sample = SAMPLE_W'(rounded);
    end
    if (!back_ctx.mask[shift_index[2:1]]) begin
      sample = '0;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_output
    logic                output_clk;
    logic [SAMPLE_W-1:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (shift_valid && shift_index == 3'(index)),
      .test_en (test_mode),
      .gclk    (output_clk)
    );

    always_ff @(posedge output_clk) begin
      value <= sample;
    end

    assign out_o[index / 2][index % 2] = value;
  end

  assign out_ctx = back_ctx;

  // Run-time checks of the schedule
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && checks_armed) begin
      assert (!forward_term.output_x && forward_term.output_index == 3'd0)
        else $error("mmse_apply: forward half sends a result to the output shift");
      if (in_valid) begin
        assert (!forward_active)
          else $error("mmse_apply: RE arrives while the forward half is busy");
      end
      if (handoff) begin
        assert (!back_active)
          else $error("mmse_apply: back half still busy at the handoff");
      end
    end
  end

endmodule
