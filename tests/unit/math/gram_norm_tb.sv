// Bench of gram_norm against the model vectors and the bench reference
module gram_norm_tb;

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
  logic [3:0][ACC_W-1:0]       in_gdiag = '0;
  logic [5:0][1:0][ACC_W-1:0]  in_goff = '0;
  logic [3:0][1:0][ACC_W-1:0]  in_z = '0;
  logic                        out_valid;
  re_ctx_t                     out_ctx;
  logic [3:0][NORM_W-1:0]      out_gdiag;
  logic [5:0][1:0][NORM_W-1:0] out_goff;
  logic [3:0][1:0][NORM_W-1:0] out_z;
  logic [7:0]                  out_shift;

  gram_norm u_dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_gdiag  (in_gdiag),
    .in_goff   (in_goff),
    .in_z      (in_z),
    .out_valid (out_valid),
    .out_ctx   (out_ctx),
    .out_gdiag (out_gdiag),
    .out_goff  (out_goff),
    .out_z     (out_z),
    .out_shift (out_shift)
  );

  // Expected results in issue order
  typedef struct packed {
    norm_t   norm;
    re_ctx_t ctx;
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
        if (out_gdiag !== want.norm.gdiag || out_goff !== want.norm.goff) begin
          fail($sformatf("RE %0d: Gram %h %h, expected %h %h", checked - 1, out_gdiag, out_goff,
                         want.norm.gdiag, want.norm.goff));
        end
        if (out_z !== want.norm.z || out_shift !== want.norm.shift) begin
          fail($sformatf("RE %0d: z %h s %0d, expected z %h s %0d", checked - 1, out_z,
                         $signed(out_shift), want.norm.z, $signed(want.norm.shift)));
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

  // A signed value of a random size up to the given width
  function automatic logic [ACC_W-1:0] draw_signed(input int width);
    logic [ACC_W-1:0] value;
    value = ACC_W'({draw(), draw()} >> (64 - width));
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

  task automatic issue(input logic [3:0][ACC_W-1:0] gdiag, input logic [5:0][1:0][ACC_W-1:0] goff,
                       input logic [3:0][1:0][ACC_W-1:0] z, input logic [3:0] mask, input norm_t want);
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
    expected.push_back('{norm: want, ctx: without_loading(ctx)});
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

  string                       cases;
  logic [31:0]                 count_file [1];
  logic [39:0]                 ctx_file [MAX_RECORDS];
  logic [3:0][ACC_W-1:0]       lanes_gdiag_file [MAX_RECORDS];
  logic [5:0][1:0][ACC_W-1:0]  lanes_goff_file [MAX_RECORDS];
  logic [3:0][1:0][ACC_W-1:0]  lanes_z_file [MAX_RECORDS];
  logic [3:0][NORM_W-1:0]      gdiag_file [MAX_RECORDS];
  logic [5:0][1:0][NORM_W-1:0] goff_file [MAX_RECORDS];
  logic [3:0][1:0][NORM_W-1:0] z_file [MAX_RECORDS];
  logic [7:0]                  shift_file [MAX_RECORDS];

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
    $readmemh({cases, "/lanes_gdiag.hex"}, lanes_gdiag_file, 0, records - 1);
    $readmemh({cases, "/lanes_goff.hex"}, lanes_goff_file, 0, records - 1);
    $readmemh({cases, "/lanes_z.hex"}, lanes_z_file, 0, records - 1);
    $readmemh({cases, "/norm_gdiag.hex"}, gdiag_file, 0, records - 1);
    $readmemh({cases, "/norm_goff.hex"}, goff_file, 0, records - 1);
    $readmemh({cases, "/norm_z.hex"}, z_file, 0, records - 1);
    $readmemh({cases, "/norm_shift.hex"}, shift_file, 0, records - 1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Model vectors, also held against the bench reference
    for (int index = 0; index < records; index++) begin
      norm_t want;
      logic [3:0] mask;
      mask = ctx_file[index][35:32];
      want.gdiag = gdiag_file[index];
      want.goff = goff_file[index];
      want.z = z_file[index];
      want.shift = shift_file[index];
      if (normalize(lanes_gdiag_file[index], lanes_goff_file[index], lanes_z_file[index], mask) !== want) begin
        fail($sformatf("bench reference disagrees with the model at record %0d", index));
      end
      issue(lanes_gdiag_file[index], lanes_goff_file[index], lanes_z_file[index], mask, want);
    end
    repeat (2 * ISSUE_CYCLES) @(negedge clk);
    model_checked = checked;

    // Random lane results of every size, a few negative diagonals among them
    for (int index = 0; index < random_records; index++) begin
      logic [3:0][ACC_W-1:0]      gdiag;
      logic [5:0][1:0][ACC_W-1:0] goff;
      logic [3:0][1:0][ACC_W-1:0] z;
      logic [3:0]                 mask;
      int                         gram_width;
      int                         z_width;
      gram_width = 1 + int'(draw() % ACC_W);
      z_width = 1 + int'(draw() % ACC_W);
      for (int u = 0; u < 4; u++) begin
        gdiag[u] = draw_signed(gram_width);
        if (draw() % 8 != 0 && gdiag[u][ACC_W-1]) begin
          gdiag[u] = -gdiag[u];
        end
        if (draw() % 16 == 0) begin
          gdiag[u] = '0;
        end
        z[u][0] = draw_signed(z_width);
        z[u][1] = draw_signed(z_width);
      end
      for (int k = 0; k < 6; k++) begin
        goff[k][0] = draw_signed(gram_width);
        goff[k][1] = draw_signed(gram_width);
      end
      mask = 4'(draw());
      issue(gdiag, goff, z, mask, normalize(gdiag, goff, z, mask));
    end
    repeat (2 * ISSUE_CYCLES) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
    $display("gram_norm at ISSUE_CYCLES %0d: %0d model vectors, %0d random REs, latency %0d to %0d",
             ISSUE_CYCLES, model_checked, checked - model_checked, latency_low, latency_high);
    if (errors == 0 && model_checked == records && checked == records + random_records) begin
      $display("gram_norm: bit-exact, %0d passed, 0 failed", checked);
    end else begin
      $display("gram_norm: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "gram_norm failed");
    end
    $finish;
  end

endmodule
