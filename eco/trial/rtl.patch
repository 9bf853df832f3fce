Trial change for the metal-only ECO flow, not part of any release.
IDFT output rounding: ties round to even and the output clips to +-32767.
Applied by eco/trial.mk to a copy under the build folder (patch -p1).

--- a/rtl/idft12.sv
+++ b/rtl/idft12.sv
@@ -341,20 +341,36 @@
     end
   end
 
-  function automatic logic [15:0] round_sample(input logic [SUM_W-1:0] sum);
+  // Top tie bit, a cycle early
+  // The last term of a part is either its only term, which gets the rounding
+  // constant, or a product with S, whose low 15 bits are zero. Bit 14 of the
+  // finished sum is therefore known from the product or the partial sum, and
+  // the rounding stage only has to test bits 13:0 for a tie.
+  logic single_product;
+  logic tie_high;
+
+  always_ff @(posedge pipe_clk) begin
+    single_product <= first_partial && result_tag[2].valid;
+    tie_high <= single_product ? product[14] : !acc[14];
+  end
+
+  // Ties round to even and the result clips to +-32767. The sum was rounded
+  // half up, so a tie with an odd result only loses its LSB.
+  function automatic logic [15:0] round_sample(input logic [SUM_W-1:0] sum, input logic high_zero);
     logic signed [SUM_W-16:0] value;
     value = (SUM_W-15)'($signed(sum) >>> 15);
+    value[0] = value[0] && !(high_zero && sum[13:0] == '0);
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
+      out_data[result_tag[4].user][result_tag[4].part] <= round_sample(acc, tie_high);
     end
   end
 
