// Bench of a merged RAM wrapper against the pair that it replaces
module wide_wrappers_tb #(
  parameter int WIDTH = 256,
  parameter bit SWAP_HALVES = 1'b0
);

  localparam int DEPTH = 256;
  localparam int CHUNKS = WIDTH / 32;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Settings
  int cycles = 200000;
  int min_accesses = 100;
  int seed = 1;
  longint unsigned state;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_accesses=%d", min_accesses));
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    $display("wide_wrappers_tb: WIDTH %0d, SWAP_HALVES %0d, seed %0d, %0d cycles", WIDTH, SWAP_HALVES, seed, cycles);
  end

  // xorshift64, so that a seed gives the same accesses in any simulator
  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      word[32 * chunk +: 32] = next_random();
    end
    return word;
  endfunction

  // Merged wrapper and pair
  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] merged_rdata;
  logic [WIDTH-1:0] pair_rdata;

  if (WIDTH == 256) begin : g_ce_bank
    sram_256x256 u_merged (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (merged_rdata)
    );

    ce_bank_pair #(.SWAP_HALVES(SWAP_HALVES)) u_pair (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (pair_rdata)
    );
  end else if (WIDTH == 128) begin : g_rob
    sram_256x128 u_merged (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (merged_rdata)
    );

    rob_pair #(.SWAP_HALVES(SWAP_HALVES)) u_pair (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (pair_rdata)
    );
  end else begin : g_bad_width
    initial $fatal(1, "wide_wrappers_tb: WIDTH must be 256 or 128, not %0d", WIDTH);
  end

  // Expected contents
  // A read returns the word before the access, also in a write cycle. The
  // macro's output holds the last read while ce is low, and the wrapper's
  // register follows it one cycle later. That hold is a property of the
  // project's models only, since the kit's view drives X there, so idle
  // cycles here compare the wrappers and not the macros.
  logic [WIDTH-1:0] memory [DEPTH];
  bit               written [DEPTH];
  int               writes [DEPTH];
  int               reads [DEPTH];
  bit               macro_known = 1'b0;
  logic [WIDTH-1:0] macro_word;
  logic [7:0]       macro_addr;
  bit               rdata_known = 1'b0;
  bit               last_wrote = 1'b0;
  logic [7:0]       last_addr;
  int               reads_after_write = 0;
  int               idle_cycles = 0;
  logic [WIDTH-1:0] rdata_word;
  logic [7:0]       rdata_addr;

  initial begin
    for (int index = 0; index < DEPTH; index++) begin
      written[index] = 1'b0;
      writes[index] = 0;
      reads[index] = 0;
    end
  end

  always @(posedge clk) begin
    rdata_known <= macro_known;
    rdata_word <= macro_word;
    rdata_addr <= macro_addr;
    last_wrote <= ce && we;
    last_addr <= addr;
    if (!ce) begin
      idle_cycles++;
    end
    if (ce && !we && last_wrote && last_addr == addr) begin
      reads_after_write++;
    end
    if (ce) begin
      macro_known <= written[addr];
      macro_word <= memory[addr];
      macro_addr <= addr;
      if (written[addr] && !we) begin
        reads[addr]++;
      end
      if (we) begin
        memory[addr] <= wdata;
        written[addr] <= 1'b1;
        writes[addr]++;
      end
    end
  end

  // Compare at the falling edge, before the next access is driven
  int cycle = 0;
  int compares = 0;
  int mismatches = 0;

  task automatic compare();
    if (!rdata_known) begin
      return;
    end
    compares++;
    if (merged_rdata !== pair_rdata || merged_rdata !== rdata_word) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH cycle %0d address %0d: merged %h", cycle, rdata_addr, merged_rdata);
        $display("MISMATCH cycle %0d address %0d: pair   %h", cycle, rdata_addr, pair_rdata);
        $display("MISMATCH cycle %0d address %0d: word   %h", cycle, rdata_addr, rdata_word);
        if (merged_rdata[WIDTH/2-1:0] === pair_rdata[WIDTH-1:WIDTH/2]
            && merged_rdata[WIDTH-1:WIDTH/2] === pair_rdata[WIDTH/2-1:0]) begin
          $display("MISMATCH cycle %0d address %0d: the pair returns the halves exchanged", cycle, rdata_addr);
        end
      end
    end
  endtask

  // Access patterns
  typedef enum int {IDLE, WRITE, READ} access_t;

  int         burst_left = 0;
  access_t    burst_access;
  logic [7:0] last_write = '0;

  task automatic drive(input access_t access, input logic [7:0] address);
    ce = access != IDLE;
    we = access == WRITE;
    addr = address;
    wdata = random_word();
    if (access == WRITE) begin
      last_write = address;
    end
  endtask

  task automatic drive_random();
    int choice;
    logic [7:0] address;
    if (burst_left > 0) begin
      burst_left--;
      drive(burst_access, addr + 8'd1);
      return;
    end
    choice = random_below(100);
    if (choice < 4) begin
      burst_left = 4 + random_below(29);
      burst_access = random_below(2) == 0 ? WRITE : READ;
      drive(burst_access, 8'(next_random()));
      return;
    end

    // Idle cycles drive random address, data and write enable with ce low
    choice = random_below(100);
    address = 8'(next_random());
    if (random_below(100) < 30) begin
      address = last_write;
    end else if (random_below(100) < 10) begin
      address = addr;
    end
    if (choice < 25) begin
      drive(IDLE, address);
      we = random_below(2) == 1;
    end else if (choice < 60) begin
      drive(WRITE, address);
    end else begin
      drive(READ, address);
    end
  endtask

  initial begin
    int least_writes;
    int least_reads;

    // Every address written, then read, back to back
    @(negedge clk);
    for (int index = 0; index < DEPTH; index++) begin
      drive(WRITE, 8'(index));
      @(negedge clk);
      cycle++;
      compare();
    end
    for (int index = 0; index < DEPTH; index++) begin
      drive(READ, 8'(index));
      @(negedge clk);
      cycle++;
      compare();
    end

    // Random accesses
    while (cycle < cycles) begin
      drive_random();
      @(negedge clk);
      cycle++;
      compare();
    end
    drive(IDLE, '0);
    repeat (3) begin
      @(negedge clk);
      cycle++;
      compare();
    end

    least_writes = writes[0];
    least_reads = reads[0];
    for (int index = 1; index < DEPTH; index++) begin
      least_writes = writes[index] < least_writes ? writes[index] : least_writes;
      least_reads = reads[index] < least_reads ? reads[index] : least_reads;
    end
    $display("wide_wrappers_tb: %0d compares, %0d mismatches, at least %0d writes and %0d checked reads per address",
             compares, mismatches, least_writes, least_reads);
    if (mismatches > 0) begin
      $fatal(1, "FAIL wide_wrappers_tb WIDTH %0d: %0d mismatches", WIDTH, mismatches);
    end
    if (least_writes < min_accesses || least_reads < min_accesses) begin
      $fatal(1, "FAIL wide_wrappers_tb WIDTH %0d: an address had fewer than %0d writes or checked reads",
             WIDTH, min_accesses);
    end
    $display("wide_wrappers_tb: %0d idle cycles, %0d reads right after a write to the same address",
             idle_cycles, reads_after_write);
    $display("PASS wide_wrappers_tb WIDTH %0d seed %0d: %0d cycles, %0d compares, no mismatch",
             WIDTH, seed, cycle, compares);
    $finish;
  end

endmodule
