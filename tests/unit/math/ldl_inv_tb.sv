// Bench of ldl_inv against the model vectors and the bench reference
module ldl_inv_tb;

  import pucch_pkg::*;
  import math_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  int errors = 0;
  int checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // DUT
  logic                        in_valid = 1'b0;
  re_ctx_t                     in_ctx = '0;
  logic [3:0][NORM_W-1:0]      in_gdiag = '0;
  logic [5:0][1:0][NORM_W-1:0] in_goff = '0;
  logic [3:0][1:0][NORM_W-1:0] in_z = '0;
  logic [7:0]                  in_shift = '0;
  logic                        out_valid;
  re_ctx_t                     out_ctx;
  logic [5:0][1:0][NORM_W-1:0] out_l;
  logic [3:0][NORM_W-1:0]      out_y;
  logic [3:0][4:0]             out_p;
  logic [3:0][1:0][NORM_W-1:0] out_z;
  logic [7:0]                  out_shift;

  ldl_inv u_dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_gdiag  (in_gdiag),
    .in_goff   (in_goff),
    .in_z      (in_z),
    .in_shift  (in_shift),
    .out_valid (out_valid),
    .out_ctx   (out_ctx),
    .out_l     (out_l),
    .out_y     (out_y),
    .out_p     (out_p),
    .out_z     (out_z),
    .out_shift (out_shift)
  );

  // Expected results in issue order
  typedef struct packed {
    factor_t                     factor;
    logic [3:0][1:0][NORM_W-1:0] z;
    logic [7:0]                  shift;
    re_ctx_t                     ctx;
  } expected_t;

  expected_t expected [$];
  int        issue_cycle [$];
  int        cycle = 0;
  int        latency_low = 1 << 30;
  int        latency_high = 0;

  // First pivots that had to wait for the reciprocal unit
  int deferred = 0;

  always @(posedge clk) begin
    cycle++;
    if (u_dut.pivot0_waits) begin
      deferred++;
    end
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail("output without an input");
      end else begin
        expected_t want;
        int        latency;
        want = expected.pop_front();
        latency = cycle - issue_cycle.pop_front() - 1;
        latency_low = (latency < latency_low) ? latency : latency_low;
        latency_high = (latency > latency_high) ? latency : latency_high;
        checked++;
        if (out_l !== want.factor.l) begin
          fail($sformatf("RE %0d: L %h, expected %h", checked - 1, out_l, want.factor.l));
        end
        if (out_y !== want.factor.y || out_p !== want.factor.p) begin
          fail($sformatf("RE %0d: y %h p %h, expected y %h p %h", checked - 1, out_y, out_p,
                         want.factor.y, want.factor.p));
        end
        if (out_z !== want.z || out_shift !== want.shift || out_ctx !== want.ctx) begin
          fail($sformatf("RE %0d: z, shift or context not passed on", checked - 1));
        end
      end
    end
  end

  // Random source, repeatable by +seed
  int unsigned random_state = 1;

  function automatic int unsigned draw();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic logic [23:0] draw_bits(input int width);
    return 24'({draw(), draw()} >> (64 - width));
  endfunction

  // The units after the lanes do not carry the loading
  function automatic re_ctx_t without_loading(input re_ctx_t ctx);
    re_ctx_t result;
    result = ctx;
    result.loading = '0;
    return result;
  endfunction

  // One RE: gap, then one cycle of in_valid. Inputs change on the falling edge.
  int re_count = 0;

  task automatic issue(input logic [3:0][NORM_W-1:0] gdiag, input logic [5:0][1:0][NORM_W-1:0] goff,
                       input logic [3:0][1:0][NORM_W-1:0] z, input logic [7:0] shift,
                       input logic [3:0] mask, input factor_t want);
    int gap;
    re_ctx_t ctx;
    gap = ISSUE_CYCLES - 1;
    if (draw() % 3 == 0) begin
      gap += int'(draw() % 40);
    end
    repeat (gap) @(negedge clk);
    ctx = '0;
    ctx.seq = 8'(re_count);
    ctx.re_index = 7'(re_count % RE_PER_PRB);
    ctx.symbol = 4'((re_count % RE_PER_PRB) / SUBCARRIERS);
    ctx.subcarrier = 4'(re_count % SUBCARRIERS);
    ctx.mask = mask;
    ctx.loading = draw();
    ctx.last = (re_count % RE_PER_PRB) == RE_PER_PRB - 1;
    in_valid <= 1'b1;
    in_ctx <= ctx;
    in_gdiag <= gdiag;
    in_goff <= goff;
    in_z <= z;
    in_shift <= shift;
    expected.push_back('{factor: want, z: z, shift: shift, ctx: without_loading(ctx)});
    issue_cycle.push_back(cycle);
    re_count++;
    @(negedge clk);
    in_valid <= 1'b0;
    in_gdiag <= 'x;
    in_goff <= 'x;
  endtask

  // Vectors
  localparam int MAX_RECORDS = 1024;

  string                       cases;
  logic [31:0]                 count_file [1];
  logic [39:0]                 ctx_file [MAX_RECORDS];
  logic [3:0][NORM_W-1:0]      gdiag_file [MAX_RECORDS];
  logic [5:0][1:0][NORM_W-1:0] goff_file [MAX_RECORDS];
  logic [3:0][1:0][NORM_W-1:0] z_file [MAX_RECORDS];
  logic [7:0]                  shift_file [MAX_RECORDS];
  logic [5:0][1:0][NORM_W-1:0] l_file [MAX_RECORDS];
  logic [3:0][NORM_W-1:0]      y_file [MAX_RECORDS];
  logic [3:0][4:0]             p_file [MAX_RECORDS];

  initial begin
    int records;
    int random_records;
    int model_checked;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases folder given");
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    if (!$value$plusargs("random=%d", random_records)) begin
      random_records = 2000;
    end
    $readmemh({cases, "/count.hex"}, count_file);
    records = int'(count_file[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "bad record count %0d in %s", records, cases);
    end
    $readmemh({cases, "/ctx.hex"}, ctx_file, 0, records - 1);
    $readmemh({cases, "/norm_gdiag.hex"}, gdiag_file, 0, records - 1);
    $readmemh({cases, "/norm_goff.hex"}, goff_file, 0, records - 1);
    $readmemh({cases, "/norm_z.hex"}, z_file, 0, records - 1);
    $readmemh({cases, "/norm_shift.hex"}, shift_file, 0, records - 1);
    $readmemh({cases, "/ldl_l.hex"}, l_file, 0, records - 1);
    $readmemh({cases, "/ldl_y.hex"}, y_file, 0, records - 1);
    $readmemh({cases, "/ldl_p.hex"}, p_file, 0, records - 1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Model vectors, also held against the bench reference
    for (int index = 0; index < records; index++) begin
      factor_t want;
      factor_t reference;
      want.l = l_file[index];
      want.y = y_file[index];
      want.p = p_file[index];
      reference = factorize(gdiag_file[index], goff_file[index]);
      if (reference !== want) begin
        fail($sformatf("bench reference disagrees with the model at record %0d", index));
      end
      issue(gdiag_file[index], goff_file[index], z_file[index], shift_file[index],
            ctx_file[index][35:32], want);
    end
    repeat (4 * ISSUE_CYCLES) @(negedge clk);
    model_checked = checked;

    // Random matrices: Hermitian with small or zero diagonals, large off-diagonal entries and
    // saturating pivots, which the model vectors rarely reach
    for (int index = 0; index < random_records; index++) begin
      logic [3:0][NORM_W-1:0]      gdiag;
      logic [5:0][1:0][NORM_W-1:0] goff;
      logic [3:0][1:0][NORM_W-1:0] z;
      int                          diagonal_width;
      int                          off_width;
      diagonal_width = 1 + int'(draw() % 23);
      off_width = 1 + int'(draw() % 24);
      for (int u = 0; u < 4; u++) begin
        gdiag[u] = (draw() % 8 == 0) ? draw_bits(24) : draw_bits(diagonal_width);
        z[u] = {draw_bits(24), draw_bits(24)};
      end
      for (int k = 0; k < 6; k++) begin
        goff[k] = {draw_bits(off_width), draw_bits(off_width)};
        if (draw() % 2 == 0) begin
          goff[k][0] = -goff[k][0];
        end
        if (draw() % 2 == 0) begin
          goff[k][1] = -goff[k][1];
        end
      end
      issue(gdiag, goff, z, 8'(draw()), 4'(draw()), factorize(gdiag, goff));
    end
    repeat (4 * ISSUE_CYCLES) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
    $display("ldl_inv at ISSUE_CYCLES %0d: %0d model vectors, %0d random matrices, latency %0d to %0d, %0d first pivots deferred",
             ISSUE_CYCLES, model_checked, checked - model_checked, latency_low, latency_high, deferred);
    if (errors == 0 && model_checked == records && checked == records + random_records) begin
      $display("ldl_inv: bit-exact, %0d passed, 0 failed", checked);
    end else begin
      $display("ldl_inv: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "ldl_inv failed");
    end
    $finish;
  end

endmodule
