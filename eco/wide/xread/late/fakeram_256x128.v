// Faulty model of fakeram_256x128: read data two cycles after the access and unknown in between, which the bench must reject
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  reg [127:0] read_word;
  reg         read_pending = 1'b0;

  always @(posedge clk) begin
    rd_out <= read_pending ? read_word : 'x;
    read_pending <= ce_in;
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
    end
  end

endmodule
