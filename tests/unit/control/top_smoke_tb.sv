// Smoke run of the whole top: a few PRBs of a vector set in, their beats out
module top_smoke_tb;

  import pucch_pkg::*;

  localparam int MAX_PRBS = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.452ns core_clk = !core_clk;
  always #5ns ring_clk = !ring_clk;

  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] re_tdata;
  logic [8:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  logic         re_tready;
  logic [255:0] ce_tdata;
  logic [40:0]  ce_tuser;
  logic         ce_tvalid;
  logic         ce_tlast;
  logic         ce_tready;
  logic [127:0] out_tdata;
  logic [16:0]  out_tuser;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready;
  logic         ring_i_valid;
  logic [31:0]  ring_i_data;
  logic         ring_i_ready;
  logic         ring_o_valid;
  logic [31:0]  ring_o_data;
  logic         ring_o_ready;
  logic [7:0]   scan_out;

  lomnica_pucch u_dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tvalid    (re_tvalid),
    .re_tlast     (re_tlast),
    .re_tready    (re_tready),
    .ce_tdata     (ce_tdata),
    .ce_tuser     (ce_tuser),
    .ce_tvalid    (ce_tvalid),
    .ce_tlast     (ce_tlast),
    .ce_tready    (ce_tready),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tready   (out_tready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_i_ready (ring_i_ready),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data),
    .ring_o_ready (ring_o_ready),
    .ring_node_id (2'd1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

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
  logic [31:0]  count_word [1];
  logic [79:0]  meta [MAX_PRBS];
  logic [255:0] re_beats [MAX_PRBS * RE_PER_PRB];
  logic [255:0] ce_beats [MAX_PRBS * CE_PER_PRB];
  logic [127:0] out_beats [MAX_PRBS * RE_PER_PRB];
  int           prbs;
  string        cases;

  // Streams, driven at the falling edge of core_clk, PRBs first to last
  task automatic send_re(input int first, input int last);
    bit taken;
    for (int n = first * RE_PER_PRB; n < (last + 1) * RE_PER_PRB; n++) begin
      re_tdata = re_beats[n];
      re_tuser = {meta[n / RE_PER_PRB][79:72], n % RE_PER_PRB == 0};
      re_tlast = n % RE_PER_PRB == RE_PER_PRB - 1;
      re_tvalid = 1'b1;
      do begin
        taken = re_tready;
        @(negedge core_clk);
      end while (!taken);
      re_tvalid = 1'b0;
    end
  endtask

  task automatic send_ce(input int first, input int last);
    bit taken;
    for (int n = first * CE_PER_PRB; n < (last + 1) * CE_PER_PRB; n++) begin
      ce_tdata = ce_beats[n];
      ce_tuser = {meta[n / CE_PER_PRB][31:0], meta[n / CE_PER_PRB][79:72], n % CE_PER_PRB == 0};
      ce_tlast = n % CE_PER_PRB == CE_PER_PRB - 1;
      ce_tvalid = 1'b1;
      do begin
        taken = ce_tready;
        @(negedge core_clk);
      end while (!taken);
      ce_tvalid = 1'b0;
    end
  endtask

  // Output checks
  int  received = 0;
  int  exact = 0;
  real first_beat_time [MAX_PRBS];

  always @(posedge core_clk) begin
    if (out_tvalid && out_tready) begin
      automatic int prb = received / RE_PER_PRB;
      automatic int beat = received % RE_PER_PRB;
      if (beat == 0 && prb < MAX_PRBS) begin
        first_beat_time[prb] = $realtime;
      end
      check(out_tuser == {4'(beat % SUBCARRIERS), 4'(beat / SUBCARRIERS), meta[prb][79:72], beat == 0}, $sformatf("tuser %h on beat %0d of PRB %0d", out_tuser, beat, prb));
      check(out_tlast == (beat == RE_PER_PRB - 1), $sformatf("tlast on beat %0d", beat));
      if (out_tdata == out_beats[received]) begin
        exact++;
      end
      received++;
    end
  end

  always @(negedge core_clk) begin
    out_tready = $urandom_range(9) != 0;
  end

  // Ring access, one frame at a time
  logic [31:0] ring_reply [2];

  task automatic ring_frame(input logic [31:0] header, input logic [31:0] data);
    bit taken;
    for (int beat = 0; beat < 2; beat++) begin
      ring_i_data = beat == 0 ? header : data;
      ring_i_valid = 1'b1;
      do begin
        taken = ring_i_ready;
        @(negedge ring_clk);
      end while (!taken);
      ring_i_valid = 1'b0;
    end
    for (int beat = 0; beat < 2; beat++) begin
      while (!ring_o_valid) begin
        @(negedge ring_clk);
      end
      ring_reply[beat] = ring_o_data;
      @(negedge ring_clk);
    end
  endtask

  task automatic write_settings(input int prb);
    ring_frame({2'b01, 2'd1, 20'd0, 8'h00}, {28'd0, meta[prb][71:68]});
    check(ring_reply[0][31:30] == 2'b11 && ring_reply[1] == {28'd0, meta[prb][71:68]}, "CFG_USERS write response");
    ring_frame({2'b01, 2'd1, 20'd0, 8'h01}, meta[prb][63:32]);
    check(ring_reply[1] == meta[prb][63:32], "CFG_NOISE_FLOOR write response");
  endtask

  real period;
  bit  serial;

  initial begin
    re_tvalid = 1'b0;
    ce_tvalid = 1'b0;
    re_tdata = '0;
    ce_tdata = '0;
    re_tuser = '0;
    ce_tuser = '0;
    re_tlast = 1'b0;
    ce_tlast = 1'b0;
    ring_i_valid = 1'b0;
    ring_i_data = '0;
    ring_o_ready = 1'b1;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "FAIL top_smoke_tb: no +cases=FOLDER");
    end
    $readmemh({cases, "/count.hex"}, count_word);
    prbs = int'(count_word[0]);
    if (prbs < 2 || prbs > MAX_PRBS) begin
      $fatal(1, "FAIL top_smoke_tb: %0d PRBs in %s", prbs, cases);
    end
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/re.hex"}, re_beats);
    $readmemh({cases, "/ce.hex"}, ce_beats);
    $readmemh({cases, "/out.hex"}, out_beats);

    // Resets, then the settings of the first PRB over the ring
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    write_settings(0);

    // Either every PRB of the set with both streams at once, or with
    // +serial one PRB at a time after its own settings
    serial = $test$plusargs("serial");
    @(negedge core_clk);
    if (!serial) begin
      fork
        send_re(0, prbs - 1);
        send_ce(0, prbs - 1);
      join
    end else begin
      for (int prb = 0; prb < prbs; prb++) begin
        if (prb > 0) begin
          write_settings(prb);
          repeat (70) @(negedge ring_clk);
        end
        @(negedge core_clk);
        fork
          send_re(prb, prb);
          send_ce(prb, prb);
        join
        while (received < (prb + 1) * RE_PER_PRB && $realtime < (prb + 4) * RE_PER_PRB * ISSUE_CYCLES * 1ns + 100us) begin
          @(negedge core_clk);
        end
      end
    end
    while (received < prbs * RE_PER_PRB && $realtime < (prbs + 4) * RE_PER_PRB * ISSUE_CYCLES * 1ns) begin
      @(negedge core_clk);
    end
    check(received == prbs * RE_PER_PRB, $sformatf("%0d output beats, expected %0d", received, prbs * RE_PER_PRB));

    // Status over the ring
    repeat (80) @(negedge ring_clk);
    ring_frame({2'b10, 2'd1, 20'd0, 8'h02}, 32'd0);
    check(ring_reply[1] == {8'(prbs), 24'd0}, $sformatf("STATUS %h after %0d PRBs", ring_reply[1], prbs));

    period = (first_beat_time[prbs - 1] - first_beat_time[1]) / (prbs - 2) / 0.904ns;
    if (serial) begin
      $display("top_smoke_tb: %0d beats, %0d of %0d equal to the vectors, one PRB at a time", received, exact, prbs * RE_PER_PRB);
    end else begin
      $display("top_smoke_tb: %0d beats, %0d of %0d equal to the vectors, %0.1f cycles per PRB", received, exact, prbs * RE_PER_PRB, period);
    end
    check(exact == prbs * RE_PER_PRB, "output differs from the vectors");
    if (errors != 0) begin
      $fatal(1, "FAIL top_smoke_tb with %0d errors", errors);
    end
    $display("PASS top_smoke_tb");
    $finish;
  end

  initial begin
    #((MAX_PRBS + 8) * (RE_PER_PRB * 96 * 1ns + 100us));
    $fatal(1, "FAIL top_smoke_tb timeout with %0d beats out", received);
  end

endmodule
