// RAM pairs of release 1.3, wired as at its top level
module ce_bank_pair #(
  parameter bit SWAP_HALVES = 1'b0
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [1:0][127:0] half_wdata;
  logic [1:0][127:0] half_rdata;

  // The bad variant writes each half into the other RAM but reads them back
  // in the normal order, so that the halves come back exchanged.
  assign half_wdata = SWAP_HALVES ? {wdata[127:0], wdata[255:128]} : wdata;

  sram_256x128 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (half_wdata[0]),
    .rdata (half_rdata[0])
  );

  sram_256x128 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (half_wdata[1]),
    .rdata (half_rdata[1])
  );

  assign rdata = {half_rdata[1], half_rdata[0]};

endmodule

module rob_pair #(
  parameter bit SWAP_HALVES = 1'b0
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [1:0][63:0] half_wdata;
  logic [1:0][63:0] half_rdata;

  assign half_wdata = SWAP_HALVES ? {wdata[63:0], wdata[127:64]} : wdata;

  sram_256x64 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (half_wdata[0]),
    .rdata (half_rdata[0])
  );

  sram_256x64 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (half_wdata[1]),
    .rdata (half_rdata[1])
  );

  assign rdata = {half_rdata[1], half_rdata[0]};

endmodule
