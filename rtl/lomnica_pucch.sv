// lomnica-pucch top level.
// The two ingests fill the RE and channel banks, the sequencer pairs them and
// issues one RE at a time into the filter lanes, normalizer, inversion and
// apply stages, and the reorder buffer, IDFT and framer turn the results into
// the output stream. The ring stop and its crossing run on ring_clk. Every
// RAM port is steered here, to the ingest while its bank fills and to the
// lanes while the bank's PRB runs.
module lomnica_pucch
  import pucch_pkg::*;
(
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  // Scan insertion rewires these outputs
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // RE ingest
  logic                  re_wr_en;
  logic                  re_wr_bank;
  logic [7:0]            re_wr_addr;
  logic [127:0]          re_wr_data;
  logic [1:0]            re_bank_full;
  logic [1:0][SEQ_W-1:0] re_bank_seq;
  logic [1:0]            re_bank_release;
  logic                  re_frame_err;

  re_ingest u_re_ingest (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .s_tdata      (re_tdata),
    .s_tuser      (re_tuser),
    .s_tvalid     (re_tvalid),
    .s_tlast      (re_tlast),
    .s_tready     (re_tready),
    .wr_en        (re_wr_en),
    .wr_bank      (re_wr_bank),
    .wr_addr      (re_wr_addr),
    .wr_data      (re_wr_data),
    .bank_full    (re_bank_full),
    .bank_seq     (re_bank_seq),
    .bank_release (re_bank_release),
    .frame_err    (re_frame_err)
  );

  // Channel ingest
  logic                  ce_wr_en;
  logic                  ce_wr_bank;
  logic [7:0]            ce_wr_addr;
  logic [255:0]          ce_wr_data;
  logic [1:0]            ce_bank_full;
  logic [1:0][SEQ_W-1:0] ce_bank_seq;
  logic [1:0][NV_W-1:0]  ce_bank_nv;
  logic [1:0]            ce_bank_release;
  logic                  ce_frame_err;

  ce_ingest u_ce_ingest (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .s_tdata      (ce_tdata),
    .s_tuser      (ce_tuser),
    .s_tvalid     (ce_tvalid),
    .s_tlast      (ce_tlast),
    .s_tready     (ce_tready),
    .wr_en        (ce_wr_en),
    .wr_bank      (ce_wr_bank),
    .wr_addr      (ce_wr_addr),
    .wr_data      (ce_wr_data),
    .bank_full    (ce_bank_full),
    .bank_seq     (ce_bank_seq),
    .bank_nv      (ce_bank_nv),
    .bank_release (ce_bank_release),
    .frame_err    (ce_frame_err)
  );

  // Sequencer
  logic             cfg_valid;
  logic [USERS-1:0] cfg_mask;
  logic [NV_W-1:0]  cfg_floor;
  logic [1:0]       slot_free;
  logic             slot_claim;
  logic             slot_claim_id;
  logic             issue_valid;
  re_ctx_t          issue_ctx;
  logic             issue_re_bank;
  logic             issue_ce_bank;
  logic             prb_sent;
  logic [31:0]      core_status;

  pucch_seq u_seq (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .re_bank_full    (re_bank_full),
    .re_bank_seq     (re_bank_seq),
    .re_bank_release (re_bank_release),
    .ce_bank_full    (ce_bank_full),
    .ce_bank_seq     (ce_bank_seq),
    .ce_bank_nv      (ce_bank_nv),
    .ce_bank_release (ce_bank_release),
    .cfg_valid       (cfg_valid),
    .cfg_mask        (cfg_mask),
    .cfg_floor       (cfg_floor),
    .slot_free       (slot_free),
    .slot_claim      (slot_claim),
    .slot_claim_id   (slot_claim_id),
    .issue_valid     (issue_valid),
    .issue_ctx       (issue_ctx),
    .issue_re_bank   (issue_re_bank),
    .issue_ce_bank   (issue_ce_bank),
    .re_frame_err    (re_frame_err),
    .ce_frame_err    (ce_frame_err),
    .prb_sent        (prb_sent),
    .status          (core_status)
  );

  // Filter lanes
  logic                     re_rd_en;
  logic                     re_rd_bank;
  logic [7:0]               re_rd_addr;
  logic [127:0]             re_rd_data;
  logic                     ce_rd_en;
  logic                     ce_rd_bank;
  logic [7:0]               ce_rd_addr;
  logic [255:0]             ce_rd_data;
  logic                     lanes_valid;
  re_ctx_t                  lanes_ctx;
  logic [3:0][ACC_W-1:0]    lanes_gdiag;
  logic [5:0][1:0][ACC_W-1:0] lanes_goff;
  logic [3:0][1:0][ACC_W-1:0] lanes_z;

  filter_lanes u_lanes (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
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
    .out_valid     (lanes_valid),
    .out_ctx       (lanes_ctx),
    .out_gdiag     (lanes_gdiag),
    .out_goff      (lanes_goff),
    .out_z         (lanes_z)
  );

  // Normalizer
  logic                        norm_valid;
  re_ctx_t                     norm_ctx;
  logic [3:0][NORM_W-1:0]      norm_gdiag;
  logic [5:0][1:0][NORM_W-1:0] norm_goff;
  logic [3:0][1:0][NORM_W-1:0] norm_z;
  logic [7:0]                  norm_shift;

  gram_norm u_norm (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .in_valid  (lanes_valid),
    .in_ctx    (lanes_ctx),
    .in_gdiag  (lanes_gdiag),
    .in_goff   (lanes_goff),
    .in_z      (lanes_z),
    .out_valid (norm_valid),
    .out_ctx   (norm_ctx),
    .out_gdiag (norm_gdiag),
    .out_goff  (norm_goff),
    .out_z     (norm_z),
    .out_shift (norm_shift)
  );

  // LDL inversion
  logic                        ldl_valid;
  re_ctx_t                     ldl_ctx;
  logic [5:0][1:0][NORM_W-1:0] ldl_l;
  logic [3:0][NORM_W-1:0]      ldl_y;
  logic [3:0][4:0]             ldl_p;
  logic [3:0][1:0][NORM_W-1:0] ldl_z;
  logic [7:0]                  ldl_shift;

  ldl_inv u_ldl (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .in_valid  (norm_valid),
    .in_ctx    (norm_ctx),
    .in_gdiag  (norm_gdiag),
    .in_goff   (norm_goff),
    .in_z      (norm_z),
    .in_shift  (norm_shift),
    .out_valid (ldl_valid),
    .out_ctx   (ldl_ctx),
    .out_l     (ldl_l),
    .out_y     (ldl_y),
    .out_p     (ldl_p),
    .out_z     (ldl_z),
    .out_shift (ldl_shift)
  );

  // Apply
  logic                          apply_valid;
  re_ctx_t                       apply_ctx;
  logic [3:0][1:0][SAMPLE_W-1:0] apply_o;

  mmse_apply u_apply (
    .clk       (core_clk),
    .rst       (core_rst),
    .test_mode (test_mode),
    .in_valid  (ldl_valid),
    .in_ctx    (ldl_ctx),
    .in_l      (ldl_l),
    .in_y      (ldl_y),
    .in_p      (ldl_p),
    .in_z      (ldl_z),
    .in_shift  (ldl_shift),
    .out_valid (apply_valid),
    .out_ctx   (apply_ctx),
    .out_o     (apply_o)
  );

  // Reorder buffer
  logic                          rob_ce;
  logic                          rob_we;
  logic [7:0]                    rob_addr;
  logic [1:0][63:0]              rob_wdata;
  logic [1:0][63:0]              rob_rdata;
  logic                          rob_valid;
  logic                          rob_ready;
  logic [3:0][1:0][SAMPLE_W-1:0] rob_data;
  logic [SEQ_W-1:0]              rob_seq;
  logic [3:0]                    rob_symbol;
  logic [3:0]                    rob_index;

  deprecode_buf u_rob (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .in_valid      (apply_valid),
    .in_ctx        (apply_ctx),
    .in_o          (apply_o),
    .slot_free     (slot_free),
    .slot_claim    (slot_claim),
    .slot_claim_id (slot_claim_id),
    .rob_ce        (rob_ce),
    .rob_we        (rob_we),
    .rob_addr      (rob_addr),
    .rob_wdata     (rob_wdata),
    .rob_rdata     (rob_rdata),
    .out_valid     (rob_valid),
    .out_ready     (rob_ready),
    .out_data      (rob_data),
    .out_seq       (rob_seq),
    .out_symbol    (rob_symbol),
    .out_index     (rob_index)
  );

  // IDFT
  logic                          idft_valid;
  logic                          idft_ready;
  logic [3:0][1:0][SAMPLE_W-1:0] idft_data;
  logic [SEQ_W-1:0]              idft_seq;
  logic [3:0]                    idft_symbol;
  logic [3:0]                    idft_sample;

  idft12 u_idft (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .in_valid   (rob_valid),
    .in_ready   (rob_ready),
    .in_data    (rob_data),
    .in_seq     (rob_seq),
    .in_symbol  (rob_symbol),
    .in_index   (rob_index),
    .out_valid  (idft_valid),
    .out_ready  (idft_ready),
    .out_data   (idft_data),
    .out_seq    (idft_seq),
    .out_symbol (idft_symbol),
    .out_sample (idft_sample)
  );

  // Output framer
  out_framer u_framer (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .in_valid   (idft_valid),
    .in_ready   (idft_ready),
    .in_data    (idft_data),
    .in_seq     (idft_seq),
    .in_symbol  (idft_symbol),
    .in_sample  (idft_sample),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .prb_sent   (prb_sent)
  );

  // Register ring
  logic [USERS-1:0] ring_mask;
  logic [NV_W-1:0]  ring_floor;
  logic [31:0]      ring_status;

  ring_node u_ring (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .node_id   (ring_node_id),
    .i_valid   (ring_i_valid),
    .i_data    (ring_i_data),
    .i_ready   (ring_i_ready),
    .o_valid   (ring_o_valid),
    .o_data    (ring_o_data),
    .o_ready   (ring_o_ready),
    .cfg_mask  (ring_mask),
    .cfg_floor (ring_floor),
    .status    (ring_status)
  );

  cfg_sync u_cfg_sync (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .ring_mask   (ring_mask),
    .ring_floor  (ring_floor),
    .ring_status (ring_status),
    .core_valid  (cfg_valid),
    .core_mask   (cfg_mask),
    .core_floor  (cfg_floor),
    .core_status (core_status)
  );

  // RE RAM steering
  // The ingest writes a bank only while it fills it and the lanes read it only
  // while its PRB runs, so a port never sees both in one cycle. The read
  // data is chosen by the bank of the request two cycles earlier.
  logic [1:0]         re_ram_write;
  logic [1:0]         re_ram_read;
  logic [1:0][127:0]  re_ram_rdata;
  logic [1:0]         re_rd_bank_delay;

  for (genvar bank = 0; bank < 2; bank++) begin : g_re_bank
    assign re_ram_write[bank] = re_wr_en && re_wr_bank == 1'(bank);
    assign re_ram_read[bank] = re_rd_en && re_rd_bank == 1'(bank);
  end

  sram_256x128 u_re_ram0 (
    .clk   (core_clk),
    .ce    (re_ram_write[0] || re_ram_read[0]),
    .we    (re_ram_write[0]),
    .addr  (re_ram_write[0] ? re_wr_addr : re_rd_addr),
    .wdata (re_wr_data),
    .rdata (re_ram_rdata[0])
  );

  sram_256x128 u_re_ram1 (
    .clk   (core_clk),
    .ce    (re_ram_write[1] || re_ram_read[1]),
    .we    (re_ram_write[1]),
    .addr  (re_ram_write[1] ? re_wr_addr : re_rd_addr),
    .wdata (re_wr_data),
    .rdata (re_ram_rdata[1])
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      re_rd_bank_delay <= '0;
    end else begin
      re_rd_bank_delay <= {re_rd_bank_delay[0], re_rd_bank};
    end
  end

  assign re_rd_data = re_ram_rdata[re_rd_bank_delay[1]];

  // Channel RAM steering
  // Bank b has its low half in u_ce_ram<2b> and its high half in u_ce_ram<2b+1>.
  logic [1:0]         ce_ram_write;
  logic [1:0]         ce_ram_read;
  logic [3:0][127:0]  ce_ram_rdata;
  logic [1:0]         ce_rd_bank_delay;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ce_bank
    assign ce_ram_write[bank] = ce_wr_en && ce_wr_bank == 1'(bank);
    assign ce_ram_read[bank] = ce_rd_en && ce_rd_bank == 1'(bank);
  end

  sram_256x128 u_ce_ram0 (
    .clk   (core_clk),
    .ce    (ce_ram_write[0] || ce_ram_read[0]),
    .we    (ce_ram_write[0]),
    .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
    .wdata (ce_wr_data[127:0]),
    .rdata (ce_ram_rdata[0])
  );

  sram_256x128 u_ce_ram1 (
    .clk   (core_clk),
    .ce    (ce_ram_write[0] || ce_ram_read[0]),
    .we    (ce_ram_write[0]),
    .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
    .wdata (ce_wr_data[255:128]),
    .rdata (ce_ram_rdata[1])
  );

  sram_256x128 u_ce_ram2 (
    .clk   (core_clk),
    .ce    (ce_ram_write[1] || ce_ram_read[1]),
    .we    (ce_ram_write[1]),
    .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
    .wdata (ce_wr_data[127:0]),
    .rdata (ce_ram_rdata[2])
  );

  sram_256x128 u_ce_ram3 (
    .clk   (core_clk),
    .ce    (ce_ram_write[1] || ce_ram_read[1]),
    .we    (ce_ram_write[1]),
    .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
    .wdata (ce_wr_data[255:128]),
    .rdata (ce_ram_rdata[3])
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ce_rd_bank_delay <= '0;
    end else begin
      ce_rd_bank_delay <= {ce_rd_bank_delay[0], ce_rd_bank};
    end
  end

  assign ce_rd_data = ce_rd_bank_delay[1] ? {ce_ram_rdata[3], ce_ram_rdata[2]} : {ce_ram_rdata[1], ce_ram_rdata[0]};

  // Reorder RAMs
  sram_256x64 u_rob_ram0 (
    .clk   (core_clk),
    .ce    (rob_ce),
    .we    (rob_we),
    .addr  (rob_addr),
    .wdata (rob_wdata[0]),
    .rdata (rob_rdata[0])
  );

  sram_256x64 u_rob_ram1 (
    .clk   (core_clk),
    .ce    (rob_ce),
    .we    (rob_we),
    .addr  (rob_addr),
    .wdata (rob_wdata[1]),
    .rdata (rob_rdata[1])
  );

  // Port checks
  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // A bank is written only while it fills and read only while it is full.
  for (genvar bank = 0; bank < 2; bank++) begin : g_port_check
    re_write_filling: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !checks_armed) re_ram_write[bank] |-> !re_bank_full[bank]);
    re_read_full: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !checks_armed) re_ram_read[bank] |-> re_bank_full[bank]);
    ce_write_filling: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !checks_armed) ce_ram_write[bank] |-> !ce_bank_full[bank]);
    ce_read_full: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !checks_armed) ce_ram_read[bank] |-> ce_bank_full[bank]);
  end

endmodule
