// Crossing bench for cfg_sync under resets of either domain at random times
module cfg_sync_tb;

  parameter int ITERATIONS = 400;

  localparam realtime CORE_HALF = 0.452ns;
  localparam realtime RING_HALF = 5.003ns;
  localparam realtime BUS_BUDGET = 0.9ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #($urandom_range(9000) * 1ps);
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Resets from the pins, as in the top level
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (1'b0),
    .rst       (ring_rst)
  );

  logic [3:0]  ring_mask;
  logic [31:0] ring_floor;
  logic [31:0] ring_status;
  logic        core_valid;
  logic [3:0]  core_mask;
  logic [31:0] core_floor;
  logic [31:0] core_status;

  cfg_sync u_dut (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .ring_mask   (ring_mask),
    .ring_floor  (ring_floor),
    .ring_status (ring_status),
    .core_valid  (core_valid),
    .core_mask   (core_mask),
    .core_floor  (core_floor),
    .core_status (core_status)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Ring registers, with their reset values on a ring reset
  bit          settings_change = 0;
  bit          settings_seen [logic [35:0]];

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_mask <= 4'hF;
      ring_floor <= 32'h0;
    end else if (settings_change && $urandom_range(15) == 0) begin
      ring_mask <= 4'($urandom());
      ring_floor <= $urandom();
    end
  end

  always @(ring_mask or ring_floor) begin
    settings_seen[{ring_mask, ring_floor}] = 1;
  end

  // Core status, counting while the core runs
  bit          status_change = 0;
  bit          status_seen [logic [31:0]];

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_status <= 32'h0;
    end else if (status_change && $urandom_range(7) == 0) begin
      core_status <= core_status + 32'h0101_0101;
    end
  end

  always @(core_status) begin
    status_seen[core_status] = 1;
  end

  // Every capture finds its bus unchanged since the request was sampled,
  // two receiver cycles before, less the crossing's delay budget
  // The buses change only at their own clock edges, so a copy taken just
  // after each edge shows when they moved.
  realtime settings_bus_change = 0;
  realtime status_bus_change = 0;
  logic [35:0] settings_bus_before;
  logic [31:0] status_bus_before;

  always @(posedge ring_clk) begin
    #1ps;
    if (u_dut.settings_bus !== settings_bus_before) begin
      settings_bus_change = $realtime;
    end
    settings_bus_before = u_dut.settings_bus;
  end

  always @(posedge core_clk) begin
    #1ps;
    if (u_dut.status_bus !== status_bus_before) begin
      status_bus_change = $realtime;
    end
    status_bus_before = u_dut.status_bus;
  end

  int settings_captures = 0;
  int status_captures = 0;

  always @(posedge core_clk) begin
    if (!core_rst && u_dut.settings_request_core && !u_dut.settings_ack) begin
      check($realtime - settings_bus_change > 4 * CORE_HALF + BUS_BUDGET, "settings bus changed under its request");
      check(settings_seen.exists(u_dut.settings_bus), "settings bus holds a value the ring never had");
      settings_captures++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst && u_dut.status_request_ring && !u_dut.status_ack) begin
      check($realtime - status_bus_change > 4 * RING_HALF + BUS_BUDGET, "status bus changed under its request");
      check(status_seen.exists(u_dut.status_bus), "status bus holds a value the core never had");
      status_captures++;
    end
  end

  // The copies only ever hold values that existed on the other side
  always @(posedge core_clk) begin
    if (core_valid) begin
      check(settings_seen.exists({core_mask, core_floor}), $sformatf("core copy %h %h never existed", core_mask, core_floor));
    end
  end

  bit out_of_reset = 0;

  always @(posedge ring_clk) begin
    if (out_of_reset) begin
      check(ring_status == 32'h0 || status_seen.exists(ring_status), $sformatf("ring status %h never existed", ring_status));
    end
  end

  // A core reset clears the copy
  logic core_rst_before = 1'b0;

  always @(posedge core_clk) begin
    core_rst_before <= core_rst;
    if (core_rst && core_rst_before) begin
      check(!core_valid && core_mask == 4'h0 && core_floor == 32'h0, "copy kept through a core reset");
    end
  end

  // Reset drivers
  task automatic core_reset_pulse(input int extra);
    core_rst_n = 1'b0;
    repeat (16 + extra) @(posedge core_clk);
    #0.1ns;
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int extra);
    ring_rst_n = 1'b0;
    repeat (4 + extra) @(posedge ring_clk);
    #0.3ns;
    ring_rst_n = 1'b1;
  endtask

  // Time from the end of activity until both copies agree, in ring cycles
  int worst_settle = 0;

  task automatic settle(input string label);
    int cycles;
    cycles = 0;
    while (!(core_valid && {core_mask, core_floor} == {ring_mask, ring_floor} && ring_status == core_status) && cycles < 200) begin
      @(posedge ring_clk);
      cycles++;
    end
    check(cycles <= 64, $sformatf("%s: copies agree after %0d ring cycles", label, cycles));
    if (cycles > worst_settle) begin
      worst_settle = cycles;
    end
  endtask

  int kind;
  int offset_ps;

  initial begin
    repeat (20) @(posedge core_clk);
    fork
      core_reset_pulse(0);
      ring_reset_pulse(0);
    join
    repeat (6) @(posedge ring_clk);
    out_of_reset = 1;
    check(!core_valid || {core_mask, core_floor} == {4'hF, 32'h0}, "first copy");
    settle("start");

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      settings_change = 1;
      status_change = 1;

      // Wait for a request edge, then reset at a random point of the transfer
      kind = $urandom_range(3);
      if ($urandom_range(1) == 0) begin
        @(posedge u_dut.settings_request);
      end else begin
        @(posedge u_dut.status_request);
      end
      offset_ps = $urandom_range(12000 * 10);
      #(offset_ps * 1ps);
      case (kind)
        1: core_reset_pulse($urandom_range(1) ? 0 : $urandom_range(40));
        2: ring_reset_pulse($urandom_range(1) ? 0 : $urandom_range(6));
        3: begin
          fork
            core_reset_pulse($urandom_range(40));
            begin
              #($urandom_range(20000) * 1ps);
              ring_reset_pulse($urandom_range(3));
            end
          join
        end
        default: begin
          repeat ($urandom_range(30)) @(posedge ring_clk);
        end
      endcase

      // Quiet, then both copies follow within the stated delay
      settings_change = 0;
      status_change = 0;
      @(posedge ring_clk);
      settle($sformatf("iteration %0d kind %0d", iteration, kind));
    end

    check(settings_captures > ITERATIONS, "too few settings transfers");
    check(status_captures > ITERATIONS, "too few status transfers");
    if (errors != 0) begin
      $fatal(1, "FAIL cfg_sync_tb with %0d errors", errors);
    end
    $display("PASS cfg_sync_tb, %0d iterations, %0d and %0d transfers, worst settle %0d ring cycles", ITERATIONS, settings_captures, status_captures, worst_settle);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL cfg_sync_tb timeout");
  end

endmodule
