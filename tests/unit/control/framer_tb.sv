// Output stream bench for out_framer
module framer_tb;

  import pucch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic                                in_valid;
  logic                                in_ready;
  logic [USERS-1:0][1:0][SAMPLE_W-1:0] in_data;
  logic [SEQ_W-1:0]                    in_seq;
  logic [3:0]                          in_symbol;
  logic [3:0]                          in_sample;
  logic [127:0]                        out_tdata;
  logic [16:0]                         out_tuser;
  logic                                out_tvalid;
  logic                                out_tlast;
  logic                                out_tready;
  logic                                prb_sent;

  out_framer u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (1'b0),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_seq     (in_seq),
    .in_symbol  (in_symbol),
    .in_sample  (in_sample),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .prb_sent   (prb_sent)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Source at the falling edge, one PRB after another
  int gap_percent = 30;
  int stall_percent = 30;
  int sent = 0;

  typedef struct packed {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
  } beat_t;

  beat_t expected[$];

  task automatic send_prb(input int seq);
    bit taken;
    for (int n = 0; n < RE_PER_PRB; n++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      in_seq = SEQ_W'(seq);
      in_symbol = 4'(n / SUBCARRIERS);
      in_sample = 4'(n % SUBCARRIERS);
      in_valid = 1'b1;
      expected.push_back({in_data, in_sample, in_symbol, SEQ_W'(seq), n == 0, n == RE_PER_PRB - 1});
      do begin
        taken = in_ready;
        @(negedge clk);
      end while (!taken);
      in_valid = 1'b0;
      sent++;
    end
  endtask

  // Sink
  always @(negedge clk) begin
    out_tready = $urandom_range(99) >= stall_percent;
  end

  int received = 0;
  int prbs = 0;
  logic held;
  beat_t held_beat;

  always @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      if (held) begin
        check(out_tvalid && {out_tdata, out_tuser, out_tlast} == held_beat, "output changed while stalled");
      end
      held <= out_tvalid && !out_tready;
      held_beat <= {out_tdata, out_tuser, out_tlast};
      if (out_tvalid && out_tready) begin
        if (expected.size() == 0) begin
          check(0, "beat without a source beat");
        end else begin
          check({out_tdata, out_tuser, out_tlast} == expected[0], $sformatf("beat %0d differs", received));
          void'(expected.pop_front());
        end
        received++;
      end
      if (prb_sent) begin
        prbs++;
      end
    end
  end

  int start_time;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_seq = '0;
    in_symbol = '0;
    in_sample = '0;
    repeat (3) begin
      @(negedge clk);
      check(!in_ready && !out_tvalid, "ready or valid in reset");
    end
    rst = 1'b0;
    check(!in_ready, "ready in the first cycle after reset");

    // Random stalls on both sides
    for (int prb = 0; prb < 6; prb++) begin
      send_prb(250 + prb);
    end

    // Full rate, one beat per cycle
    gap_percent = 0;
    stall_percent = 0;
    repeat (4) @(negedge clk);
    start_time = $time;
    send_prb(7);
    check($time - start_time <= RE_PER_PRB + 1, $sformatf("PRB took %0d cycles at full rate", $time - start_time));

    // Output held low for long
    stall_percent = 100;
    fork
      send_prb(8);
      begin
        repeat (500) @(negedge clk);
        stall_percent = 0;
      end
    join

    repeat (10) @(negedge clk);
    check(expected.size() == 0, "beats missing at the output");
    check(prbs == 8, $sformatf("%0d PRB pulses, expected 8", prbs));

    // Reset drops a held beat
    stall_percent = 100;
    fork
      send_prb(9);
    join_none
    repeat (20) @(negedge clk);
    rst = 1'b1;
    disable fork;
    in_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(!out_tvalid, "output valid in reset");
    rst = 1'b0;
    expected.delete();
    stall_percent = 0;
    repeat (5) @(negedge clk);
    check(!out_tvalid, "output after reset without input");

    if (errors != 0) begin
      $fatal(1, "FAIL framer_tb with %0d errors", errors);
    end
    $display("PASS framer_tb, %0d beats", received);
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL framer_tb timeout");
  end

endmodule
