// Scan shift through every chain of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clocks, resets and test pins are driven, because shift mode
  // ignores every other input.
  lomnica_pucch dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain layout from the netlist trace
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          on_ring [CHAINS];
  int unsigned patterns;
  int unsigned seed;
  bit          configured = 1'b0;

  // Per-chain pattern generator and history
  bit [31:0]   state [CHAINS];
  bit          history [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Compare what left the chain, then offer the next bit
  task automatic step(bit ring);
    int unsigned shifts;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] != ring) begin
        continue;
      end
      shifts = history[chain].size();
      if (shifts >= length[chain] && checked[chain] < patterns) begin
        expected = history[chain][shifts - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = int'(shifts);
          end
          mismatches[chain]++;
        end
      end
      scan_in[chain] = next_bit(chain);
      history[chain].push_back(scan_in[chain]);
    end
  endtask

  function automatic bit finished();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < patterns) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Plusargs
  initial begin
    string clock;
    int unsigned chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan-shift: +chains must give %0d chains", CHAINS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 500;
    end
    if (patterns == 0) begin
      $fatal(1, "scan-shift: +patterns must be at least 1");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "scan-shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan-shift: no inversion parity for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock)) begin
        $fatal(1, "scan-shift: no clock for chain %0d", chain);
      end
      if (clock == "ring_clk") begin
        on_ring[chain] = 1'b1;
      end else if (clock == "core_clk") begin
        on_ring[chain] = 1'b0;
      end else begin
        $fatal(1, "scan-shift: chain %0d is on %s, which the testbench does not drive", chain, clock);
      end
      state[chain] = 32'h9e37_79b9 * (seed * CHAINS + chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    step(1'b0);
    step(1'b1);
    configured = 1'b1;
  end

  // Both clocks at 100 MHz, the ring clock 3 ns behind
  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      step(1'b0);
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + 3.0);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD / 2);
      ring_clk = 1'b0;
      step(1'b1);
      #(PERIOD / 2);
    end
  end

  // Verdict
  initial begin
    int failures;
    wait (configured && finished());
    failures = 0;
    $display("chain  length  inversions  checked  mismatches  first at shift  clock");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %10s  %7d  %10d  %14s  %s", chain, length[chain], invert[chain] ? "odd" : "even",
               checked[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "-" : $sformatf("%0d", first_mismatch[chain]),
               on_ring[chain] ? "ring_clk" : "core_clk");
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan-shift: FAIL, %0d chains did not return their pattern", failures);
    end
    $display("scan-shift: PASS, %0d bits through each of %0d chains", patterns, CHAINS);
    $finish;
  end

endmodule
