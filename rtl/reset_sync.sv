// Synchronous active-high reset from the raw reset pin
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // The kit's scan flops have no asynchronous reset, so the pin is sampled
  // like any other asynchronous input and the clock must run during reset.
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    held <= meta;
  end

  assign rst = test_mode ? !rst_n : held;

endmodule
