// Bench of recip_unit against the model vectors and the bench reference
module recip_unit_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  int errors = 0;
  int checked = 0;

  // Reference, the steps of the arithmetic specification
  function automatic logic [38:0] reference(input logic [23:0] d);
    int unsigned   p;
    longint        dn;
    longint        seed;
    longint        t;
    longint        y;
    p = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (d[bit_index]) begin
        p = bit_index;
      end
    end
    dn = longint'(d) << (22 - p);
    seed = ((64'd1 << 25) + 513 + 2 * ((dn >> 14) & 255)) / (2 * (513 + 2 * ((dn >> 14) & 255)));
    t = (64'd1 << 23) - ((dn * seed + (64'd1 << 14)) >> 15);
    y = (seed * t + (64'd1 << 13)) >> 14;
    return {5'(p), 10'd0, 24'(y)};
  endfunction

  // DUT
  logic        in_valid = 1'b0;
  logic [23:0] in_d = '0;
  logic        out_valid;
  logic [23:0] out_y;
  logic [4:0]  out_p;

  recip_unit u_dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_d      (in_d),
    .out_valid (out_valid),
    .out_y     (out_y),
    .out_p     (out_p)
  );

  // Expected results in issue order
  logic [28:0] expected [$];

  always @(posedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR result without a pivot");
      end else begin
        logic [28:0] want;
        want = expected.pop_front();
        checked++;
        if ({out_p, out_y} !== want) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR y %h p %0d, expected y %h p %0d", out_y, out_p, want[23:0], want[28:24]);
          end
        end
      end
    end
  end

  // Issue pattern: two pivots, then two idle cycles, which never puts two pivots two cycles apart.
  // Inputs change on the falling edge, so that gated registers never race the bench.
  int slot = 0;

  task automatic issue(input logic [23:0] d, input logic [28:0] want);
    while (slot % 4 >= 2) begin
      @(negedge clk);
      in_valid <= 1'b0;
      slot++;
    end
    @(negedge clk);
    in_valid <= 1'b1;
    in_d <= d;
    expected.push_back(want);
    slot++;
  endtask

  task automatic issue_reference(input logic [23:0] d);
    logic [38:0] result;
    result = reference(d);
    issue(d, {result[38:34], result[23:0]});
  endtask

  // Vectors
  localparam int MAX_RECORDS = 4096;

  string       cases;
  logic [31:0] count_file [1];
  logic [23:0] d_file [MAX_RECORDS];
  logic [23:0] y_file [MAX_RECORDS];
  logic [4:0]  p_file [MAX_RECORDS];
  int          model_checked;

  initial begin
    int records;
    int random_state;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases folder given");
    end
    $readmemh({cases, "/count.hex"}, count_file);
    records = int'(count_file[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "bad record count %0d in %s", records, cases);
    end
    $readmemh({cases, "/d.hex"}, d_file, 0, records - 1);
    $readmemh({cases, "/y.hex"}, y_file, 0, records - 1);
    $readmemh({cases, "/p.hex"}, p_file, 0, records - 1);

    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Model vectors, also checked against the bench's own reference
    for (int index = 0; index < records; index++) begin
      logic [38:0] result;
      result = reference(d_file[index]);
      if (result[23:0] !== y_file[index] || result[38:34] !== p_file[index]) begin
        errors++;
        $display("ERROR bench reference disagrees with the model at pivot %h", d_file[index]);
      end
      issue(d_file[index], {p_file[index], y_file[index]});
    end
    @(negedge clk);
    in_valid <= 1'b0;
    slot = 0;
    repeat (12) @(negedge clk);
    model_checked = checked;

    // Every mantissa at the top leading-one position
    for (int d = 1 << 22; d < (1 << 23); d++) begin
      issue_reference(24'(d));
    end

    // Each lower position: its ends and random values
    random_state = 1;
    for (int p = 7; p < 22; p++) begin
      issue_reference(24'(1 << p));
      issue_reference(24'((2 << p) - 1));
      for (int count = 0; count < 4096; count++) begin
        random_state = random_state * 1103515245 + 12345;
        issue_reference(24'((1 << p) | ((random_state >>> 4) & ((1 << p) - 1))));
      end
    end

    @(negedge clk);
    in_valid <= 1'b0;
    repeat (12) @(negedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d results missing", expected.size());
    end
    $display("recip_unit: %0d model vectors and %0d reference pivots checked", model_checked,
             checked - model_checked);
    if (errors == 0 && model_checked == records) begin
      $display("recip_unit: bit-exact, %0d passed, 0 failed", checked);
    end else begin
      $display("recip_unit: %0d passed, %0d failed", checked - errors, errors);
      $fatal(1, "recip_unit failed");
    end
    $finish;
  end

endmodule
