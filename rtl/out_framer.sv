// Output stream framer.
// A two-entry buffer turns the IDFT's samples into the registered output
// stream and gives the IDFT a registered ready, so out_tready never reaches
// back into the data path. The main entry drives the ports and the second
// entry takes a sample that arrives while the main one is held.
module out_framer
  import pucch_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_mode,
  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic [USERS-1:0][1:0][SAMPLE_W-1:0]   in_data,
  input  logic [SEQ_W-1:0]                      in_seq,
  input  logic [3:0]                            in_symbol,
  input  logic [3:0]                            in_sample,
  output logic [127:0]                          out_tdata,
  output logic [16:0]                           out_tuser,
  output logic                                  out_tvalid,
  output logic                                  out_tlast,
  input  logic                                  out_tready,
  output logic                                  prb_sent
);

  localparam logic [3:0] LAST_SYMBOL = 4'(DATA_SYMBOLS - 1);
  localparam logic [3:0] LAST_SAMPLE = 4'(SUBCARRIERS - 1);

  // Beat fields from the IDFT side
  logic [127:0] beat_data;
  logic [16:0]  beat_user;
  logic         beat_last;

  assign beat_data = in_data;
  assign beat_user = {in_sample, in_symbol, in_seq, in_symbol == '0 && in_sample == '0};
  assign beat_last = in_symbol == LAST_SYMBOL && in_sample == LAST_SAMPLE;

  // Buffer control
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [16:0]  spare_user;
  logic         spare_last;
  logic         push;
  logic         main_free;
  logic         load_main;
  logic         load_spare;

  assign push = in_valid && in_ready;
  assign main_free = !out_tvalid || out_tready;
  assign load_main = main_free && (spare_valid || push);
  assign load_spare = push && !main_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_tvalid <= spare_valid || push;
      end
      if (load_main) begin
        spare_valid <= 1'b0;
      end else if (load_spare) begin
        spare_valid <= 1'b1;
      end
      in_ready <= !(load_spare || (spare_valid && !load_main));
    end
  end

  // Data registers
  logic main_clk;
  logic spare_clk;

  // The main entry also runs in reset, so that its sideband starts at zero
  clock_gate u_main_gate (
    .clk     (clk),
    .en      (load_main || rst),
    .test_en (test_mode),
    .gclk    (main_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk),
    .en      (load_spare),
    .test_en (test_mode),
    .gclk    (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_tdata <= spare_valid ? spare_data : beat_data;
  end

  always_ff @(posedge main_clk) begin
    if (rst) begin
      out_tuser <= '0;
      out_tlast <= 1'b0;
    end else if (spare_valid) begin
      out_tuser <= spare_user;
      out_tlast <= spare_last;
    end else begin
      out_tuser <= beat_user;
      out_tlast <= beat_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_user <= beat_user;
    spare_last <= beat_last;
  end

  // PRB count
  always_ff @(posedge clk) begin
    if (rst) begin
      prb_sent <= 1'b0;
    end else begin
      prb_sent <= out_tvalid && out_tready && out_tlast;
    end
  end

endmodule
