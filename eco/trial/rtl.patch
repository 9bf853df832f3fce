Trial change for the metal-only ECO flow, not part of any release.
IDFT output rounding: ties round to even and the output clips to +-32767.
Applied by eco/trial.mk to a copy under the build folder (patch -p1).

--- a/rtl/idft12.sv
+++ b/rtl/idft12.sv
@@ -314,9 +314,17 @@
 
   // Accumulator, preset with the rounding constant on the first term
   logic signed [SUM_W-1:0] acc;
+  logic signed [SUM_W-1:0] acc_next;
+  logic                    acc_tie;
 
+  assign acc_next = (first_product ? SUM_W'(16384) : acc) + product;
+
+  // A sum that lands exactly on the rounding constant is a tie. The test is
+  // made on the adder's output and held beside the accumulator, so that the
+  // output rounding gains no depth.
   always_ff @(posedge pipe_clk) begin
-    acc <= (first_product ? SUM_W'(16384) : acc) + product;
+    acc <= acc_next;
+    acc_tie <= acc_next[14:0] == '0;
   end
 
   // Result tags follow the terms to the accumulator
@@ -341,20 +349,23 @@
     end
   end
 
-  function automatic logic [15:0] round_sample(input logic [SUM_W-1:0] sum);
+  // Ties round to even, and the result is clipped to +-32767. The sum was
+  // rounded half up, so a tie with an odd result only loses its LSB.
+  function automatic logic [15:0] round_sample(input logic [SUM_W-1:0] sum, input logic tie);
     logic signed [SUM_W-16:0] value;
     value = (SUM_W-15)'($signed(sum) >>> 15);
+    value[0] = value[0] && !tie;
     if (value > (SUM_W-15)'(32767)) begin
       return 16'h7fff;
-    end else if (value < -(SUM_W-15)'(32768)) begin
-      return 16'h8000;
+    end else if (value < -(SUM_W-15)'(32767)) begin
+      return 16'h8001;
     end
     return value[15:0];
   endfunction
 
   always_ff @(posedge pipe_clk) begin
     if (result_tag[4].valid) begin
-      out_data[result_tag[4].user][result_tag[4].part] <= round_sample(acc);
+      out_data[result_tag[4].user][result_tag[4].part] <= round_sample(acc, acc_tie);
     end
   end
 
