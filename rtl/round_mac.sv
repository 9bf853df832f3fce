// Multiply-accumulate with round half up and saturation, for the inversion and the apply
//
// A group of terms from in_first to in_last computes
// sat(((base << 14) + 2^(shift - 1) +- a0 b0 +- a1 b1 ...) >> shift), shift = SHIFT_MIN + delta,
// at one term per cycle. One stage forms two partial products on the halves of a, the next adds
// them to the accumulator, and the result comes straight from the accumulator three cycles after
// the last term. out_plain is the result for a delta of 0, without the variable shift.
module round_mac #(
  parameter int A_W = 24,
  parameter int B_W = 24,
  parameter int BASE_W = 24,
  parameter int ACC_W = 50,
  parameter int OUT_W = 24,
  parameter int SHIFT_MIN = 14,
  parameter int DELTA_W = 5,
  parameter int TAG_W = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic                     in_valid,
  input  logic signed [A_W-1:0]    in_a,
  input  logic signed [B_W-1:0]    in_b,
  input  logic                     in_sub,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic signed [BASE_W-1:0] in_base,
  input  logic [DELTA_W-1:0]       in_delta,
  input  logic [TAG_W-1:0]         in_tag,
  output logic                     out_valid,
  output logic signed [OUT_W-1:0]  out_value,
  output logic signed [OUT_W-1:0]  out_plain,
  output logic [TAG_W-1:0]         out_tag
);

  localparam int BASE_SHIFT = 14;
  localparam int HALF = A_W / 2;
  localparam int HIGH_W = A_W - HALF + B_W;
  localparam int LOW_W = HALF + 1 + B_W;
  localparam int SHIFTED_W = ACC_W - SHIFT_MIN;

  // Stage valids
  logic valid0_q;
  logic valid1_q;
  logic valid2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid0_q <= in_valid;
      valid1_q <= valid0_q;
      valid2_q <= valid1_q;
    end
  end

  logic issue_clk;
  logic product_clk;
  logic accumulate_clk;

  clock_gate u_issue_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (issue_clk)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (valid0_q),
    .test_en (test_mode),
    .gclk    (product_clk)
  );

  clock_gate u_accumulate_gate (
    .clk     (clk),
    .en      (valid1_q),
    .test_en (test_mode),
    .gclk    (accumulate_clk)
  );

  // Operands
  logic signed [A_W-1:0]    a_q;
  logic signed [B_W-1:0]    b_q;
  logic                     sub0_q;
  logic                     first0_q;
  logic                     last0_q;
  logic signed [BASE_W-1:0] base0_q;
  logic [DELTA_W-1:0]       delta0_q;
  logic [TAG_W-1:0]         tag0_q;

  always_ff @(posedge issue_clk) begin
    a_q <= in_a;
    b_q <= in_b;
    sub0_q <= in_sub;
    first0_q <= in_first;
    last0_q <= in_last;
    base0_q <= in_base;
    delta0_q <= in_delta;
    tag0_q <= in_tag;
  end

  // Partial products on the signed high and unsigned low half of a
  logic signed [HIGH_W-1:0] high_q;
  logic signed [LOW_W-1:0]  low_q;
  logic                     sub1_q;
  logic                     first1_q;
  logic                     last1_q;
  logic signed [BASE_W-1:0] base1_q;
  logic [DELTA_W-1:0]       delta1_q;
  logic [TAG_W-1:0]         tag1_q;

  always_ff @(posedge product_clk) begin
    high_q <= HIGH_W'($signed(a_q[A_W-1:HALF]) * b_q);
    low_q <= LOW_W'($signed({1'b0, a_q[HALF-1:0]}) * b_q);
    sub1_q <= sub0_q;
    first1_q <= first0_q;
    last1_q <= last0_q;
    base1_q <= base0_q;
    delta1_q <= delta0_q;
    tag1_q <= tag0_q;
  end

  // Accumulate
  logic signed [ACC_W-1:0] acc_q;
  logic signed [ACC_W-1:0] start;
  logic signed [ACC_W-1:0] product;
  logic                    last2_q;
  logic [DELTA_W-1:0]      delta2_q;
  logic [TAG_W-1:0]        tag2_q;

  // The rounding bit lies below the shifted base, so an OR places it
  assign start = first1_q ? ((ACC_W'(base1_q) <<< BASE_SHIFT) | (ACC_W'(1) << (SHIFT_MIN - 1 + int'(delta1_q))))
                          : acc_q;
  assign product = (ACC_W'(high_q) <<< HALF) + ACC_W'(low_q);

  always_ff @(posedge accumulate_clk) begin
    acc_q <= sub1_q ? start - product : start + product;
    last2_q <= last1_q;
    delta2_q <= delta1_q;
    tag2_q <= tag1_q;
  end

  // Round and saturate
  function automatic logic signed [OUT_W-1:0] saturate(input logic signed [SHIFTED_W-1:0] value);
    if (value > SHIFTED_W'($signed({1'b0, {(OUT_W - 1){1'b1}}}))) begin
      return {1'b0, {(OUT_W - 1){1'b1}}};
    end
    if (value < SHIFTED_W'($signed({1'b1, {(OUT_W - 1){1'b0}}}))) begin
      return {1'b1, {(OUT_W - 1){1'b0}}};
    end
    return OUT_W'(value);
  endfunction

  assign out_value = saturate(SHIFTED_W'((acc_q >>> SHIFT_MIN) >>> delta2_q));
  assign out_plain = saturate(SHIFTED_W'(acc_q >>> SHIFT_MIN));

  assign out_valid = valid2_q && last2_q;
  assign out_tag = tag2_q;

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // A base and a rounding bit above the base shift would overlap
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && checks_armed && valid1_q && first1_q) begin
      assert (base1_q == '0 || SHIFT_MIN + int'(delta1_q) <= BASE_SHIFT)
        else $error("round_mac: base given with a shift of %0d", SHIFT_MIN + int'(delta1_q));
    end
  end

endmodule
