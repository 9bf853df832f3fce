// Complex multiply-accumulate lane of the filter lanes.
// Each cycle the lane takes two complex operands and adds conj(a) * b into a
// pair of 40-bit accumulators, three cycles after the operands are registered.
// The 16x16 products are split on the b operand into an 8-bit low and an
// 8-bit high half, so the multiply spans two stages and the accumulator stage
// holds only its add. The first product of an entry loads the accumulators
// with a preset (zero, the rounding constant 2^14, or the noise loading on
// the real part) in place of their old value, so entries follow each other
// without a bubble.
module cmac_lane (
  input  logic                    clk,
  input  logic [1:0][15:0]        in_a,
  input  logic [1:0][15:0]        in_b,
  input  logic                    in_first,
  input  logic                    in_round,
  input  logic                    in_load,
  input  logic [31:0]             loading,
  output logic [1:0][39:0]        acc
);

  // Operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               first_operand;
  logic               round_operand;
  logic               load_operand;

  always_ff @(posedge clk) begin
    a_re <= in_a[0];
    a_im <= in_a[1];
    b_re <= in_b[0];
    b_im <= in_b[1];
    first_operand <= in_first;
    round_operand <= in_round;
    load_operand <= in_load;
  end

  // Stage 1: half products, low halves of b taken as unsigned
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_low;
  logic signed [7:0] b_re_high;
  logic signed [7:0] b_im_high;

  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  logic signed [23:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ir_low;
  logic signed [23:0] ir_high;
  logic               first_partial;
  logic               round_partial;
  logic               load_partial;

  always_ff @(posedge clk) begin
    rr_low <= 24'(a_re * b_re_low);
    rr_high <= 24'(a_re * b_re_high);
    ii_low <= 24'(a_im * b_im_low);
    ii_high <= 24'(a_im * b_im_high);
    ri_low <= 24'(a_re * b_im_low);
    ri_high <= 24'(a_re * b_im_high);
    ir_low <= 24'(a_im * b_re_low);
    ir_high <= 24'(a_im * b_re_high);
    first_partial <= first_operand;
    round_partial <= round_operand;
    load_partial <= load_operand;
  end

  // Stage 2: conj(a) * b = (ar br + ai bi) + j (ar bi - ai br)
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               first_product;
  logic               round_product;
  logic               load_product;

  always_ff @(posedge clk) begin
    product_re <= (33'(rr_high) <<< 8) + 33'(rr_low) + (33'(ii_high) <<< 8) + 33'(ii_low);
    product_im <= (33'(ri_high) <<< 8) + 33'(ri_low) - (33'(ir_high) <<< 8) - 33'(ir_low);
    first_product <= first_partial;
    round_product <= round_partial;
    load_product <= load_partial;
  end

  // Accumulators with preset on the first product
  logic signed [39:0] preset_re;
  logic signed [39:0] preset_im;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  always_comb begin
    preset_re = '0;
    preset_im = '0;
    if (load_product) begin
      preset_re = 40'({1'b0, loading});
    end else if (round_product) begin
      preset_re = 40'sd16384;
      preset_im = 40'sd16384;
    end
  end

  always_ff @(posedge clk) begin
    acc_re <= (first_product ? preset_re : acc_re) + 40'(product_re);
    acc_im <= (first_product ? preset_im : acc_im) + 40'(product_im);
  end

  assign acc[0] = acc_re;
  assign acc[1] = acc_im;

endmodule
