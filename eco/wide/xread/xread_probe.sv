// Probe beside the top-level testbench: unknown RAM read data, and where the consumers take it
module xread_probe;

  localparam int PATHS = 3;
  localparam string PATH_NAME [PATHS] = '{"re", "ce", "rob"};

  // Read data at the top and the enables of the clock gates that take it:
  // the RE words and channel words in u_lanes, the queue entries in u_rob
  logic [PATHS-1:0] unknown;
  logic [PATHS-1:0] capture;

  assign unknown[0] = $isunknown(lomnica_pucch_tb.dut.re_rd_data);
  assign unknown[1] = $isunknown(lomnica_pucch_tb.dut.ce_rd_data);
  assign unknown[2] = $isunknown(lomnica_pucch_tb.dut.rob_rdata);
  assign capture[0] = lomnica_pucch_tb.dut.u_lanes.re_tag_valid[2] === 1'b1;
  assign capture[1] = lomnica_pucch_tb.dut.u_lanes.read_tag[2].valid === 1'b1;
  assign capture[2] = lomnica_pucch_tb.dut.u_rob.read_arrive === 1'b1;

  // Counts while the core is out of reset
  longint cycles = 0;
  longint unknown_cycles [PATHS] = '{default: 0};
  longint captures [PATHS] = '{default: 0};
  longint unknown_captures [PATHS] = '{default: 0};

  always @(posedge lomnica_pucch_tb.core_clk) begin
    if (lomnica_pucch_tb.dut.core_rst === 1'b0) begin
      cycles++;
      for (int path = 0; path < PATHS; path++) begin
        if (unknown[path]) begin
          unknown_cycles[path]++;
        end
        if (capture[path]) begin
          captures[path]++;
          if (unknown[path]) begin
            unknown_captures[path]++;
            if (unknown_captures[path] <= 5) begin
              $error("XREAD %s read data unknown where it is taken", PATH_NAME[path]);
            end
          end
        end
      end
    end
  end

  final begin
    for (int path = 0; path < PATHS; path++) begin
      $display("XREAD %s: read data unknown in %0d of %0d cycles, %0d of %0d captures unknown",
               PATH_NAME[path], unknown_cycles[path], cycles, unknown_captures[path], captures[path]);
    end
  end

endmodule
