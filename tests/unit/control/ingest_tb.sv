// Framing bench for re_ingest (CHANNEL = 0) and ce_ingest (CHANNEL = 1)
module ingest_tb;

  import pucch_pkg::*;

  parameter bit CHANNEL = 1'b0;

  localparam int BEATS = CHANNEL ? CE_PER_PRB : RE_PER_PRB;
  localparam int WORD_W = CHANNEL ? 256 : 128;
  localparam int WORDS = CHANNEL ? 1 : 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic [255:0]          s_tdata;
  logic [40:0]           s_tuser;
  logic                  s_tvalid;
  logic                  s_tlast;
  logic                  s_tready;
  logic                  wr_en;
  logic                  wr_bank;
  logic [7:0]            wr_addr;
  logic [WORD_W-1:0]     wr_data;
  logic [1:0]            bank_full;
  logic [1:0][SEQ_W-1:0] bank_seq;
  logic [1:0][NV_W-1:0]  bank_nv;
  logic [1:0]            bank_release;
  logic                  frame_err;

  if (CHANNEL) begin : g_dut
    ce_ingest u_dut (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (1'b0),
      .s_tdata      (s_tdata),
      .s_tuser      (s_tuser),
      .s_tvalid     (s_tvalid),
      .s_tlast      (s_tlast),
      .s_tready     (s_tready),
      .wr_en        (wr_en),
      .wr_bank      (wr_bank),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .bank_full    (bank_full),
      .bank_seq     (bank_seq),
      .bank_nv      (bank_nv),
      .bank_release (bank_release),
      .frame_err    (frame_err)
    );
  end else begin : g_dut
    re_ingest u_dut (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (1'b0),
      .s_tdata      (s_tdata),
      .s_tuser      (s_tuser[8:0]),
      .s_tvalid     (s_tvalid),
      .s_tlast      (s_tlast),
      .s_tready     (s_tready),
      .wr_en        (wr_en),
      .wr_bank      (wr_bank),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .bank_full    (bank_full),
      .bank_seq     (bank_seq),
      .bank_release (bank_release),
      .frame_err    (frame_err)
    );
    assign bank_nv = '0;
  end

  // Checking
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // RAM and error monitors
  logic [WORD_W-1:0] ram [2][256];
  int frame_errors = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (!rst && wr_en) begin
      ram[wr_bank][wr_addr] <= wr_data;
      writes++;
      check(!bank_full[wr_bank], "write into a full bank");
    end
    if (!rst && frame_err) begin
      frame_errors++;
    end
  end

  // Accept spacing inside a PRB
  int last_accept = -10;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst && s_tvalid && s_tready) begin
      if (g_dut.u_dut.in_prb && !s_tuser[0]) begin
        check(cycle - last_accept >= (CHANNEL ? 1 : 2), "beats accepted too close together");
      end
      last_accept = cycle;
    end
  end

  // Beat source
  int gap_percent = 0;

  function automatic logic [255:0] beat_data(input int seq, input int index);
    return {8'(seq), 16'(index), 232'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()})};
  endfunction

  logic [255:0] sent [2][BEATS];

  // Inputs change at the falling edge, where the registered ready already
  // shows whether the next rising edge takes the beat.
  task automatic send(input logic [255:0] data, input bit sop, input int seq, input logic [31:0] noise, input bit last);
    bit taken;
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    s_tdata = data;
    s_tuser = {noise, 8'(seq), sop};
    s_tlast = last;
    s_tvalid = 1'b1;
    do begin
      taken = s_tready;
      @(negedge clk);
    end while (!taken);
    s_tvalid = 1'b0;
  endtask

  // Sends a PRB of count beats with tlast on beat last_at (none for -1)
  task automatic send_prb(input int seq, input int count, input int last_at, input logic [31:0] noise, input int record_bank);
    logic [255:0] data;
    for (int n = 0; n < count; n++) begin
      data = beat_data(seq, n);
      if (record_bank >= 0) begin
        sent[record_bank][n] = data;
      end
      send(data, n == 0, seq, noise, n == last_at);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_bank(input int bank, input int seq, input logic [31:0] noise);
    logic [WORD_W-1:0] expected;
    int mismatches;
    mismatches = 0;
    check(bank_full[bank], $sformatf("bank %0d not full", bank));
    check(bank_seq[bank] == SEQ_W'(seq), $sformatf("bank %0d sequence %0d, expected %0d", bank, bank_seq[bank], seq));
    if (CHANNEL) begin
      check(bank_nv[bank] == noise, $sformatf("bank %0d noise variance %h", bank, bank_nv[bank]));
    end
    for (int n = 0; n < BEATS; n++) begin
      for (int h = 0; h < WORDS; h++) begin
        expected = sent[bank][n][WORD_W*h +: WORD_W];
        if (ram[bank][WORDS * n + h] !== expected) begin
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("bank %0d has %0d wrong words", bank, mismatches));
  endtask

  task automatic release_bank(input int bank);
    bank_release[bank] = 1'b1;
    @(negedge clk);
    bank_release[bank] = 1'b0;
  endtask

  task automatic reset_dut(input int cycles);
    rst = 1'b1;
    @(negedge clk);
    repeat (cycles) begin
      check(!s_tready, "ready high in reset");
      @(negedge clk);
    end
    rst = 1'b0;
    check(!s_tready, "ready high in the first cycle after reset");
  endtask

  // Consecutive accepted beats with valid held high, to measure the ready pattern
  task automatic measure_rate(input int seq, output int cycles);
    int start_cycle;
    gap_percent = 0;
    start_cycle = cycle;
    send_prb(seq, BEATS, BEATS - 1, 32'h0, -1);
    cycles = cycle - start_cycle;
  endtask

  int base;
  int rate_cycles;
  int waited;

  initial begin
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tuser = '0;
    s_tlast = 1'b0;
    bank_release = '0;

    // Reset and the first cycle after it
    repeat (4) @(negedge clk);
    check(!s_tready, "ready high in reset");
    @(negedge clk);
    rst = 1'b0;
    s_tvalid = 1'b1;
    s_tuser = 41'h1;
    check(!s_tready, "ready high in the first cycle after reset");
    @(negedge clk);
    s_tvalid = 1'b0;
    s_tuser = '0;

    // Beats before the first sop are discarded
    gap_percent = 20;
    for (int n = 0; n < 5; n++) begin
      send(beat_data(1, n), 1'b0, 1, 32'h0, n == 4);
    end
    wait_cycles(4);
    check(writes == 0, "discarded beat written");
    check(frame_errors == 0, "discarded beat counted as a framing error");

    // Two good PRBs fill both banks
    send_prb(7, BEATS, BEATS - 1, 32'h1234_5678, 0);
    send_prb(8, BEATS, BEATS - 1, 32'h0000_0010, 1);
    wait_cycles(4);
    check_bank(0, 7, 32'h1234_5678);
    check_bank(1, 8, 32'h0000_0010);
    check(frame_errors == 0, "framing error on good PRBs");

    // A sop beat waits while both banks are full
    gap_percent = 0;
    fork
      send_prb(9, BEATS, BEATS - 1, 32'hFFFF_FFFF, 0);
      begin
        waited = 0;
        repeat (50) begin
          @(negedge clk);
          if (s_tvalid && !s_tready) begin
            waited++;
          end
          check(!(s_tvalid && s_tready), "sop accepted with both banks full");
        end
        @(negedge clk);
        check(waited == 50, "sop beat not offered while banks full");
        release_bank(0);
      end
    join
    wait_cycles(4);
    check_bank(0, 9, 32'hFFFF_FFFF);
    release_bank(1);
    gap_percent = 20;

    // Early tlast drops the PRB and discards until the next sop
    base = frame_errors;
    send_prb(10, 50, 49, 32'h0, -1);
    for (int n = 0; n < 3; n++) begin
      send(beat_data(10, 50 + n), 1'b0, 10, 32'h0, 1'b0);
    end
    wait_cycles(4);
    check(frame_errors == base + 1, "early tlast not counted once");
    check(bank_full[1] == 1'b0, "bank full after early tlast");
    send_prb(11, BEATS, BEATS - 1, 32'h0, 1);
    wait_cycles(4);
    check_bank(1, 11, 32'h0);
    check(frame_errors == base + 1, "error on the PRB after an early tlast");
    release_bank(0);

    // The last beat without tlast
    base = frame_errors;
    send_prb(12, BEATS, -1, 32'h0, -1);
    send(beat_data(12, BEATS), 1'b0, 12, 32'h0, 1'b1);
    wait_cycles(4);
    check(frame_errors == base + 1, "missing tlast not counted once");
    check(bank_full[0] == 1'b0, "bank full after missing tlast");

    // A sop inside a PRB restarts it
    base = frame_errors;
    send_prb(13, 30, -1, 32'h0, -1);
    send_prb(14, BEATS, BEATS - 1, 32'h0000_0ABC, 0);
    wait_cycles(4);
    check(frame_errors == base + 1, "sop inside a PRB not counted once");
    check_bank(0, 14, 32'h0000_0ABC);
    release_bank(1);

    // A sop with tlast inside a PRB is two errors
    base = frame_errors;
    send_prb(15, 20, -1, 32'h0, -1);
    send(beat_data(16, 0), 1'b1, 16, 32'h0, 1'b1);
    send(beat_data(17, 0), 1'b1, 17, 32'h0, 1'b1);
    wait_cycles(4);
    check(frame_errors == base + 3, $sformatf("sop with tlast gave %0d errors, expected 3", frame_errors - base));
    check(bank_full == 2'b01, "bank state after sop with tlast");

    // Full-rate ready pattern
    measure_rate(18, rate_cycles);
    wait_cycles(4);
    check(rate_cycles <= BEATS * WORDS + 2, $sformatf("PRB took %0d cycles", rate_cycles));
    check(rate_cycles >= BEATS * WORDS - 2, $sformatf("PRB took only %0d cycles", rate_cycles));
    check(bank_full == 2'b11, "bank state after the rate PRB");
    release_bank(0);
    release_bank(1);

    // Reset in the middle of a PRB
    gap_percent = 10;
    fork
      send_prb(19, BEATS, BEATS - 1, 32'h0, -1);
      begin
        wait_cycles(BEATS / 2);
        reset_dut(3);
      end
    join_any
    disable fork;
    s_tvalid = 1'b0;
    wait_cycles(4);
    check(bank_full == 2'b00, "bank full after reset");
    base = frame_errors;
    for (int n = 0; n < 10; n++) begin
      send(beat_data(19, n), 1'b0, 19, 32'h0, 1'b0);
    end
    send_prb(20, BEATS, BEATS - 1, 32'h55, 0);
    wait_cycles(4);
    check_bank(0, 20, 32'h55);
    check(frame_errors == base, "errors after reset");

    if (errors != 0) begin
      $fatal(1, "FAIL ingest_tb CHANNEL=%0d with %0d errors", CHANNEL, errors);
    end
    $display("PASS ingest_tb CHANNEL=%0d", CHANNEL);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL ingest_tb timeout");
  end

endmodule
