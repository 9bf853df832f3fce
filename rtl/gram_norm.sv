// Normalizer of the Gram matrix and the matched filter
//
// The 24 parts of an RE (four diagonal entries and the parts of the six off-diagonal and four
// matched-filter entries) are captured into a ring of registers, which turns once through one
// shifter, so every part comes back to its place normalized. The Gram shift r is found in the cycle
// after the capture, and the matched-filter shift q from a tap on the ring before the first
// matched-filter part reaches the shifter. out_valid follows in_valid after 28 cycles.
module gram_norm
  import pucch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        in_valid,
  input  re_ctx_t                     in_ctx,
  input  logic [3:0][ACC_W-1:0]       in_gdiag,
  input  logic [5:0][1:0][ACC_W-1:0]  in_goff,
  input  logic [3:0][1:0][ACC_W-1:0]  in_z,
  output logic                        out_valid,
  output re_ctx_t                     out_ctx,
  output logic [3:0][NORM_W-1:0]      out_gdiag,
  output logic [5:0][1:0][NORM_W-1:0] out_goff,
  output logic [3:0][1:0][NORM_W-1:0] out_z,
  output logic [7:0]                  out_shift
);

  // Ring places: diagonal u at u, off-diagonal k part c at 4 + 2 k + c, matched filter u
  // part c at 16 + 2 u + c
  localparam int PARTS = 24;
  localparam int OFF_BASE = 4;
  localparam int Z_BASE = 16;
  localparam int PIPELINE = 2;
  localparam int TURN = PARTS + PIPELINE;
  localparam int LATENCY = TURN + 2;

  // Off-diagonal rows and columns
  localparam int ROW [6] = '{1, 2, 3, 2, 3, 3};
  localparam int COLUMN [6] = '{0, 0, 0, 1, 1, 2};

  if (LATENCY >= ISSUE_CYCLES) begin : g_too_slow
    $error("gram_norm: latency of %0d cycles does not fit ISSUE_CYCLES", LATENCY);
  end

  // Capture, r, one turn
  logic       prepare;
  logic       turning;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      prepare <= 1'b0;
      turning <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
    end else begin
      prepare <= in_valid;
      out_valid <= turning && step == 5'(TURN - 1);
      if (prepare) begin
        turning <= 1'b1;
        step <= '0;
      end else if (turning && step == 5'(TURN - 1)) begin
        turning <= 1'b0;
      end else if (turning) begin
        step <= step + 5'd1;
      end
    end
  end

  // Ring and shifter clocks
  logic ring_clk;
  logic shift_clk;

  clock_gate u_ring_gate (
    .clk     (clk),
    .en      (in_valid || turning),
    .test_en (test_mode),
    .gclk    (ring_clk)
  );

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (prepare || turning),
    .test_en (test_mode),
    .gclk    (shift_clk)
  );

  // Context without the loading, which only the lanes use
  logic ctx_clk;

  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (ctx_clk)
  );

  logic [SEQ_W-1:0] ctx_seq;
  logic [6:0]       ctx_re_index;
  logic [3:0]       ctx_symbol;
  logic [3:0]       ctx_subcarrier;
  logic             ctx_slot;
  logic [USERS-1:0] mask;
  logic             ctx_last;

  always_ff @(posedge ctx_clk) begin
    ctx_seq <= in_ctx.seq;
    ctx_re_index <= in_ctx.re_index;
    ctx_symbol <= in_ctx.symbol;
    ctx_subcarrier <= in_ctx.subcarrier;
    ctx_slot <= in_ctx.slot;
    mask <= in_ctx.mask;
    ctx_last <= in_ctx.last;
  end

  always_comb begin
    out_ctx = '0;
    out_ctx.seq = ctx_seq;
    out_ctx.re_index = ctx_re_index;
    out_ctx.symbol = ctx_symbol;
    out_ctx.subcarrier = ctx_subcarrier;
    out_ctx.slot = ctx_slot;
    out_ctx.mask = mask;
    out_ctx.last = ctx_last;
  end

  // Ring
  logic [ACC_W-1:0]  ring [PARTS];
  logic [ACC_W-1:0]  inputs [PARTS];
  logic [NORM_W-1:0] fixed_q;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      inputs[u] = in_gdiag[u];
      inputs[Z_BASE + 2 * u] = in_z[u][0];
      inputs[Z_BASE + 2 * u + 1] = in_z[u][1];
    end
    for (int k = 0; k < 6; k++) begin
      inputs[OFF_BASE + 2 * k] = in_goff[k][0];
      inputs[OFF_BASE + 2 * k + 1] = in_goff[k][1];
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int place = 0; place < PARTS - 1; place++) begin
      ring[place] <= in_valid ? inputs[place] : ring[place + 1];
    end
    ring[PARTS - 1] <= in_valid ? inputs[PARTS - 1] : ACC_W'($signed(fixed_q));
  end

  // Gram shift r = msb(D) - 21. The largest positive diagonal has the leading one of the OR of
  // all of them, so no compare is needed.
  logic [ACC_W-1:0] diagonal_or;
  logic [5:0]       r_next;
  logic [5:0]       r_q;

  always_comb begin
    diagonal_or = '0;
    for (int u = 0; u < 4; u++) begin
      if (mask[u] && !ring[u][ACC_W-1]) begin
        diagonal_or = diagonal_or | ring[u];
      end
    end
  end

  function automatic logic [5:0] exponent(input logic [ACC_W-1:0] value);
    logic [5:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < ACC_W; bit_index++) begin
      if (value[bit_index]) begin
        result = 6'(bit_index - 21);
      end
    end
    return result;
  endfunction

  assign r_next = exponent(diagonal_or);

  // Matched-filter shift q from the parts passing place 16
  logic [ACC_W-1:0] tap;
  logic [ACC_W-1:0] magnitude;
  logic [ACC_W-1:0] magnitude_or;
  logic [5:0]       q_q;

  assign tap = ring[Z_BASE];
  assign magnitude = tap[ACC_W-1] ? ACC_W'(-$signed(tap)) : tap;

  always_ff @(posedge shift_clk) begin
    if (prepare) begin
      r_q <= r_next;
      magnitude_or <= '0;
    end else if (turning && step < 5'd8) begin
      if (mask[step[2:1]]) begin
        magnitude_or <= magnitude_or | magnitude;
      end
    end else if (turning && step == 5'd8) begin
      q_q <= exponent(magnitude_or);
    end
  end

  always_ff @(posedge shift_clk) begin
    if (turning && step == 5'd9) begin
      out_shift <= 8'($signed(q_q)) - 8'($signed(r_q)) - 8'd9;
    end
  end

  // Shifter stage 1: floor(x 2^(1 - t)). Holding it to 26 bits keeps every saturation of the
  // final sat24.
  localparam int WIDE_W = ACC_W + 22;
  localparam int HELD_W = NORM_W + 2;

  logic signed [5:0]        amount;
  logic [5:0]               count;
  logic signed [WIDE_W-1:0] scaled;
  logic signed [HELD_W-1:0] held;
  logic signed [HELD_W-1:0] held_q;
  logic [4:0]               place_q;

  assign amount = (step < 5'(Z_BASE)) ? $signed(r_q) : $signed(q_q);
  assign count = 6'(7'(amount) + 7'd21);
  assign scaled = $signed({ring[0], 22'b0}) >>> count;

  always_comb begin
    if (scaled > WIDE_W'((1 << (HELD_W - 1)) - 1)) begin
      held = {1'b0, {(HELD_W - 1){1'b1}}};
    end else if (scaled < -WIDE_W'(1 << (HELD_W - 1))) begin
      held = {1'b1, {(HELD_W - 1){1'b0}}};
    end else begin
      held = HELD_W'(scaled);
    end
  end

  always_ff @(posedge ring_clk) begin
    held_q <= held;
    place_q <= step;
  end

  // Stage 2: rounding, sat24, inactive users
  logic signed [HELD_W:0]   incremented;
  logic signed [HELD_W-1:0] rounded;
  logic signed [NORM_W-1:0] saturated;
  logic [NORM_W-1:0]        fixed;

  assign incremented = (HELD_W + 1)'(held_q) + (HELD_W + 1)'(1);
  assign rounded = HELD_W'(incremented >>> 1);

  always_comb begin
    if (rounded > HELD_W'((1 << (NORM_W - 1)) - 1)) begin
      saturated = {1'b0, {(NORM_W - 1){1'b1}}};
    end else if (rounded < -HELD_W'(1 << (NORM_W - 1))) begin
      saturated = {1'b1, {(NORM_W - 1){1'b0}}};
    end else begin
      saturated = NORM_W'(rounded);
    end

    fixed = saturated;
    if (place_q < 5'(OFF_BASE)) begin
      if (!mask[place_q[1:0]]) begin
        fixed = NORM_W'(1 << 21);
      end else if (saturated < NORM_W'(1)) begin
        fixed = NORM_W'(1);
      end
    end else if (place_q < 5'(Z_BASE)) begin
      for (int k = 0; k < 6; k++) begin
        if (place_q[4:1] == 4'((OFF_BASE + 2 * k) / 2) && !(mask[ROW[k]] && mask[COLUMN[k]])) begin
          fixed = '0;
        end
      end
    end else if (!mask[place_q[2:1]]) begin
      fixed = '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    fixed_q <= fixed;
  end

  // Outputs
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      out_gdiag[u] = ring[u][NORM_W-1:0];
      out_z[u][0] = ring[Z_BASE + 2 * u][NORM_W-1:0];
      out_z[u][1] = ring[Z_BASE + 2 * u + 1][NORM_W-1:0];
    end
    for (int k = 0; k < 6; k++) begin
      out_goff[k][0] = ring[OFF_BASE + 2 * k][NORM_W-1:0];
      out_goff[k][1] = ring[OFF_BASE + 2 * k + 1][NORM_W-1:0];
    end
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

  always_ff @(posedge clk) begin
    if (rst === 1'b0 && checks_armed && in_valid) begin
      assert (!prepare && !turning)
        else $error("gram_norm: RE arrives while the ring turns");
    end
  end

endmodule
