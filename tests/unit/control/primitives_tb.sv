// Bench for sync_2ff, reset_sync, clock_gate and the RAM wrappers
module primitives_tb;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Synchronizer
  logic sync_rst = 1'b1;
  logic sync_d = 1'b0;
  logic sync_q;

  sync_2ff u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // Reset synchronizer
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Clock gate, with a counter on the gated clock
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // RAM wrappers
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  narrow_rdata;

  sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  // Edges counted from the falling edge on which an input changes
  task automatic edges_until(ref logic signal, input logic level, output int edges);
    edges = 0;
    while (signal !== level && edges < 20) begin
      @(negedge clk);
      edges++;
    end
  endtask

  logic [127:0] wide_words [256];
  logic [63:0]  narrow_words [256];
  int edges;
  int edges_before;

  initial begin
    // Synchronizer: reset, then two edges of delay each way
    repeat (2) @(negedge clk);
    check(sync_q == 1'b0, "synchronizer output in reset");
    sync_rst = 1'b0;
    @(negedge clk);
    sync_d = 1'b1;
    edges_until(sync_q, 1'b1, edges);
    check(edges == 2, $sformatf("synchronizer rise after %0d edges", edges));
    sync_d = 1'b0;
    edges_until(sync_q, 1'b0, edges);
    check(edges == 2, $sformatf("synchronizer fall after %0d edges", edges));
    sync_d = 1'b1;
    @(negedge clk);
    sync_rst = 1'b1;
    @(negedge clk);
    check(sync_q == 1'b0 && u_sync.meta == 1'b0, "synchronizer not cleared by reset");
    sync_rst = 1'b0;

    // Reset synchronizer: two edges on entry and on exit
    rst_n = 1'b1;
    edges_until(rst, 1'b0, edges);
    check(edges == 2, $sformatf("reset released after %0d edges", edges));
    rst_n = 1'b0;
    edges_until(rst, 1'b1, edges);
    check(edges == 2, $sformatf("reset applied after %0d edges", edges));
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Test mode: the pin drives the reset directly
    test_mode = 1'b1;
    #0.1;
    check(rst == 1'b0, "reset in test mode with the pin high");
    rst_n = 1'b0;
    #0.1;
    check(rst == 1'b1, "test mode reset does not follow the pin");
    rst_n = 1'b1;
    #0.1;
    check(rst == 1'b0, "test mode reset does not follow the pin");
    test_mode = 1'b0;

    // Clock gate: edges only while enabled, or in test mode
    @(negedge clk);
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == edges_before, "gated clock runs while disabled");
    gate_en = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges == edges_before + 5, $sformatf("%0d gated edges in 5 enabled cycles", gated_edges - edges_before));
    gate_en = 1'b0;
    gate_test = 1'b1;
    edges_before = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == edges_before + 5, "test enable does not open the gate");
    gate_test = 1'b0;
    #0.2;
    gate_en = 1'b1;
    #0.1;
    gate_en = 1'b0;
    edges_before = gated_edges;
    repeat (3) @(negedge clk);
    check(gated_edges == edges_before, "enable pulse while the clock is high reached the gated clock");

    // RAM wrappers: fill, then read back. A request offered in one cycle has
    // its data in the cycle after next, seen here one falling edge later.
    for (int address = 0; address < 256; address++) begin
      wide_words[address] = {$urandom(), $urandom(), $urandom(), $urandom()};
      narrow_words[address] = {$urandom(), $urandom()};
      @(negedge clk);
      wide_ce = 1'b1;
      wide_we = 1'b1;
      wide_addr = 8'(address);
      wide_wdata = wide_words[address];
      narrow_ce = 1'b1;
      narrow_we = 1'b1;
      narrow_addr = 8'(address);
      narrow_wdata = narrow_words[address];
    end
    @(negedge clk);
    wide_we = 1'b0;
    narrow_we = 1'b0;
    for (int address = 0; address < 256 + 1; address++) begin
      wide_ce = address < 256;
      narrow_ce = address < 256;
      wide_addr = 8'((address * 37) % 256);
      narrow_addr = 8'((address * 91) % 256);
      @(negedge clk);
      if (address >= 1) begin
        check(wide_rdata == wide_words[((address - 1) * 37) % 256], $sformatf("wide read %0d", address - 1));
        check(narrow_rdata == narrow_words[((address - 1) * 91) % 256], $sformatf("narrow read %0d", address - 1));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL primitives_tb with %0d errors", errors);
    end
    $display("PASS primitives_tb");
    $finish;
  end

endmodule
