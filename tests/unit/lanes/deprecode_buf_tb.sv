// Bench for deprecode_buf with idft12 behind it and both reorder RAMs.
// Pass 0 writes one RE every ISSUE_CYCLES cycles into an always-ready output
// and holds every symbol to its budget of 12 issue intervals from its last
// write to its last output sample. Pass 1 writes at random intervals of 1 to
// 16 cycles and stalls the output at random, so that reads meet writes and
// both slots fill up. Pass 2 resets both units in the middle of a PRB.
module deprecode_buf_tb;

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

  // Vectors: record r is symbol r % 10 of PRB r / 10
  localparam int MAX_RECORDS = 1024;

  string        cases;
  logic [31:0]  count_file [1];
  logic [127:0] in_file [12 * MAX_RECORDS];
  logic [127:0] out_file [12 * MAX_RECORDS];
  int           records;
  int           prbs;

  // DUT and the IDFT
  logic                  in_valid = 1'b0;
  re_ctx_t               in_ctx = '0;
  logic [3:0][1:0][15:0] in_o = '0;
  logic [1:0]            slot_free;
  logic                  slot_claim = 1'b0;
  logic                  slot_claim_id = 1'b0;
  logic                  rob_ce;
  logic                  rob_we;
  logic [7:0]            rob_addr;
  logic [1:0][63:0]      rob_wdata;
  logic [1:0][63:0]      rob_rdata;
  logic                  buf_valid;
  logic                  buf_ready;
  logic [3:0][1:0][15:0] buf_data;
  logic [7:0]            buf_seq;
  logic [3:0]            buf_symbol;
  logic [3:0]            buf_index;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [3:0][1:0][15:0] out_data;
  logic [7:0]            out_seq;
  logic [3:0]            out_symbol;
  logic [3:0]            out_sample;

  deprecode_buf u_dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .in_valid      (in_valid),
    .in_ctx        (in_ctx),
    .in_o          (in_o),
    .slot_free     (slot_free),
    .slot_claim    (slot_claim),
    .slot_claim_id (slot_claim_id),
    .rob_ce        (rob_ce),
    .rob_we        (rob_we),
    .rob_addr      (rob_addr),
    .rob_wdata     (rob_wdata),
    .rob_rdata     (rob_rdata),
    .out_valid     (buf_valid),
    .out_ready     (buf_ready),
    .out_data      (buf_data),
    .out_seq       (buf_seq),
    .out_symbol    (buf_symbol),
    .out_index     (buf_index)
  );

  // The kit's macro drives x after a cycle without a read, and so does the
  // bench wherever no read was requested two cycles earlier
  logic [1:0][63:0] ram_rdata;
  logic [2:1]       read_delay;

  for (genvar index = 0; index < 2; index++) begin : g_rob_ram
    sram_256x64 u_ram (
      .clk   (clk),
      .ce    (rob_ce),
      .we    (rob_we),
      .addr  (rob_addr),
      .wdata (rob_wdata[index]),
      .rdata (ram_rdata[index])
    );
  end

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[1], rob_ce && !rob_we};
  end

  assign rob_rdata = read_delay[2] ? ram_rdata : 'x;

  always @(posedge clk) begin
    if (!rst) begin
      check(!$isunknown({slot_free, rob_ce, rob_we, buf_valid, buf_ready, out_valid}), "unknown control output");
    end
  end

  idft12 u_idft (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .in_valid   (buf_valid),
    .in_ready   (buf_ready),
    .in_data    (buf_data),
    .in_seq     (buf_seq),
    .in_symbol  (buf_symbol),
    .in_index   (buf_index),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_seq    (out_seq),
    .out_symbol (out_symbol),
    .out_sample (out_sample)
  );

  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  // Apply side and slot claims, driven at the falling edge. Stream PRB n
  // carries sequence number n and goes to slot n mod 2; its data is vector
  // PRB n mod prbs.
  typedef struct {
    int prb;
    int seq;
    int symbol;
    int written;
  } symbol_t;

  int      pass = 0;
  int      slot_waits [3] = '{0, 0, 0};
  symbol_t expected [$];
  int      pushed = 0;
  int      flushed = 0;

  task automatic write_prb(input int stream_prb, input int count);
    bit slot;
    int prb;
    slot = 1'(stream_prb);
    prb = stream_prb % prbs;
    while (!slot_free[slot]) begin
      slot_waits[pass]++;
      if (slot_waits[pass] > 100000) begin
        $fatal(1, "deprecode_buf: slot %0d never freed", slot);
      end
      @(negedge clk);
    end
    slot_claim = 1'b1;
    slot_claim_id = slot;
    @(negedge clk);
    slot_claim = 1'b0;
    for (int re = 0; re < count; re++) begin
      in_valid = 1'b1;
      in_ctx = '{seq: 8'(stream_prb), re_index: 7'(re), symbol: 4'(re / 12), subcarrier: 4'(re % 12),
                 slot: slot, mask: 4'hf, loading: '0, last: re == 119};
      in_o = in_file[12 * (10 * prb + re / 12) + re % 12];
      if (re % 12 == 11) begin
        expected.push_back('{prb: prb, seq: stream_prb, symbol: re / 12, written: cycle});
        pushed++;
      end
      @(negedge clk);
      in_valid = 1'b0;
      repeat (pass == 1 ? $urandom_range(15) : ISSUE_CYCLES - 1) @(negedge clk);
    end
  endtask

  // Output side
  int sample = 0;
  int received = 0;
  int passed = 0;
  int symbol_errors = 0;
  int longest = 0;

  always @(negedge clk) begin
    out_ready = pass != 1 || $urandom_range(2) != 0;
  end

  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      int errors_before;
      errors_before = errors;
      check(expected.size() > 0, "output sample without a complete symbol");
      if (expected.size() > 0) begin
        symbol_t current;
        current = expected[0];
        check(out_data == out_file[12 * (10 * current.prb + current.symbol) + sample],
              $sformatf("PRB %0d symbol %0d sample %0d data", current.seq, current.symbol, sample));
        check(out_seq == 8'(current.seq) && out_symbol == 4'(current.symbol) && out_sample == 4'(sample),
              $sformatf("PRB %0d symbol %0d sample %0d tags", current.seq, current.symbol, sample));
        if (errors != errors_before) begin
          symbol_errors++;
        end
        received++;
        sample++;
        if (sample == 12) begin
          if (pass == 0 && cycle - current.written > longest) begin
            longest = cycle - current.written;
          end
          if (symbol_errors == 0) begin
            passed++;
          end
          symbol_errors = 0;
          sample = 0;
          void'(expected.pop_front());
        end
      end
    end
  end

  // Reads that had to wait for a write
  int deferred = 0;

  always @(posedge clk) begin
    if (!rst && in_valid && u_dut.claimed[u_dut.head] && u_dut.complete[u_dut.head] > u_dut.read_symbol
        && u_dut.credits != 0) begin
      deferred++;
    end
  end

  task automatic drain();
    int timeout;
    timeout = 0;
    while (expected.size() > 0 && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    check(expected.size() == 0, $sformatf("pass %0d: symbols missing at the end", pass));
  endtask

  initial begin
    int seed;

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
    prbs = records / 10;
    if (prbs <= 0 || 10 * prbs > MAX_RECORDS) begin
      $fatal(1, "no IDFT vectors in %s", cases);
    end
    $readmemh({cases, "/in.hex"}, in_file, 0, 12 * records - 1);
    $readmemh({cases, "/out.hex"}, out_file, 0, 12 * records - 1);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Passes 0 and 1 run every PRB of the vectors
    for (pass = 0; pass < 2; pass++) begin
      for (int prb = 0; prb < prbs; prb++) begin
        write_prb(pass * prbs + prb, 120);
      end
      drain();
    end

    // Pass 2: a core reset of the interface's minimum length in the middle
    // of a PRB loses it, and the next PRB after the reset comes out whole
    pass = 2;
    write_prb(2 * prbs, 120);
    write_prb(2 * prbs + 1, 12 * (2 + $urandom_range(5)));
    repeat ($urandom_range(250)) @(negedge clk);
    check(expected.size() > 0, "no symbol in flight at the reset");
    rst = 1'b1;
    repeat (16) @(negedge clk);
    check(!out_valid && !buf_valid && slot_free == 2'b11, "state left after reset");
    flushed = expected.size();
    expected.delete();
    sample = 0;
    rst = 1'b0;
    write_prb(2 * prbs + 2, 120);
    drain();

    check(slot_waits[0] == 0, "the paced pass waited for a free slot");
    check(slot_waits[1] > 0, "the stalled pass never filled both slots");
    check(deferred > 0, "no read met a write");
    check(longest <= 12 * ISSUE_CYCLES, "a paced symbol missed its budget");
    $display("deprecode_buf: ISSUE_CYCLES %0d, %0d of %0d symbols bit-exact, paced symbol done %0d cycles after its last write (budget %0d), %0d reads deferred by writes, %0d cycles waiting for a slot",
             ISSUE_CYCLES, passed, pushed - flushed, longest, 12 * ISSUE_CYCLES, deferred, slot_waits[1]);
    if (errors != 0 || passed != pushed - flushed) begin
      $fatal(1, "deprecode_buf: %0d errors", errors);
    end
    $finish;
  end

endmodule
