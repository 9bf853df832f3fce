// LDL^H factorization of the normalized Gram matrix
//
// Columns 0 and 1 of an RE run in a first half, columns 2 and 3 in a second half. Both halves
// follow fixed programs and share one multiply-accumulate datapath and one reciprocal unit, and
// all the datapath work of an RE falls within a window shorter than ISSUE_CYCLES, so the halves
// never want it in the same cycle. Where ISSUE_CYCLES is shorter than the latency, the second
// half takes copies of its operands at the handoff, so that the first half can take the next RE.
//
// Schedule of one RE, in cycles after in_valid. A first pivot that would meet a request of the
// previous RE in the reciprocal unit waits one cycle, which the slack before its first use
// absorbs.
//
//   column  pivot  reciprocal  products              last write  span
//   0       1      1-8         9-14                  17          1-17
//   1       19     19-26       15-24, 26-29          32          15-32
//   2       36     36-43       30-41, 43, 45         48          30-48
//   3       54     54-61       46-51                 61          46-61
//
// Every column takes at most 19 cycles, within ISSUE_CYCLES / 2 at 48 and above, and out_valid
// comes 62 cycles after in_valid.
module ldl_inv
  import pucch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        in_valid,
  input  re_ctx_t                     in_ctx,
  input  logic [3:0][NORM_W-1:0]      in_gdiag,
  input  logic [5:0][1:0][NORM_W-1:0] in_goff,
  input  logic [3:0][1:0][NORM_W-1:0] in_z,
  input  logic [7:0]                  in_shift,
  output logic                        out_valid,
  output re_ctx_t                     out_ctx,
  output logic [5:0][1:0][NORM_W-1:0] out_l,
  output logic [3:0][NORM_W-1:0]      out_y,
  output logic [3:0][4:0]             out_p,
  output logic [3:0][1:0][NORM_W-1:0] out_z,
  output logic [7:0]                  out_shift
);

  localparam int RECIP_LATENCY = 7;

  // Program steps
  localparam int FIRST_LAST_STEP = 28;
  localparam int SECOND_START = FIRST_LAST_STEP + 1;
  localparam int SECOND_LAST_STEP = 32;
  localparam int LATENCY = 1 + SECOND_START + SECOND_LAST_STEP;
  localparam bit HOLD_COPIES = LATENCY >= ISSUE_CYCLES;

  // Results of the first half
  localparam logic [3:0] R_L10R = 4'd0;
  localparam logic [3:0] R_L10I = 4'd1;
  localparam logic [3:0] R_L20R = 4'd2;
  localparam logic [3:0] R_L20I = 4'd3;
  localparam logic [3:0] R_L30R = 4'd4;
  localparam logic [3:0] R_L30I = 4'd5;
  localparam logic [3:0] R_A21R = 4'd6;
  localparam logic [3:0] R_A21I = 4'd7;
  localparam logic [3:0] R_A31R = 4'd8;
  localparam logic [3:0] R_A31I = 4'd9;
  localparam int FIRST_RESULTS = 10;

  // Results of the second half, L21 and L31 written by the first
  localparam logic [3:0] S_L21R = 4'd0;
  localparam logic [3:0] S_L21I = 4'd1;
  localparam logic [3:0] S_L31R = 4'd2;
  localparam logic [3:0] S_L31I = 4'd3;
  localparam logic [3:0] S_A32R = 4'd4;
  localparam logic [3:0] S_A32I = 4'd5;
  localparam logic [3:0] S_L32R = 4'd6;
  localparam logic [3:0] S_L32I = 4'd7;
  localparam int SECOND_RESULTS = 8;

  // Destination bit 4 selects the second half. Pivots go to the reciprocal unit alone.
  localparam logic [4:0] TO_PIVOT = 5'h0F;

  // Operand codes of the first half
  localparam logic [3:0] FA_G10R = 4'd0;
  localparam logic [3:0] FA_G10I = 4'd1;
  localparam logic [3:0] FA_G20R = 4'd2;
  localparam logic [3:0] FA_G20I = 4'd3;
  localparam logic [3:0] FA_G30R = 4'd4;
  localparam logic [3:0] FA_G30I = 4'd5;
  localparam logic [3:0] FA_A21R = 4'd6;
  localparam logic [3:0] FA_A21I = 4'd7;
  localparam logic [3:0] FA_A31R = 4'd8;
  localparam logic [3:0] FA_A31I = 4'd9;

  localparam logic [3:0] FB_Y0 = 4'd0;
  localparam logic [3:0] FB_Y1 = 4'd1;
  localparam logic [3:0] FB_L10R = 4'd2;
  localparam logic [3:0] FB_L10I = 4'd3;

  localparam logic [2:0] FBASE_G11 = 3'd1;
  localparam logic [2:0] FBASE_G21R = 3'd2;
  localparam logic [2:0] FBASE_G21I = 3'd3;
  localparam logic [2:0] FBASE_G31R = 3'd4;
  localparam logic [2:0] FBASE_G31I = 3'd5;

  // Operand codes of the second half
  localparam logic [3:0] SA_A20R = 4'd0;
  localparam logic [3:0] SA_A20I = 4'd1;
  localparam logic [3:0] SA_A21R = 4'd2;
  localparam logic [3:0] SA_A21I = 4'd3;
  localparam logic [3:0] SA_A30R = 4'd4;
  localparam logic [3:0] SA_A30I = 4'd5;
  localparam logic [3:0] SA_A31R = 4'd6;
  localparam logic [3:0] SA_A31I = 4'd7;
  localparam logic [3:0] SA_A32R = 4'd8;
  localparam logic [3:0] SA_A32I = 4'd9;

  localparam logic [3:0] SB_L20R = 4'd0;
  localparam logic [3:0] SB_L20I = 4'd1;
  localparam logic [3:0] SB_L21R = 4'd2;
  localparam logic [3:0] SB_L21I = 4'd3;
  localparam logic [3:0] SB_L30R = 4'd4;
  localparam logic [3:0] SB_L30I = 4'd5;
  localparam logic [3:0] SB_L31R = 4'd6;
  localparam logic [3:0] SB_L31I = 4'd7;
  localparam logic [3:0] SB_L32R = 4'd8;
  localparam logic [3:0] SB_L32I = 4'd9;
  localparam logic [3:0] SB_Y2 = 4'd10;

  localparam logic [2:0] SBASE_G22 = 3'd1;
  localparam logic [2:0] SBASE_G32R = 3'd2;
  localparam logic [2:0] SBASE_G32I = 3'd3;
  localparam logic [2:0] SBASE_G33 = 3'd4;

  localparam logic [2:0] BASE_ZERO = 3'd0;

  // Shifts: 14 for A, 9 + p for L
  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_PA = 2'd1;
  localparam logic [1:0] SHIFT_PB = 2'd2;

  localparam logic SUB = 1'b1;
  localparam logic ADD = 1'b0;

  // One program step
  typedef struct packed {
    logic       mac;
    logic [3:0] a;
    logic [3:0] b;
    logic       sub;
    logic       first;
    logic       last;
    logic [2:0] base;
    logic [1:0] shift;
    logic [4:0] dest;
  } term_t;

  function automatic term_t idle();
    return '0;
  endfunction

  // L = rnd(A y, 9 + p), one term
  function automatic term_t scale(input logic [3:0] a, input logic [3:0] b, input logic [1:0] shift,
                                  input logic [4:0] dest);
    return '{mac: 1'b1, a: a, b: b, sub: ADD, first: 1'b1, last: 1'b1, base: BASE_ZERO,
             shift: shift, dest: dest};
  endfunction

  // A = rnd(G << 14 - sum, 14): first, middle and last term
  function automatic term_t open(input logic [3:0] a, input logic [3:0] b, input logic sub,
                                 input logic [2:0] base);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b1, last: 1'b0, base: base,
             shift: SHIFT_14, dest: 5'd0};
  endfunction

  function automatic term_t more(input logic [3:0] a, input logic [3:0] b, input logic sub);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b0, last: 1'b0, base: BASE_ZERO,
             shift: SHIFT_14, dest: 5'd0};
  endfunction

  function automatic term_t close(input logic [3:0] a, input logic [3:0] b, input logic sub,
                                  input logic [4:0] dest);
    return '{mac: 1'b1, a: a, b: b, sub: sub, first: 1'b0, last: 1'b1, base: BASE_ZERO,
             shift: SHIFT_14, dest: dest};
  endfunction

  function automatic logic [4:0] first_dest(input logic [3:0] index);
    return {1'b0, index};
  endfunction

  function automatic logic [4:0] second_dest(input logic [3:0] index);
    return {1'b1, index};
  endfunction

  // Columns 0 and 1. A11 goes from the datapath to the reciprocal unit in step 18.
  function automatic term_t first_program(input int step);
    case (step)
      8:  return scale(FA_G10R, FB_Y0, SHIFT_PA, first_dest(R_L10R));
      9:  return scale(FA_G10I, FB_Y0, SHIFT_PA, first_dest(R_L10I));
      10: return scale(FA_G20R, FB_Y0, SHIFT_PA, first_dest(R_L20R));
      11: return scale(FA_G20I, FB_Y0, SHIFT_PA, first_dest(R_L20I));
      12: return scale(FA_G30R, FB_Y0, SHIFT_PA, first_dest(R_L30R));
      13: return scale(FA_G30I, FB_Y0, SHIFT_PA, first_dest(R_L30I));
      14: return open(FA_G10R, FB_L10R, SUB, FBASE_G11);
      15: return close(FA_G10I, FB_L10I, SUB, TO_PIVOT);
      16: return open(FA_G20R, FB_L10R, SUB, FBASE_G21R);
      17: return close(FA_G20I, FB_L10I, SUB, first_dest(R_A21R));
      18: return open(FA_G20I, FB_L10R, SUB, FBASE_G21I);
      19: return close(FA_G20R, FB_L10I, ADD, first_dest(R_A21I));
      20: return open(FA_G30R, FB_L10R, SUB, FBASE_G31R);
      21: return close(FA_G30I, FB_L10I, SUB, first_dest(R_A31R));
      22: return open(FA_G30I, FB_L10R, SUB, FBASE_G31I);
      23: return close(FA_G30R, FB_L10I, ADD, first_dest(R_A31I));
      25: return scale(FA_A21R, FB_Y1, SHIFT_PB, second_dest(S_L21R));
      26: return scale(FA_A21I, FB_Y1, SHIFT_PB, second_dest(S_L21I));
      27: return scale(FA_A31R, FB_Y1, SHIFT_PB, second_dest(S_L31R));
      28: return scale(FA_A31I, FB_Y1, SHIFT_PB, second_dest(S_L31I));
      default: return idle();
    endcase
  endfunction

  // Columns 2 and 3. A22 goes to the reciprocal unit in step 6, A33 in step 24.
  function automatic term_t second_program(input int step);
    case (step)
      0:  return open(SA_A20R, SB_L20R, SUB, SBASE_G22);
      1:  return more(SA_A20I, SB_L20I, SUB);
      2:  return more(SA_A21R, SB_L21R, SUB);
      3:  return close(SA_A21I, SB_L21I, SUB, TO_PIVOT);
      4:  return open(SA_A30R, SB_L20R, SUB, SBASE_G32R);
      5:  return more(SA_A30I, SB_L20I, SUB);
      6:  return more(SA_A31R, SB_L21R, SUB);
      7:  return close(SA_A31I, SB_L21I, SUB, second_dest(S_A32R));
      8:  return open(SA_A30I, SB_L20R, SUB, SBASE_G32I);
      9:  return more(SA_A30R, SB_L20I, ADD);
      10: return more(SA_A31I, SB_L21R, SUB);
      11: return close(SA_A31R, SB_L21I, ADD, second_dest(S_A32I));
      13: return scale(SA_A32R, SB_Y2, SHIFT_PA, second_dest(S_L32R));
      15: return scale(SA_A32I, SB_Y2, SHIFT_PA, second_dest(S_L32I));
      16: return open(SA_A30R, SB_L30R, SUB, SBASE_G33);
      17: return more(SA_A30I, SB_L30I, SUB);
      18: return more(SA_A31R, SB_L31R, SUB);
      19: return more(SA_A31I, SB_L31I, SUB);
      20: return more(SA_A32R, SB_L32R, SUB);
      21: return close(SA_A32I, SB_L32I, SUB, TO_PIVOT);
      default: return idle();
    endcase
  endfunction

  // Reciprocal requests
  localparam int PIVOT0_STEP = 0;
  localparam int PIVOT1_STEP = 18;
  localparam int PIVOT2_STEP = 6;
  localparam int PIVOT3_STEP = 24;

  // Datapath window
  function automatic int first_mac_step();
    for (int step = 0; step <= FIRST_LAST_STEP; step++) begin
      if (first_program(step).mac) begin
        return step;
      end
    end
    return FIRST_LAST_STEP;
  endfunction

  function automatic int last_mac_step();
    int last;
    last = 0;
    for (int step = 0; step <= SECOND_LAST_STEP; step++) begin
      if (second_program(step).mac) begin
        last = step;
      end
    end
    return last;
  endfunction

  localparam int MAC_WINDOW = SECOND_START + last_mac_step() - first_mac_step() + 1;

  // Schedule checks: each half is free again before the next RE reaches it, and the two halves
  // never meet on the datapath
  if (FIRST_LAST_STEP + 2 > ISSUE_CYCLES) begin : g_first_half_too_long
    $error("ldl_inv: first half takes %0d cycles, over ISSUE_CYCLES", FIRST_LAST_STEP + 2);
  end
  if (SECOND_LAST_STEP + 2 > ISSUE_CYCLES) begin : g_second_half_too_long
    $error("ldl_inv: second half takes %0d cycles, over ISSUE_CYCLES", SECOND_LAST_STEP + 2);
  end
  if (MAC_WINDOW > ISSUE_CYCLES) begin : g_window_too_long
    $error("ldl_inv: datapath window of %0d cycles exceeds ISSUE_CYCLES", MAC_WINDOW);
  end

  // Program counters
  logic       first_active;
  logic [5:0] first_step;
  logic       second_active;
  logic [5:0] second_step;
  logic       handoff;

  assign handoff = first_active && first_step == 6'(FIRST_LAST_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_active <= 1'b0;
      first_step <= '0;
      second_active <= 1'b0;
      second_step <= '0;
    end else begin
      if (in_valid) begin
        first_active <= 1'b1;
        first_step <= '0;
      end else if (handoff) begin
        first_active <= 1'b0;
      end else if (first_active) begin
        first_step <= first_step + 6'd1;
      end

      if (handoff) begin
        second_active <= 1'b1;
        second_step <= '0;
      end else if (second_active && second_step == 6'(SECOND_LAST_STEP)) begin
        second_active <= 1'b0;
      end else if (second_active) begin
        second_step <= second_step + 6'd1;
      end
    end
  end

  assign out_valid = second_active && second_step == 6'(SECOND_LAST_STEP);

  term_t first_term;
  term_t second_term;

  assign first_term = first_active ? first_program(int'(first_step)) : idle();
  assign second_term = second_active ? second_program(int'(second_step)) : idle();

  // Capture, without the loading, which only the lanes use
  logic first_capture_clk;

  clock_gate u_first_capture_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (first_capture_clk)
  );

  logic [3:0][NORM_W-1:0]      first_gdiag;
  logic [5:0][1:0][NORM_W-1:0] first_goff;
  logic [3:0][1:0][NORM_W-1:0] first_z;
  logic [7:0]                  first_shift;
  re_ctx_t                     first_ctx;
  logic [SEQ_W-1:0]            first_seq;
  logic [6:0]                  first_re_index;
  logic [3:0]                  first_symbol;
  logic [3:0]                  first_subcarrier;
  logic                        first_slot;
  logic [USERS-1:0]            first_mask;
  logic                        first_last;

  always_ff @(posedge first_capture_clk) begin
    first_gdiag <= in_gdiag;
    first_goff <= in_goff;
    first_z <= in_z;
    first_shift <= in_shift;
    first_seq <= in_ctx.seq;
    first_re_index <= in_ctx.re_index;
    first_symbol <= in_ctx.symbol;
    first_subcarrier <= in_ctx.subcarrier;
    first_slot <= in_ctx.slot;
    first_mask <= in_ctx.mask;
    first_last <= in_ctx.last;
  end

  always_comb begin
    first_ctx = '0;
    first_ctx.seq = first_seq;
    first_ctx.re_index = first_re_index;
    first_ctx.symbol = first_symbol;
    first_ctx.subcarrier = first_subcarrier;
    first_ctx.slot = first_slot;
    first_ctx.mask = first_mask;
    first_ctx.last = first_last;
  end

  // Result registers
  logic                     mac_valid;
  logic signed [NORM_W-1:0] mac_value;
  logic signed [NORM_W-1:0] mac_plain;
  logic [4:0]               mac_tag;
  logic [NORM_W-1:0]        first_result [FIRST_RESULTS];
  logic [NORM_W-1:0]        second_result [SECOND_RESULTS];

  for (genvar index = 0; index < FIRST_RESULTS; index++) begin : g_first_result
    logic              result_clk;
    logic [NORM_W-1:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (mac_valid && mac_tag == first_dest(4'(index))),
      .test_en (test_mode),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= mac_value;
    end

    assign first_result[index] = value;
  end

  for (genvar index = 0; index < SECOND_RESULTS; index++) begin : g_second_result
    logic              result_clk;
    logic [NORM_W-1:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .en      (mac_valid && mac_tag == second_dest(4'(index))),
      .test_en (test_mode),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= mac_value;
    end

    assign second_result[index] = value;
  end

  // Reciprocals, also usable in the cycle they return
  logic              recip_valid;
  logic [NORM_W-1:0] recip_y;
  logic [4:0]        recip_p;
  logic [1:0]        recip_dest;
  logic [28:0]       pivot_result [4];
  logic [28:0]       pivot_now [4];

  for (genvar index = 0; index < 4; index++) begin : g_pivot_result
    logic        result_clk;
    logic        returns;
    logic [28:0] value;

    assign returns = recip_valid && recip_dest == 2'(index);

    clock_gate u_gate (
      .clk     (clk),
      .en      (returns),
      .test_en (test_mode),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= {recip_p, recip_y};
    end

    assign pivot_result[index] = value;
    assign pivot_now[index] = returns ? {recip_p, recip_y} : value;
  end

  // Second-half operands, copied or shared
  logic [NORM_W-1:0]           second_g22;
  logic [NORM_W-1:0]           second_g33;
  logic [1:0][NORM_W-1:0]      second_g32;
  logic [1:0][NORM_W-1:0]      second_a20;
  logic [1:0][NORM_W-1:0]      second_a21;
  logic [1:0][NORM_W-1:0]      second_a30;
  logic [1:0][NORM_W-1:0]      second_a31;
  logic [2:0][1:0][NORM_W-1:0] second_l;
  logic [1:0][28:0]            second_pivot;
  logic [3:0][1:0][NORM_W-1:0] second_z;
  logic [7:0]                  second_shift;
  re_ctx_t                     second_ctx;

  if (HOLD_COPIES) begin : g_copies
    logic second_copy_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (handoff),
      .test_en (test_mode),
      .gclk    (second_copy_clk)
    );

    logic [SEQ_W-1:0] seq;
    logic [6:0]       re_index;
    logic [3:0]       symbol;
    logic [3:0]       subcarrier;
    logic             slot;
    logic [USERS-1:0] mask;
    logic             last;

    always_ff @(posedge second_copy_clk) begin
      second_g22 <= first_gdiag[2];
      second_g33 <= first_gdiag[3];
      second_g32 <= first_goff[5];
      second_a20 <= first_goff[1];
      second_a30 <= first_goff[2];
      second_a21 <= {first_result[R_A21I], first_result[R_A21R]};
      second_a31 <= {first_result[R_A31I], first_result[R_A31R]};
      second_l[0] <= {first_result[R_L10I], first_result[R_L10R]};
      second_l[1] <= {first_result[R_L20I], first_result[R_L20R]};
      second_l[2] <= {first_result[R_L30I], first_result[R_L30R]};
      second_pivot[0] <= pivot_result[0];
      second_pivot[1] <= pivot_result[1];
      second_z <= first_z;
      second_shift <= first_shift;
      seq <= first_ctx.seq;
      re_index <= first_ctx.re_index;
      symbol <= first_ctx.symbol;
      subcarrier <= first_ctx.subcarrier;
      slot <= first_ctx.slot;
      mask <= first_ctx.mask;
      last <= first_ctx.last;
    end

    always_comb begin
      second_ctx = '0;
      second_ctx.seq = seq;
      second_ctx.re_index = re_index;
      second_ctx.symbol = symbol;
      second_ctx.subcarrier = subcarrier;
      second_ctx.slot = slot;
      second_ctx.mask = mask;
      second_ctx.last = last;
    end
  end else begin : g_shared
    assign second_g22 = first_gdiag[2];
    assign second_g33 = first_gdiag[3];
    assign second_g32 = first_goff[5];
    assign second_a20 = first_goff[1];
    assign second_a30 = first_goff[2];
    assign second_a21 = {first_result[R_A21I], first_result[R_A21R]};
    assign second_a31 = {first_result[R_A31I], first_result[R_A31R]};
    assign second_l[0] = {first_result[R_L10I], first_result[R_L10R]};
    assign second_l[1] = {first_result[R_L20I], first_result[R_L20R]};
    assign second_l[2] = {first_result[R_L30I], first_result[R_L30R]};
    assign second_pivot[0] = pivot_result[0];
    assign second_pivot[1] = pivot_result[1];
    assign second_z = first_z;
    assign second_shift = first_shift;
    assign second_ctx = first_ctx;
  end

  // Operands of the first half
  logic [NORM_W-1:0] first_a;
  logic [NORM_W-1:0] first_b;
  logic [NORM_W-1:0] first_base;
  logic [4:0]        first_delta;

  always_comb begin
    case (first_term.a)
      FA_G10R: first_a = first_goff[0][0];
      FA_G10I: first_a = first_goff[0][1];
      FA_G20R: first_a = first_goff[1][0];
      FA_G20I: first_a = first_goff[1][1];
      FA_G30R: first_a = first_goff[2][0];
      FA_G30I: first_a = first_goff[2][1];
      FA_A21R: first_a = first_result[R_A21R];
      FA_A21I: first_a = first_result[R_A21I];
      FA_A31R: first_a = first_result[R_A31R];
      default: first_a = first_result[R_A31I];
    endcase

    case (first_term.b)
      FB_Y0:   first_b = pivot_now[0][NORM_W-1:0];
      FB_Y1:   first_b = pivot_now[1][NORM_W-1:0];
      FB_L10R: first_b = first_result[R_L10R];
      default: first_b = first_result[R_L10I];
    endcase

    case (first_term.base)
      FBASE_G11:  first_base = first_gdiag[1];
      FBASE_G21R: first_base = first_goff[3][0];
      FBASE_G21I: first_base = first_goff[3][1];
      FBASE_G31R: first_base = first_goff[4][0];
      FBASE_G31I: first_base = first_goff[4][1];
      default:    first_base = '0;
    endcase

    // Shift 9 + p is 14 + (p - 5)
    case (first_term.shift)
      SHIFT_PA: first_delta = pivot_now[0][28:24] - 5'd5;
      SHIFT_PB: first_delta = pivot_now[1][28:24] - 5'd5;
      default:  first_delta = '0;
    endcase
  end

  // Operands of the second half
  logic [NORM_W-1:0] second_a;
  logic [NORM_W-1:0] second_b;
  logic [NORM_W-1:0] second_base;
  logic [4:0]        second_delta;

  always_comb begin
    case (second_term.a)
      SA_A20R: second_a = second_a20[0];
      SA_A20I: second_a = second_a20[1];
      SA_A21R: second_a = second_a21[0];
      SA_A21I: second_a = second_a21[1];
      SA_A30R: second_a = second_a30[0];
      SA_A30I: second_a = second_a30[1];
      SA_A31R: second_a = second_a31[0];
      SA_A31I: second_a = second_a31[1];
      SA_A32R: second_a = second_result[3'(S_A32R)];
      default: second_a = second_result[3'(S_A32I)];
    endcase

    case (second_term.b)
      SB_L20R: second_b = second_l[1][0];
      SB_L20I: second_b = second_l[1][1];
      SB_L21R: second_b = second_result[3'(S_L21R)];
      SB_L21I: second_b = second_result[3'(S_L21I)];
      SB_L30R: second_b = second_l[2][0];
      SB_L30I: second_b = second_l[2][1];
      SB_L31R: second_b = second_result[3'(S_L31R)];
      SB_L31I: second_b = second_result[3'(S_L31I)];
      SB_L32R: second_b = second_result[3'(S_L32R)];
      SB_L32I: second_b = second_result[3'(S_L32I)];
      default: second_b = pivot_now[2][NORM_W-1:0];
    endcase

    case (second_term.base)
      SBASE_G22:  second_base = second_g22;
      SBASE_G32R: second_base = second_g32[0];
      SBASE_G32I: second_base = second_g32[1];
      SBASE_G33:  second_base = second_g33;
      default:    second_base = '0;
    endcase

    second_delta = (second_term.shift == SHIFT_PA) ? pivot_now[2][28:24] - 5'd5 : 5'd0;
  end

  // Shared datapath
  round_mac #(
    .A_W       (NORM_W),
    .B_W       (NORM_W),
    .BASE_W    (NORM_W),
    .ACC_W     (50),
    .OUT_W     (NORM_W),
    .SHIFT_MIN (14),
    .DELTA_W   (5),
    .TAG_W     (5)
  ) u_mac (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (first_term.mac || second_term.mac),
    .in_a      (second_term.mac ? second_a : first_a),
    .in_b      (second_term.mac ? second_b : first_b),
    .in_sub    (second_term.mac ? second_term.sub : first_term.sub),
    .in_first  (second_term.mac ? second_term.first : first_term.first),
    .in_last   (second_term.mac ? second_term.last : first_term.last),
    .in_base   (second_term.mac ? second_base : first_base),
    .in_delta  (second_term.mac ? second_delta : first_delta),
    .in_tag    (second_term.mac ? second_term.dest : first_term.dest),
    .out_valid (mac_valid),
    .out_value (mac_value),
    .out_plain (mac_plain),
    .out_tag   (mac_tag)
  );

  // Pivots, clamped to at least 2^(21 - K)
  localparam logic signed [NORM_W-1:0] PIVOT_FLOOR = NORM_W'(1 << (21 - PIVOT_CLAMP_K));

  function automatic logic [NORM_W-1:0] clamp(input logic [NORM_W-1:0] value);
    return ($signed(value) < PIVOT_FLOOR) ? PIVOT_FLOOR : value;
  endfunction

  // Reciprocal requests. The first pivot waits one cycle where it would meet a request of the
  // second half, or fall two cycles from one, which the reciprocal unit can't take.
  logic [1:0] recip_history;
  logic       second_request;
  logic       second_request_soon;
  logic       first_request;
  logic       pivot0_waits;
  logic       pivot0_waited;

  assign second_request = second_active && (second_step == 6'(PIVOT2_STEP) || second_step == 6'(PIVOT3_STEP));
  assign second_request_soon = second_active && (second_step == 6'(PIVOT2_STEP - 2) || second_step == 6'(PIVOT3_STEP - 2));
  assign pivot0_waits = first_active && first_step == 6'(PIVOT0_STEP)
                        && (second_request || second_request_soon || recip_history[1]);
  assign first_request = first_active
                         && ((first_step == 6'(PIVOT0_STEP) && !pivot0_waits)
                             || (first_step == 6'(PIVOT0_STEP + 1) && pivot0_waited)
                             || first_step == 6'(PIVOT1_STEP));

  logic              recip_request;
  logic [NORM_W-1:0] recip_pivot;
  logic [1:0]        recip_request_dest;

  assign recip_request = first_request || second_request;

  always_comb begin
    if (second_request) begin
      recip_pivot = clamp(mac_plain);
      recip_request_dest = (second_step == 6'(PIVOT2_STEP)) ? 2'd2 : 2'd3;
    end else if (first_step == 6'(PIVOT1_STEP)) begin
      recip_pivot = clamp(mac_plain);
      recip_request_dest = 2'd1;
    end else begin
      recip_pivot = clamp(first_gdiag[0]);
      recip_request_dest = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_history <= '0;
      pivot0_waited <= 1'b0;
    end else begin
      recip_history <= {recip_history[0], recip_request};
      pivot0_waited <= pivot0_waits;
    end
  end

  // Destination of each reciprocal in flight
  logic [RECIP_LATENCY-1:0]      dest_valid_q;
  logic [RECIP_LATENCY-1:0][1:0] dest_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dest_valid_q <= '0;
    end else begin
      dest_valid_q <= {dest_valid_q[RECIP_LATENCY-2:0], recip_request};
    end
    dest_q <= {dest_q[RECIP_LATENCY-2:0], recip_request_dest};
  end

  assign recip_dest = dest_q[RECIP_LATENCY-1];

  logic recip_out_valid;

  recip_unit u_recip (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (recip_request),
    .in_d      (recip_pivot),
    .out_valid (recip_out_valid),
    .out_y     (recip_y),
    .out_p     (recip_p)
  );

  assign recip_valid = recip_out_valid && dest_valid_q[RECIP_LATENCY-1];

  // Outputs
  always_comb begin
    out_ctx = second_ctx;
    out_z = second_z;
    out_shift = second_shift;
    out_l[2:0] = second_l;
    out_l[3] = {second_result[3'(S_L21I)], second_result[3'(S_L21R)]};
    out_l[4] = {second_result[3'(S_L31I)], second_result[3'(S_L31R)]};
    out_l[5] = {second_result[3'(S_L32I)], second_result[3'(S_L32R)]};
    out_y[0] = second_pivot[0][NORM_W-1:0];
    out_y[1] = second_pivot[1][NORM_W-1:0];
    out_y[2] = pivot_result[2][NORM_W-1:0];
    out_y[3] = pivot_result[3][NORM_W-1:0];
    out_p[0] = second_pivot[0][28:24];
    out_p[1] = second_pivot[1][28:24];
    out_p[2] = pivot_result[2][28:24];
    out_p[3] = pivot_result[3][28:24];
  end

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Run-time checks of the schedule
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && checks_armed) begin
      assert (!(first_term.mac && second_term.mac))
        else $error("ldl_inv: both halves issue to the datapath");
      assert (!(first_request && second_request))
        else $error("ldl_inv: both halves request a reciprocal");
      assert (!(first_active && first_step == 6'(PIVOT0_STEP + 1) && pivot0_waited
                && (second_request || second_request_soon || recip_history[1])))
        else $error("ldl_inv: first pivot can't be placed");
      assert (recip_out_valid == dest_valid_q[RECIP_LATENCY-1])
        else $error("ldl_inv: reciprocal latency differs from %0d", RECIP_LATENCY);
      if (recip_request && recip_request_dest != 2'd0) begin
        assert (mac_valid && mac_tag == TO_PIVOT)
          else $error("ldl_inv: pivot requested without its column entry");
      end
      if (in_valid) begin
        assert (!first_active)
          else $error("ldl_inv: RE arrives while the first half is busy");
      end
      if (handoff) begin
        assert (!second_active)
          else $error("ldl_inv: second half still busy at the handoff");
      end
    end
  end

endmodule
