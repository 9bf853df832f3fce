// Bench of gram_norm, ldl_inv and mmse_apply connected as in the top level
module math_chain_tb;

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

  // Chain
  logic                          in_valid = 1'b0;
  re_ctx_t                       in_ctx = '0;
  logic [3:0][ACC_W-1:0]         in_gdiag = '0;
  logic [5:0][1:0][ACC_W-1:0]    in_goff = '0;
  logic [3:0][1:0][ACC_W-1:0]    in_z = '0;

  logic                          norm_valid;
  re_ctx_t                       norm_ctx;
  logic [3:0][NORM_W-1:0]        norm_gdiag;
  logic [5:0][1:0][NORM_W-1:0]   norm_goff;
  logic [3:0][1:0][NORM_W-1:0]   norm_z;
  logic [7:0]                    norm_shift;

  logic                          ldl_valid;
  re_ctx_t                       ldl_ctx;
  logic [5:0][1:0][NORM_W-1:0]   ldl_l;
  logic [3:0][NORM_W-1:0]        ldl_y;
  logic [3:0][4:0]               ldl_p;
  logic [3:0][1:0][NORM_W-1:0]   ldl_z;
  logic [7:0]                    ldl_shift;

  logic                          out_valid;
  re_ctx_t                       out_ctx;
  logic [3:0][1:0][SAMPLE_W-1:0] out_o;

  gram_norm u_norm (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_gdiag  (in_gdiag),
    .in_goff   (in_goff),
    .in_z      (in_z),
    .out_valid (norm_valid),
    .out_ctx   (norm_ctx),
    .out_gdiag (norm_gdiag),
    .out_goff  (norm_goff),
    .out_z     (norm_z),
    .out_shift (norm_shift)
  );

  ldl_inv u_ldl (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (norm_valid),
    .in_ctx    (norm_ctx),
    .in_gdiag  (norm_gdiag),
    .in_goff   (norm_goff),
    .in_z      (norm_z),
    .in_shift  (norm_shift),
    .out_valid (ldl_valid),
    .out_ctx   (ldl_ctx),
    .out_l     (ldl_l),
    .out_y     (ldl_y),
    .out_p     (ldl_p),
    .out_z     (ldl_z),
    .out_shift (ldl_shift)
  );

  mmse_apply u_apply (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (ldl_valid),
    .in_ctx    (ldl_ctx),
    .in_l      (ldl_l),
    .in_y      (ldl_y),
    .in_p      (ldl_p),
    .in_z      (ldl_z),
    .in_shift  (ldl_shift),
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
      end
    end
  end

  // Random source, repeatable by +seed
  int unsigned random_state = 1;

  function automatic int unsigned draw();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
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

  task automatic issue(input logic [3:0][ACC_W-1:0] gdiag, input logic [5:0][1:0][ACC_W-1:0] goff,
                       input logic [3:0][1:0][ACC_W-1:0] z, input logic [3:0] mask,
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
    in_gdiag <= gdiag;
    in_goff <= goff;
    in_z <= z;
    expected.push_back('{o: want, ctx: without_loading(ctx)});
    issue_cycle.push_back(cycle);
    re_count++;
    @(negedge clk);
    in_valid <= 1'b0;
    in_gdiag <= 'x;
    in_goff <= 'x;
    in_z <= 'x;
  endtask

  // Vectors
  localparam int MAX_RECORDS = 1024;

  string                         cases;
  logic [31:0]                   count_file [1];
  logic [39:0]                   ctx_file [MAX_RECORDS];
  logic [3:0][ACC_W-1:0]         gdiag_file [MAX_RECORDS];
  logic [5:0][1:0][ACC_W-1:0]    goff_file [MAX_RECORDS];
  logic [3:0][1:0][ACC_W-1:0]    z_file [MAX_RECORDS];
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
    $readmemh({cases, "/lanes_gdiag.hex"}, gdiag_file, 0, records - 1);
    $readmemh({cases, "/lanes_goff.hex"}, goff_file, 0, records - 1);
    $readmemh({cases, "/lanes_z.hex"}, z_file, 0, records - 1);
    $readmemh({cases, "/apply_o.hex"}, o_file, 0, records - 1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Model vectors
    for (int index = 0; index < records; index++) begin
      issue(gdiag_file[index], goff_file[index], z_file[index], ctx_file[index][35:32], o_file[index]);
    end

    // Random Gram matrices of random channels, with noise loading and users that share a channel,
    // against the bench reference
    for (int index = 0; index < random_records; index++) begin
      logic signed [15:0]         h_re [4][8];
      logic signed [15:0]         h_im [4][8];
      logic signed [15:0]         y_re [8];
      logic signed [15:0]         y_im [8];
      logic [3:0][ACC_W-1:0]      gdiag;
      logic [5:0][1:0][ACC_W-1:0] goff;
      logic [3:0][1:0][ACC_W-1:0] z;
      logic [3:0]                 mask;
      longint                     loading;
      norm_t                      norm;
      factor_t                    factor;
      int                         scale;
      mask = 4'(draw());
      loading = (draw() % 4 == 0) ? 0 : longint'(draw() >> int'(draw() % 32));
      for (int u = 0; u < 4; u++) begin
        scale = int'(draw() % 16);
        for (int a = 0; a < 8; a++) begin
          h_re[u][a] = 16'($signed(draw()) >>> (16 + scale));
          h_im[u][a] = 16'($signed(draw()) >>> (16 + scale));
        end
        if (u > 0 && draw() % 4 == 0) begin
          h_re[u] = h_re[u - 1];
          h_im[u] = h_im[u - 1];
        end
      end
      for (int a = 0; a < 8; a++) begin
        y_re[a] = 16'($signed(draw()) >>> 16);
        y_im[a] = 16'($signed(draw()) >>> 16);
      end
      for (int u = 0; u < 4; u++) begin
        longint total;
        longint mf_re;
        longint mf_im;
        total = mask[u] ? loading : 0;
        mf_re = 0;
        mf_im = 0;
        for (int a = 0; a < 8; a++) begin
          total += longint'(h_re[u][a]) * h_re[u][a] + longint'(h_im[u][a]) * h_im[u][a];
          mf_re += longint'(h_re[u][a]) * y_re[a] + longint'(h_im[u][a]) * y_im[a];
          mf_im += longint'(h_re[u][a]) * y_im[a] - longint'(h_im[u][a]) * y_re[a];
        end
        gdiag[u] = ACC_W'(total);
        z[u][0] = ACC_W'(mf_re);
        z[u][1] = ACC_W'(mf_im);
      end
      for (int k = 0; k < 6; k++) begin
        longint re;
        longint im;
        re = 0;
        im = 0;
        for (int a = 0; a < 8; a++) begin
          // conj(h[i]) h[j]
          re += longint'(h_re[ROW[k]][a]) * h_re[COLUMN[k]][a] + longint'(h_im[ROW[k]][a]) * h_im[COLUMN[k]][a];
          im += longint'(h_re[ROW[k]][a]) * h_im[COLUMN[k]][a] - longint'(h_im[ROW[k]][a]) * h_re[COLUMN[k]][a];
        end
        goff[k][0] = ACC_W'(re);
        goff[k][1] = ACC_W'(im);
      end
      norm = normalize(gdiag, goff, z, mask);
      factor = factorize(norm.gdiag, norm.goff);
      issue(gdiag, goff, z, mask, apply(factor.l, factor.y, factor.p, norm.z, norm.shift, mask));
    end
    repeat (4 * ISSUE_CYCLES) @(negedge clk);
    model_checked = records;

    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
    $display("chain at ISSUE_CYCLES %0d: %0d model vectors, %0d random REs, latency %0d to %0d",
             ISSUE_CYCLES, model_checked, checked - model_checked, latency_low, latency_high);
    if (errors == 0 && checked == records + random_records) begin
      $display("chain: bit-exact, %0d passed, 0 failed", checked);
    end else begin
      $display("chain: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "chain failed");
    end
    $finish;
  end

endmodule
