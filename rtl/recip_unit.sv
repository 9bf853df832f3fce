// Reciprocal of an LDL pivot
//
// The pivot is normalized to [1, 2) by its leading one, the eight bits below
// that one index a 256-entry seed table, and one Newton step refines the
// seed. The result leaves exactly seven cycles after the pivot. Both products
// of the Newton step use one multiplier, in the fourth and sixth cycle, so a
// pivot may follow another after any gap except exactly two cycles.
module recip_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [23:0] in_d,
  output logic        out_valid,
  output logic [23:0] out_y,
  output logic [4:0]  out_p
);

  // Seed table, floor(2^24 / (513 + 2 i) + 1/2) in Q1.15
  typedef logic [14:0] seed_table_t [256];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 256; index++) begin
      table_value[index] = 15'((2 ** 25 + 513 + 2 * index) / (2 * (513 + 2 * index)));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // Stage valids
  logic [5:0] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[4:0], in_valid};
      out_valid <= valid_q[5];
    end
  end

  logic datapath_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid || (|valid_q)),
    .test_en (test_mode),
    .gclk    (datapath_clk)
  );

  // Stage 0: input
  logic [23:0] d_q;

  always_ff @(posedge datapath_clk) begin
    d_q <= in_d;
  end

  // Stage 1: leading one and normalization
  logic [4:0]  leading_one;
  logic [22:0] normalized;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (d_q[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  assign normalized = 23'(d_q << (5'd22 - leading_one));

  logic [4:0]  p1_q;
  logic [22:0] dn1_q;

  always_ff @(posedge datapath_clk) begin
    p1_q <= leading_one;
    dn1_q <= normalized;
  end

  // Stage 2: seed lookup and the multiplier's operands, which are t and y0 of the pivot two
  // stages ahead where there is one
  logic [4:0]  p2_q;
  logic [22:0] factor_q;
  logic [14:0] seed_q;
  logic [14:0] seed3_q;
  logic [22:0] t_next;

  always_ff @(posedge datapath_clk) begin
    p2_q <= p1_q;
    factor_q <= valid_q[3] ? t_next : dn1_q;
    seed_q <= valid_q[3] ? seed3_q : SEED[dn1_q[21:14]];
  end

  // Stages 3 and 5: d y0, then y0 t
  logic [30:0] high_q;
  logic [29:0] low_q;
  logic [4:0]  p3_q;
  logic [4:0]  p4_q;
  logic [4:0]  p5_q;

  always_ff @(posedge datapath_clk) begin
    high_q <= factor_q * seed_q[14:7];
    low_q <= factor_q * seed_q[6:0];
    p3_q <= p2_q;
    seed3_q <= seed_q;
  end

  // Stage 4: t = 2^23 - rnd(d y0, 15), as one sum (2^38 + 2^14 - 1 - d y0) >> 15
  localparam logic [38:0] T_BIAS = 39'h4000003FFF;

  assign t_next = 23'((T_BIAS - 39'({high_q, 7'b0}) - 39'(low_q)) >> 15);

  always_ff @(posedge datapath_clk) begin
    p4_q <= p3_q;
    p5_q <= p4_q;
  end

  // Stage 6: rnd(y0 t, 14) in Q1.23
  always_ff @(posedge datapath_clk) begin
    out_p <= p5_q;
    out_y <= 24'((38'({high_q, 7'b0}) + 38'(low_q) + 38'h2000) >> 14);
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

  // Input rules
  always_ff @(posedge clk) begin
    if (rst === 1'b0 && checks_armed && in_valid) begin
      assert (in_d >= 24'd128 && in_d < 24'h800000)
        else $error("recip_unit: pivot %0d out of range", in_d);
      assert (!valid_q[1])
        else $error("recip_unit: pivot two cycles after another");
    end
  end

endmodule
