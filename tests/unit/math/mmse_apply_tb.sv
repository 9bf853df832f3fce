// Bench of mmse_apply against the model vectors and the bench reference
module mmse_apply_tb;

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
  logic                          in_valid = 1'b0;
  re_ctx_t                       in_ctx = '0;
  logic [5:0][1:0][NORM_W-1:0]   in_l = '0;
  logic [3:0][NORM_W-1:0]        in_y = '0;
  logic [3:0][4:0]               in_p = '0;
  logic [3:0][1:0][NORM_W-1:0]   in_z = '0;
  logic [7:0]                    in_shift = '0;
  logic                          out_valid;
  re_ctx_t                       out_ctx;
  logic [3:0][1:0][SAMPLE_W-1:0] out_o;

  mmse_apply u_dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_l      (in_l),
    .in_y      (in_y),
    .in_p      (in_p),
    .in_z      (in_z),
    .in_shift  (in_shift),
    .out_valid (out_valid),
    .out_ctx   (out_ctx),
    .out_o     (out_o)
  );

  // Expected results in issue order
  typedef struct packed {
    logic [3:0][1:0][SAMPLE_W-1:0] o;
    re_ctx_t                       ctx;
  } expected_t;

  expected_t expected [$];
  int        issue_cycle [$];
  int        cycle = 0;
  int        latency_low = 1 << 30;
  int        latency_high = 0;
  int        saturated = 0;

  always @(posedge clk) begin
    cycle++;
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
        if (out_o !== want.o) begin
          fail($sformatf("RE %0d: o %h, expected %h", checked - 1, out_o, want.o));
        end
        if (out_ctx !== want.ctx) begin
          fail($sformatf("RE %0d: context not passed on", checked - 1));
        end
        for (int u = 0; u < 4; u++) begin
          for (int part = 0; part < 2; part++) begin
            if (want.o[u][part] == 16'h7FFF || want.o[u][part] == 16'h8000) begin
              saturated++;
            end
          end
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

  function automatic logic [NORM_W-1:0] draw_signed(input int width);
    logic [NORM_W-1:0] value;
    value = NORM_W'({draw(), draw()} >> (64 - width));
    return draw() % 2 == 0 ? value : -value;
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

  task automatic issue(input logic [5:0][1:0][NORM_W-1:0] l, input logic [3:0][NORM_W-1:0] y,
                       input logic [3:0][4:0] p, input logic [3:0][1:0][NORM_W-1:0] z,
                       input logic [7:0] shift, input logic [3:0] mask,
                       input logic [3:0][1:0][SAMPLE_W-1:0] want);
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
    ctx.slot = 1'(draw());
    ctx.mask = mask;
    ctx.loading = draw();
    ctx.last = (re_count % RE_PER_PRB) == RE_PER_PRB - 1;
    in_valid <= 1'b1;
    in_ctx <= ctx;
    in_l <= l;
    in_y <= y;
    in_p <= p;
    in_z <= z;
    in_shift <= shift;
    expected.push_back('{o: want, ctx: without_loading(ctx)});
    issue_cycle.push_back(cycle);
    re_count++;
    @(negedge clk);
    in_valid <= 1'b0;
    in_l <= 'x;
    in_y <= 'x;
    in_z <= 'x;
  endtask

  // Vectors
  localparam int MAX_RECORDS = 1024;

  string                         cases;
  logic [31:0]                   count_file [1];
  logic [39:0]                   ctx_file [MAX_RECORDS];
  logic [5:0][1:0][NORM_W-1:0]   l_file [MAX_RECORDS];
  logic [3:0][NORM_W-1:0]        y_file [MAX_RECORDS];
  logic [3:0][4:0]               p_file [MAX_RECORDS];
  logic [3:0][1:0][NORM_W-1:0]   z_file [MAX_RECORDS];
  logic [7:0]                    shift_file [MAX_RECORDS];
  logic [3:0][1:0][SAMPLE_W-1:0] o_file [MAX_RECORDS];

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
    $readmemh({cases, "/ldl_l.hex"}, l_file, 0, records - 1);
    $readmemh({cases, "/ldl_y.hex"}, y_file, 0, records - 1);
    $readmemh({cases, "/ldl_p.hex"}, p_file, 0, records - 1);
    $readmemh({cases, "/norm_z.hex"}, z_file, 0, records - 1);
    $readmemh({cases, "/norm_shift.hex"}, shift_file, 0, records - 1);
    $readmemh({cases, "/apply_o.hex"}, o_file, 0, records - 1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Model vectors, also held against the bench reference
    for (int index = 0; index < records; index++) begin
      logic [3:0] mask;
      mask = ctx_file[index][35:32];
      if (apply(l_file[index], y_file[index], p_file[index], z_file[index], shift_file[index], mask)
          !== o_file[index]) begin
        fail($sformatf("bench reference disagrees with the model at record %0d", index));
      end
      issue(l_file[index], y_file[index], p_file[index], z_file[index], shift_file[index], mask,
            o_file[index]);
    end
    repeat (2 * ISSUE_CYCLES) @(negedge clk);
    model_checked = checked;

    // Random factors with reciprocals of random pivots, and exponents over their whole range,
    // -48 to 30
    for (int index = 0; index < random_records; index++) begin
      logic [5:0][1:0][NORM_W-1:0] l;
      logic [3:0][NORM_W-1:0]      y;
      logic [3:0][4:0]             p;
      logic [3:0][1:0][NORM_W-1:0] z;
      logic [7:0]                  shift;
      logic [3:0]                  mask;
      int                          l_width;
      l_width = 1 + int'(draw() % 24);
      for (int k = 0; k < 6; k++) begin
        l[k][0] = draw_signed(l_width);
        l[k][1] = draw_signed(l_width);
      end
      for (int u = 0; u < 4; u++) begin
        logic [28:0] reciprocal;
        int          pivot_width;
        pivot_width = 8 + int'(draw() % 16);
        reciprocal = recip(24'(1 << (pivot_width - 1)) | 24'(draw() & ((1 << (pivot_width - 1)) - 1)));
        y[u] = reciprocal[23:0];
        p[u] = reciprocal[28:24];
        z[u][0] = draw_signed(1 + int'(draw() % 24));
        z[u][1] = draw_signed(1 + int'(draw() % 24));
      end
      shift = 8'(int'(draw() % 79) - 48);
      mask = 4'(draw());
      issue(l, y, p, z, shift, mask, apply(l, y, p, z, shift, mask));
    end
    repeat (2 * ISSUE_CYCLES) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
    $display("mmse_apply at ISSUE_CYCLES %0d: %0d model vectors, %0d random REs, latency %0d to %0d, %0d saturated outputs",
             ISSUE_CYCLES, model_checked, checked - model_checked, latency_low, latency_high, saturated);
    if (errors == 0 && model_checked == records && checked == records + random_records) begin
      $display("mmse_apply: bit-exact, %0d passed, 0 failed", checked);
    end else begin
      $display("mmse_apply: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "mmse_apply failed");
    end
    $finish;
  end

endmodule
