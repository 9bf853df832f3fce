// Four-state check that no control output of lomnica_pucch is unknown once both resets have acted
module reset_xcheck_tb;

  localparam realtime NS = 1ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // Edges the reset takes to reach the outputs through the synchronizers
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int RING_CHECK_CYCLES = 40;
  localparam int REPORTED = 5;

  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] re_tdata;
  logic [8:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  wire          re_tready;
  logic [255:0] ce_tdata;
  logic [40:0]  ce_tuser;
  logic         ce_tvalid;
  logic         ce_tlast;
  wire          ce_tready;
  wire  [127:0] out_tdata;
  wire  [16:0]  out_tuser;
  wire          out_tvalid;
  wire          out_tlast;
  logic         out_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_i_valid;
  logic [31:0]  ring_i_data;
  wire          ring_i_ready;
  wire          ring_o_valid;
  wire  [31:0]  ring_o_data;
  logic         ring_o_ready;
  logic [1:0]   ring_node_id;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  lomnica_pucch dut (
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
    .ring_node_id (ring_node_id),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks, the ring one off the core's phase
  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.45211 * NS);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(3.3 * NS);
    forever begin
      #(5.0 * NS);
      ring_clk = ~ring_clk;
    end
  end

  int core_edges;
  int ring_edges;
  int unknown;
  bit core_checking;
  bit ring_checking;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_checking && core_edges > RESET_ENTRY_EDGES) begin
      if ($isunknown({re_tready, ce_tready, out_tvalid, out_tlast, out_tuser}) && ++unknown <= REPORTED) begin
        $error("core control output unknown at core edge %0d: re_tready %b ce_tready %b out_tvalid %b out_tlast %b out_tuser %b",
               core_edges, re_tready, ce_tready, out_tvalid, out_tlast, out_tuser);
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_checking && ring_edges > RESET_ENTRY_EDGES) begin
      if ($isunknown({ring_i_ready, ring_o_valid}) && ++unknown <= REPORTED) begin
        $error("ring control output unknown at ring edge %0d: ring_i_ready %b ring_o_valid %b",
               ring_edges, ring_i_ready, ring_o_valid);
      end
    end
  end

  task automatic ring_beat(logic [31:0] data);
    int waited;
    ring_i_valid <= 1'b1;
    ring_i_data <= data;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_i_ready !== 1'b1 && waited < RING_CHECK_CYCLES);
    if (ring_i_ready !== 1'b1) begin
      unknown++;
      $error("ring_i_ready stayed low after reset");
    end
  endtask

  initial begin
    // Idle inputs, both resets low together from the start
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    re_tdata = '0;
    re_tuser = '0;
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    ce_tdata = '0;
    ce_tuser = '0;
    ce_tvalid = 1'b0;
    ce_tlast = 1'b0;
    out_tready = 1'b1;
    ring_i_valid = 1'b0;
    ring_i_data = '0;
    ring_o_ready = 1'b1;
    ring_node_id = 2'd1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_edges = 0;
    ring_edges = 0;
    unknown = 0;
    core_checking = 1'b1;
    ring_checking = 1'b1;

    // Each pin rises after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join

    // One read of CFG_USERS through the ring
    repeat (4) @(posedge ring_clk);
    ring_beat({2'b10, 2'd1, 20'h0, 8'h00});
    ring_beat(32'h0);
    ring_i_valid <= 1'b0;

    fork
      repeat (CORE_CHECK_CYCLES) @(posedge core_clk);
      repeat (RING_CHECK_CYCLES) @(posedge ring_clk);
    join
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown after both resets");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
