// Output beats and the range of L under the top-level testbench, run as a second top
module dependent_monitor;

  localparam int L_ENTRIES = 6;
  localparam logic [23:0] L_HIGH = 24'h7fffff;
  localparam logic [23:0] L_LOW = 24'h800000;
  localparam int L_REPORTS = 5;

  int unsigned l_outputs = 0;
  int unsigned l_saturated = 0;
  int unsigned l_largest = 0;

  function automatic int unsigned magnitude(logic [23:0] value);
    return value[23] ? int'(-$signed({1'b1, value})) : int'(value);
  endfunction

  always @(posedge lomnica_pucch_tb.core_clk) begin
    logic [23:0] part;

    // Every beat taken by the sink
    if (lomnica_pucch_tb.out_tvalid === 1'b1 && lomnica_pucch_tb.out_tready === 1'b1) begin
      $display("DEPENDENT OUT %h %h", lomnica_pucch_tb.out_tuser, lomnica_pucch_tb.out_tdata);
    end

    // L as the apply unit takes it
    if (lomnica_pucch_tb.dut.u_ldl.out_valid === 1'b1) begin
      l_outputs++;
      for (int entry = 0; entry < L_ENTRIES; entry++) begin
        for (int half = 0; half < 2; half++) begin
          part = lomnica_pucch_tb.dut.u_ldl.out_l[entry][half];
          if (magnitude(part) > l_largest) begin
            l_largest = magnitude(part);
          end
          if (part === L_HIGH || part === L_LOW) begin
            l_saturated++;
            if (l_saturated <= L_REPORTS) begin
              $display("DEPENDENT L saturated at core cycle %0d: entry %0d %s part %h",
                       lomnica_pucch_tb.core_cycle, entry, half == 0 ? "real" : "imaginary", part);
            end
          end
        end
      end
    end
  end

  final begin
    $display("DEPENDENT L outputs %0d saturated parts %0d largest part %0d", l_outputs, l_saturated, l_largest);
  end

endmodule
