diff -ruN a/rtl/lomnica_pucch.sv b/rtl/lomnica_pucch.sv
--- a/rtl/lomnica_pucch.sv
+++ b/rtl/lomnica_pucch.sv
@@ -434,10 +434,11 @@
   assign re_rd_data = re_ram_rdata[re_rd_bank_delay[1]];
 
   // Channel RAM steering
-  // Bank b has its low half in u_ce_ram<2b> and its high half in u_ce_ram<2b+1>.
+  // Bank b is u_ce_ram<b>, one 256-bit word per address: the halves that
+  // release 1.3 keeps in two 256x128 RAMs share one macro here.
   logic [1:0]         ce_ram_write;
   logic [1:0]         ce_ram_read;
-  logic [3:0][127:0]  ce_ram_rdata;
+  logic [1:0][255:0]  ce_ram_rdata;
   logic [1:0]         ce_rd_bank_delay;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_ce_bank
@@ -445,40 +446,22 @@
     assign ce_ram_read[bank] = ce_rd_en && ce_rd_bank == 1'(bank);
   end
 
-  sram_256x128 u_ce_ram0 (
+  sram_256x256 u_ce_ram0 (
     .clk   (core_clk),
     .ce    (ce_ram_write[0] || ce_ram_read[0]),
     .we    (ce_ram_write[0]),
     .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
-    .wdata (ce_wr_data[127:0]),
+    .wdata (ce_wr_data),
     .rdata (ce_ram_rdata[0])
   );
 
-  sram_256x128 u_ce_ram1 (
-    .clk   (core_clk),
-    .ce    (ce_ram_write[0] || ce_ram_read[0]),
-    .we    (ce_ram_write[0]),
-    .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
-    .wdata (ce_wr_data[255:128]),
-    .rdata (ce_ram_rdata[1])
-  );
-
-  sram_256x128 u_ce_ram2 (
-    .clk   (core_clk),
-    .ce    (ce_ram_write[1] || ce_ram_read[1]),
-    .we    (ce_ram_write[1]),
-    .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
-    .wdata (ce_wr_data[127:0]),
-    .rdata (ce_ram_rdata[2])
-  );
-
-  sram_256x128 u_ce_ram3 (
+  sram_256x256 u_ce_ram1 (
     .clk   (core_clk),
     .ce    (ce_ram_write[1] || ce_ram_read[1]),
     .we    (ce_ram_write[1]),
     .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
-    .wdata (ce_wr_data[255:128]),
-    .rdata (ce_ram_rdata[3])
+    .wdata (ce_wr_data),
+    .rdata (ce_ram_rdata[1])
   );
 
   always_ff @(posedge core_clk) begin
@@ -489,25 +472,19 @@
     end
   end
 
-  assign ce_rd_data = ce_rd_bank_delay[1] ? {ce_ram_rdata[3], ce_ram_rdata[2]} : {ce_ram_rdata[1], ce_ram_rdata[0]};
-
-  // Reorder RAMs
-  sram_256x64 u_rob_ram0 (
-    .clk   (core_clk),
-    .ce    (rob_ce),
-    .we    (rob_we),
-    .addr  (rob_addr),
-    .wdata (rob_wdata[0]),
-    .rdata (rob_rdata[0])
-  );
+  assign ce_rd_data = ce_rd_bank_delay[1] ? ce_ram_rdata[1] : ce_ram_rdata[0];
 
-  sram_256x64 u_rob_ram1 (
+  // Reorder RAM
+  // Users 0 and 1 in the low half of each word, users 2 and 3 in the high
+  // half, in one 256x128 macro: release 1.3 keeps the halves in two 256x64
+  // RAMs with one address and enables.
+  sram_256x128 u_rob_ram0 (
     .clk   (core_clk),
     .ce    (rob_ce),
     .we    (rob_we),
     .addr  (rob_addr),
-    .wdata (rob_wdata[1]),
-    .rdata (rob_rdata[1])
+    .wdata (rob_wdata),
+    .rdata (rob_rdata)
   );
 
   // Port checks
diff -ruN a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -0,0 +1,26 @@
+// 256x256 single-port RAM with registered read data
+module sram_256x256 (
+  input  logic         clk,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  logic [255:0] macro_rdata;
+
+  fakeram7_256x256 u_macro (
+    .rd_out  (macro_rdata),
+    .addr_in (addr),
+    .we_in   (we),
+    .wd_in   (wdata),
+    .clk     (clk),
+    .ce_in   (ce)
+  );
+
+  always_ff @(posedge clk) begin
+    rdata <= macro_rdata;
+  end
+
+endmodule
