// Bit-exact bench for idft12, first with a free flow and then with random stalls on both sides
module idft12_tb;

  import pucch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("%0t ERROR %s", $time, message);
      end
    end
  endtask

  // Vectors
  localparam int MAX_RECORDS = 1024;

  string        cases;
  logic [31:0]  count_file [1];
  logic [127:0] in_file [12 * MAX_RECORDS];
  logic [127:0] out_file [12 * MAX_RECORDS];
  int           records;

  // DUT
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [3:0][1:0][15:0] in_data = '0;
  logic [7:0]            in_seq = '0;
  logic [3:0]            in_symbol = '0;
  logic [3:0]            in_index = '0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [3:0][1:0][15:0] out_data;
  logic [7:0]            out_seq;
  logic [3:0]            out_symbol;
  logic [3:0]            out_sample;

  idft12 u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_seq     (in_seq),
    .in_symbol  (in_symbol),
    .in_index   (in_index),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_seq    (out_seq),
    .out_symbol (out_symbol),
    .out_sample (out_sample)
  );

  always @(posedge clk) begin
    if (!rst) begin
      check(!$isunknown({in_ready, out_valid}), "unknown control output");
    end
  end

  // Symbols are sent twice: pass 0 flows freely, pass 1 stalls at random
  int  total;
  int  stall_pass;
  int  cycle = 0;
  bit  in_fired = 1'b0;
  bit  out_fired = 1'b0;

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    in_fired = in_valid && in_ready;
    out_fired = out_valid && out_ready;
  end

  // Source, driven at the falling edge
  int sent = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (in_fired) begin
        sent++;
      end
      if (sent < 12 * total && (!in_valid || in_fired)) begin
        if (sent >= 12 * stall_pass && $urandom_range(3) == 0) begin
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
          in_data = in_file[sent % (12 * records)];
          in_seq = 8'(sent / 12);
          in_symbol = 4'((sent / 12) % 10);
          in_index = 4'(sent % 12);
        end
      end else if (sent >= 12 * total) begin
        in_valid = 1'b0;
      end
    end
  end

  // Sink, checked at the rising edge
  int received = 0;
  int passed = 0;
  int symbol_errors = 0;
  int first_take = 0;
  int longest = 0;

  always @(posedge clk) begin
    if (!rst && in_valid && in_ready && in_index == 4'd0) begin
      if (sent > 0 && sent <= 12 * stall_pass && cycle - first_take > longest) begin
        longest = cycle - first_take;
      end
      first_take = cycle;
    end
    if (!rst && out_valid && out_ready) begin
      int errors_before;
      errors_before = errors;
      check(out_data == out_file[received % (12 * records)],
            $sformatf("symbol %0d sample %0d data", received / 12, received % 12));
      check(out_sample == 4'(received % 12), $sformatf("symbol %0d sample %0d index", received / 12, received % 12));
      check(out_seq == 8'(received / 12) && out_symbol == 4'((received / 12) % 10),
            $sformatf("symbol %0d sample %0d tags", received / 12, received % 12));
      if (errors != errors_before) begin
        symbol_errors++;
      end
      received++;
      if (received % 12 == 0) begin
        if (symbol_errors == 0) begin
          passed++;
        end
        symbol_errors = 0;
      end
    end
  end

  always @(negedge clk) begin
    out_ready = received < 12 * stall_pass || $urandom_range(2) != 0;
  end

  initial begin
    int seed;
    int timeout;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/units/idft12";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    count_file[0] = '0;
    $readmemh({cases, "/count.hex"}, count_file);
    records = int'(count_file[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "no IDFT vectors in %s", cases);
    end
    $readmemh({cases, "/in.hex"}, in_file, 0, 12 * records - 1);
    $readmemh({cases, "/out.hex"}, out_file, 0, 12 * records - 1);
    stall_pass = records;
    total = 2 * records;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    timeout = 0;
    while (received < 12 * total && timeout < 2000 * total) begin
      @(negedge clk);
      timeout++;
    end

    check(received == 12 * total, "symbols missing at the end");
    $display("idft12: ISSUE_CYCLES %0d, %0d of %0d symbols bit-exact, free-flowing symbol every %0d cycles (budget %0d)",
             ISSUE_CYCLES, passed, total, longest, 12 * ISSUE_CYCLES);
    check(longest <= 12 * ISSUE_CYCLES, "IDFT slower than one symbol per 12 issue intervals");
    if (errors != 0 || passed != total) begin
      $fatal(1, "idft12: %0d errors", errors);
    end
    $finish;
  end

endmodule
