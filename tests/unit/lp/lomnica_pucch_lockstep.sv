// Release 1.3 and the low-power derivative in lockstep, in the place of the design under test
module lomnica_pucch (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] re_tdata,
  input  logic [8:0]   re_tuser,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready,
  input  logic [255:0] ce_tdata,
  input  logic [40:0]  ce_tuser,
  input  logic         ce_tvalid,
  input  logic         ce_tlast,
  output logic         ce_tready,
  output logic [127:0] out_tdata,
  output logic [16:0]  out_tuser,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_i_valid,
  input  logic [31:0]  ring_i_data,
  output logic         ring_i_ready,
  output logic         ring_o_valid,
  output logic [31:0]  ring_o_data,
  input  logic         ring_o_ready,
  input  logic [1:0]   ring_node_id,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int REPORTED_EDGES = 10;

  typedef struct packed {
    logic         re_tready;
    logic         ce_tready;
    logic [127:0] out_tdata;
    logic [16:0]  out_tuser;
    logic         out_tvalid;
    logic         out_tlast;
    logic         ring_i_ready;
    logic         ring_o_valid;
    logic [31:0]  ring_o_data;
    logic [7:0]   scan_out;
  } outputs_t;

  outputs_t reference;
  outputs_t derivative;

  // Release 1.3
  ref_lomnica_pucch u_reference (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tvalid    (re_tvalid),
    .re_tlast     (re_tlast),
    .re_tready    (reference.re_tready),
    .ce_tdata     (ce_tdata),
    .ce_tuser     (ce_tuser),
    .ce_tvalid    (ce_tvalid),
    .ce_tlast     (ce_tlast),
    .ce_tready    (reference.ce_tready),
    .out_tdata    (reference.out_tdata),
    .out_tuser    (reference.out_tuser),
    .out_tvalid   (reference.out_tvalid),
    .out_tlast    (reference.out_tlast),
    .out_tready   (out_tready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_i_ready (reference.ring_i_ready),
    .ring_o_valid (reference.ring_o_valid),
    .ring_o_data  (reference.ring_o_data),
    .ring_o_ready (ring_o_ready),
    .ring_node_id (ring_node_id),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .test_mode    (test_mode),
    .scan_out     (reference.scan_out)
  );

  // Low-power derivative
  lp_lomnica_pucch u_derivative (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tvalid    (re_tvalid),
    .re_tlast     (re_tlast),
    .re_tready    (derivative.re_tready),
    .ce_tdata     (ce_tdata),
    .ce_tuser     (ce_tuser),
    .ce_tvalid    (ce_tvalid),
    .ce_tlast     (ce_tlast),
    .ce_tready    (derivative.ce_tready),
    .out_tdata    (derivative.out_tdata),
    .out_tuser    (derivative.out_tuser),
    .out_tvalid   (derivative.out_tvalid),
    .out_tlast    (derivative.out_tlast),
    .out_tready   (out_tready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_i_ready (derivative.ring_i_ready),
    .ring_o_valid (derivative.ring_o_valid),
    .ring_o_data  (derivative.ring_o_data),
    .ring_o_ready (ring_o_ready),
    .ring_node_id (ring_node_id),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .test_mode    (test_mode),
    .scan_out     (derivative.scan_out)
  );

  // The testbench judges the derivative
  assign re_tready = derivative.re_tready;
  assign ce_tready = derivative.ce_tready;
  assign out_tdata = derivative.out_tdata;
  assign out_tuser = derivative.out_tuser;
  assign out_tvalid = derivative.out_tvalid;
  assign out_tlast = derivative.out_tlast;
  assign ring_i_ready = derivative.ring_i_ready;
  assign ring_o_valid = derivative.ring_o_valid;
  assign ring_o_data = derivative.ring_o_data;
  assign scan_out = derivative.scan_out;

  // Comparison
  // Every output is compared on every edge of both clocks from time zero,
  // before any reset too. Both copies start from X, and an X in one copy
  // where the other has a value counts as a difference.
  longint core_edges;
  longint ring_edges;
  longint differing_edges;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    differing_edges = 0;
  end

  task automatic report(string name, logic [127:0] ours, logic [127:0] theirs, string clock, longint count);
    $error("LOCKSTEP %s differs at %0.3f ns, %s edge %0d: release 1.3 %0h, derivative %0h",
           name, $realtime / 1ns, clock, count, ours, theirs);
  endtask

  task automatic compare(string clock, longint count);
    if (reference === derivative) begin
      return;
    end
    differing_edges++;
    if (differing_edges > REPORTED_EDGES) begin
      return;
    end
    if (reference.re_tready !== derivative.re_tready) report("re_tready", reference.re_tready, derivative.re_tready, clock, count);
    if (reference.ce_tready !== derivative.ce_tready) report("ce_tready", reference.ce_tready, derivative.ce_tready, clock, count);
    if (reference.out_tdata !== derivative.out_tdata) report("out_tdata", reference.out_tdata, derivative.out_tdata, clock, count);
    if (reference.out_tuser !== derivative.out_tuser) report("out_tuser", reference.out_tuser, derivative.out_tuser, clock, count);
    if (reference.out_tvalid !== derivative.out_tvalid) report("out_tvalid", reference.out_tvalid, derivative.out_tvalid, clock, count);
    if (reference.out_tlast !== derivative.out_tlast) report("out_tlast", reference.out_tlast, derivative.out_tlast, clock, count);
    if (reference.ring_i_ready !== derivative.ring_i_ready) report("ring_i_ready", reference.ring_i_ready, derivative.ring_i_ready, clock, count);
    if (reference.ring_o_valid !== derivative.ring_o_valid) report("ring_o_valid", reference.ring_o_valid, derivative.ring_o_valid, clock, count);
    if (reference.ring_o_data !== derivative.ring_o_data) report("ring_o_data", reference.ring_o_data, derivative.ring_o_data, clock, count);
    if (reference.scan_out !== derivative.scan_out) report("scan_out", reference.scan_out, derivative.scan_out, clock, count);
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    compare("core_clk", core_edges);
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    compare("ring_clk", ring_edges);
  end

  // A run in which either clock never rose has compared nothing, so it fails
  final begin
    if (core_edges == 0 || ring_edges == 0) begin
      $display("LOCKSTEP FAIL: only %0d core_clk and %0d ring_clk edges compared", core_edges, ring_edges);
    end else if (differing_edges > 0) begin
      $display("LOCKSTEP FAIL: outputs differ on %0d of %0d edges (%0d core_clk, %0d ring_clk)",
               differing_edges, core_edges + ring_edges, core_edges, ring_edges);
    end else begin
      $display("LOCKSTEP PASS: every output equal on %0d core_clk and %0d ring_clk edges", core_edges, ring_edges);
    end
  end

endmodule
