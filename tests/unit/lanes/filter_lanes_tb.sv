// Bit-exact bench for filter_lanes against the model's stage vectors
module filter_lanes_tb;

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

  string           cases;
  logic [31:0]     count_file [1];
  logic [39:0]     ctx_file [MAX_RECORDS];
  logic [255:0]    re_file [MAX_RECORDS];
  logic [255:0]    ce_file [8 * MAX_RECORDS];
  logic [159:0]    gdiag_file [MAX_RECORDS];
  logic [479:0]    goff_file [MAX_RECORDS];
  logic [319:0]    z_file [MAX_RECORDS];
  int              records;

  // DUT
  logic                   issue_valid;
  re_ctx_t                issue_ctx;
  logic                   issue_re_bank;
  logic                   issue_ce_bank;
  logic                   re_rd_en;
  logic                   re_rd_bank;
  logic [7:0]             re_rd_addr;
  logic [127:0]           re_rd_data;
  logic                   ce_rd_en;
  logic                   ce_rd_bank;
  logic [7:0]             ce_rd_addr;
  logic [255:0]           ce_rd_data;
  logic                   out_valid;
  re_ctx_t                out_ctx;
  logic [3:0][39:0]       out_gdiag;
  logic [5:0][1:0][39:0]  out_goff;
  logic [3:0][1:0][39:0]  out_z;

  filter_lanes u_dut (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .issue_valid   (issue_valid),
    .issue_ctx     (issue_ctx),
    .issue_re_bank (issue_re_bank),
    .issue_ce_bank (issue_ce_bank),
    .re_rd_en      (re_rd_en),
    .re_rd_bank    (re_rd_bank),
    .re_rd_addr    (re_rd_addr),
    .re_rd_data    (re_rd_data),
    .ce_rd_en      (ce_rd_en),
    .ce_rd_bank    (ce_rd_bank),
    .ce_rd_addr    (ce_rd_addr),
    .ce_rd_data    (ce_rd_data),
    .out_valid     (out_valid),
    .out_ctx       (out_ctx),
    .out_gdiag     (out_gdiag),
    .out_goff      (out_goff),
    .out_z         (out_z)
  );

  // RAM banks, steered to the bench while it loads them
  logic         load_en = 1'b0;
  logic         load_ce = 1'b0;
  logic         load_bank = 1'b0;
  logic [7:0]   load_addr = '0;
  logic [255:0] load_data = '0;

  logic [127:0] re_rdata [2];
  logic [127:0] ce_rdata [4];
  logic [2:1]   re_bank_delay;
  logic [2:1]   ce_bank_delay;

  for (genvar bank = 0; bank < 2; bank++) begin : g_re_bank
    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (load_en ? !load_ce && load_bank == 1'(bank) : re_rd_en && re_rd_bank == 1'(bank)),
      .we    (load_en),
      .addr  (load_en ? load_addr : re_rd_addr),
      .wdata (load_data[127:0]),
      .rdata (re_rdata[bank])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_ce_ram
    sram_256x128 u_ram (
      .clk   (clk),
      .ce    (load_en ? load_ce && load_bank == 1'(index / 2) : ce_rd_en && ce_rd_bank == 1'(index / 2)),
      .we    (load_en),
      .addr  (load_en ? load_addr : ce_rd_addr),
      .wdata (index % 2 == 0 ? load_data[127:0] : load_data[255:128]),
      .rdata (ce_rdata[index])
    );
  end

  // The kit's macro drives x after a cycle without an access, and so does
  // the bench wherever no read was requested two cycles earlier
  logic [2:1] re_read_delay;
  logic [2:1] ce_read_delay;

  always_ff @(posedge clk) begin
    re_bank_delay <= {re_bank_delay[1], re_rd_bank};
    ce_bank_delay <= {ce_bank_delay[1], ce_rd_bank};
    re_read_delay <= {re_read_delay[1], re_rd_en && !load_en};
    ce_read_delay <= {ce_read_delay[1], ce_rd_en && !load_en};
  end

  assign re_rd_data = re_read_delay[2] ? re_rdata[re_bank_delay[2]] : 'x;
  assign ce_rd_data = ce_read_delay[2] ? {ce_rdata[2 * ce_bank_delay[2] + 1], ce_rdata[2 * ce_bank_delay[2]]} : 'x;

  always @(posedge clk) begin
    if (!rst) begin
      check(!$isunknown({out_valid, re_rd_en, ce_rd_en}), "unknown control output");
    end
  end

  // DMRS pair of a data symbol
  function automatic int dmrs_first(input int symbol);
    return symbol < 4 ? 0 : (symbol < 6 ? 1 : 2);
  endfunction

  // The bench drives every input at the falling edge
  task automatic load_word(input bit channel, input bit bank, input int address, input logic [255:0] data);
    load_en = 1'b1;
    load_ce = channel;
    load_bank = bank;
    load_addr = 8'(address);
    load_data = data;
    @(negedge clk);
    load_en = 1'b0;
  endtask

  // Expected results in issue order
  int issued [$];
  int issue_cycle [$];
  int checked = 0;
  int passed = 0;
  int cycle = 0;
  int latency_max = 0;

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (!rst && issue_valid) begin
      issue_cycle.push_back(cycle);
    end
    if (!rst && out_valid) begin
      int record;
      int latency;
      int errors_before;
      errors_before = errors;
      check(issued.size() > 0, "result without an issue");
      if (issued.size() > 0) begin
        record = issued.pop_front();
        latency = cycle - issue_cycle.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
        check(latency <= ISSUE_CYCLES, $sformatf("record %0d took %0d cycles", record, latency));
        check(out_ctx.re_index == 7'(12 * int'(ctx_file[record][39:36]) + record % 12),
              $sformatf("record %0d context", record));
        check(out_gdiag == gdiag_file[record], $sformatf("record %0d Gram diagonal", record));
        check(out_goff == goff_file[record], $sformatf("record %0d Gram off-diagonal", record));
        check(out_z == z_file[record], $sformatf("record %0d matched filter", record));
        checked++;
        if (errors == errors_before) begin
          passed++;
        end
      end
    end
  end

  // Batches of twelve records, one per subcarrier, in RE and channel banks
  // that take all four pairings over the batches, issued every
  // ISSUE_CYCLES cycles with an occasional longer gap
  initial begin
    int seed;
    int first;
    int symbol;
    int gap;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/units/stages";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    count_file[0] = '0;
    $readmemh({cases, "/count.hex"}, count_file);
    records = int'(count_file[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "no stage vectors in %s", cases);
    end
    $readmemh({cases, "/ctx.hex"}, ctx_file, 0, records - 1);
    $readmemh({cases, "/re.hex"}, re_file, 0, records - 1);
    $readmemh({cases, "/ce.hex"}, ce_file, 0, 8 * records - 1);
    $readmemh({cases, "/lanes_gdiag.hex"}, gdiag_file, 0, records - 1);
    $readmemh({cases, "/lanes_goff.hex"}, goff_file, 0, records - 1);
    $readmemh({cases, "/lanes_z.hex"}, z_file, 0, records - 1);

    issue_valid = 1'b0;
    issue_ctx = '0;
    issue_re_bank = 1'b0;
    issue_ce_bank = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (first = 0; first < records; first += 12) begin
      bit re_bank;
      bit ce_bank;
      re_bank = 1'((first / 12) % 2);
      ce_bank = 1'((first / 24) % 2);

      for (int record = first; record < first + 12 && record < records; record++) begin
        int k;
        k = record % 12;
        symbol = int'(ctx_file[record][39:36]);
        load_word(1'b0, re_bank, 2 * (12 * symbol + k), {128'b0, re_file[record][127:0]});
        load_word(1'b0, re_bank, 2 * (12 * symbol + k) + 1, {128'b0, re_file[record][255:128]});
        for (int tap = 0; tap < 2; tap++) begin
          for (int user = 0; user < USERS; user++) begin
            load_word(1'b1, ce_bank, 4 * (12 * (dmrs_first(symbol) + tap) + k) + user,
                      ce_file[8 * record + 4 * tap + user]);
          end
        end
      end

      for (int record = first; record < first + 12 && record < records; record++) begin
        symbol = int'(ctx_file[record][39:36]);
        issue_valid = 1'b1;
        issue_ctx = '{seq: 8'(record), re_index: 7'(12 * symbol + record % 12), symbol: 4'(symbol),
                       subcarrier: 4'(record % 12), slot: 1'(record), mask: ctx_file[record][35:32],
                       loading: ctx_file[record][31:0], last: 1'b0};
        issue_re_bank = re_bank;
        issue_ce_bank = ce_bank;
        issued.push_back(record);
        @(negedge clk);
        issue_valid = 1'b0;
        gap = $urandom_range(7) == 0 ? $urandom_range(20) : 0;
        repeat (ISSUE_CYCLES - 1 + gap) @(negedge clk);
      end
    end

    repeat (2 * ISSUE_CYCLES) @(negedge clk);
    check(issued.size() == 0, "results missing at the end");

    // A reset in the middle of an RE loses it without a result, and an
    // issue in the first cycle after the reset is exact. The reset comes at
    // most 40 cycles after the issue, before any lane count gives a result.
    for (int attempt = 0; attempt < 2; attempt++) begin
      int record;
      record = 12 * ((records - 1) / 12) + attempt;
      symbol = int'(ctx_file[record][39:36]);
      issue_ctx = '{seq: 8'(record), re_index: 7'(12 * symbol + record % 12), symbol: 4'(symbol),
                    subcarrier: 4'(record % 12), slot: 1'b0, mask: ctx_file[record][35:32],
                    loading: ctx_file[record][31:0], last: 1'b0};
      issue_re_bank = 1'((record / 12) % 2);
      issue_ce_bank = 1'((record / 24) % 2);
      issue_valid = 1'b1;
      @(negedge clk);
      issue_valid = 1'b0;
      repeat ($urandom_range(40, 1)) @(negedge clk);
      rst = 1'b1;
      repeat (16) @(negedge clk);
      issue_cycle.delete();
      rst = 1'b0;
      issue_valid = 1'b1;
      issued.push_back(record);
      @(negedge clk);
      issue_valid = 1'b0;
      repeat (ISSUE_CYCLES) @(negedge clk);
      check(issued.size() == 0, "no result after the reset");
    end
    $display("filter_lanes: %0d lanes, ISSUE_CYCLES %0d, %0d of %0d REs bit-exact, longest RE %0d cycles",
             FILTER_LANES, ISSUE_CYCLES, passed, records + 2, latency_max);
    if (errors != 0 || checked != records + 2) begin
      $fatal(1, "filter_lanes: %0d errors", errors);
    end
    $finish;
  end

endmodule
