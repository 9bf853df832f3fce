diff -ruN a/rtl/ce_ingest.sv b/rtl/ce_ingest.sv
--- a/rtl/ce_ingest.sv
+++ b/rtl/ce_ingest.sv
@@ -10,9 +10,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic                  test_mode,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [255:0]          s_tdata,
   input  logic [40:0]           s_tuser,
   input  logic                  s_tvalid,
@@ -123,9 +121,19 @@
     end
   end
 
-  // The beat registers load in every cycle, so that the stream inputs
-  // reach them without passing the handshake logic.
-  always_ff @(posedge clk) begin
+  // The beat registers, and the sop beat's fields below, are clocked only
+  // on an accepted beat, the only cycle whose values reach the RAM or the
+  // bank. Their gate's enable is the handshake itself.
+  logic beat_clk;
+
+  clock_gate u_beat_gate (
+    .clk     (clk),
+    .en      (accept),
+    .test_en (test_mode),
+    .gclk    (beat_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
     wr_data <= s_tdata;
     wr_addr <= sop ? 8'd0 : beat_count;
     wr_bank <= fill_bank;
@@ -151,7 +159,7 @@
   logic [SEQ_W-1:0] start_seq;
   logic [NV_W-1:0]  start_nv;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge beat_clk) begin
     start_seq <= s_tuser[8:1];
     start_nv <= s_tuser[40:9];
   end
@@ -159,14 +167,28 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       started <= 1'b0;
+    end else begin
+      started <= start;
+    end
+  end
+
+  // The banks' fields change only in reset and in the cycle after a start
+  logic field_clk;
+
+  clock_gate u_field_gate (
+    .clk     (clk),
+    .en      (rst || started),
+    .test_en (test_mode),
+    .gclk    (field_clk)
+  );
+
+  always_ff @(posedge field_clk) begin
+    if (rst) begin
       bank_seq <= '0;
       bank_nv <= '0;
     end else begin
-      started <= start;
-      if (started) begin
-        bank_seq[fill_bank] <= start_seq;
-        bank_nv[fill_bank] <= start_nv;
-      end
+      bank_seq[fill_bank] <= start_seq;
+      bank_nv[fill_bank] <= start_nv;
     end
   end
 
diff -ruN a/rtl/lomnica_pucch.sv b/rtl/lomnica_pucch.sv
--- a/rtl/lomnica_pucch.sv
+++ b/rtl/lomnica_pucch.sv
@@ -407,6 +407,7 @@
 
   sram_256x128 u_re_ram0 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (re_ram_write[0] || re_ram_read[0]),
     .we    (re_ram_write[0]),
     .addr  (re_ram_write[0] ? re_wr_addr : re_rd_addr),
@@ -416,6 +417,7 @@
 
   sram_256x128 u_re_ram1 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (re_ram_write[1] || re_ram_read[1]),
     .we    (re_ram_write[1]),
     .addr  (re_ram_write[1] ? re_wr_addr : re_rd_addr),
@@ -447,6 +449,7 @@
 
   sram_256x128 u_ce_ram0 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (ce_ram_write[0] || ce_ram_read[0]),
     .we    (ce_ram_write[0]),
     .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
@@ -456,6 +459,7 @@
 
   sram_256x128 u_ce_ram1 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (ce_ram_write[0] || ce_ram_read[0]),
     .we    (ce_ram_write[0]),
     .addr  (ce_ram_write[0] ? ce_wr_addr : ce_rd_addr),
@@ -465,6 +469,7 @@
 
   sram_256x128 u_ce_ram2 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (ce_ram_write[1] || ce_ram_read[1]),
     .we    (ce_ram_write[1]),
     .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
@@ -474,6 +479,7 @@
 
   sram_256x128 u_ce_ram3 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (ce_ram_write[1] || ce_ram_read[1]),
     .we    (ce_ram_write[1]),
     .addr  (ce_ram_write[1] ? ce_wr_addr : ce_rd_addr),
@@ -494,6 +500,7 @@
   // Reorder RAMs
   sram_256x64 u_rob_ram0 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (rob_ce),
     .we    (rob_we),
     .addr  (rob_addr),
@@ -503,6 +510,7 @@
 
   sram_256x64 u_rob_ram1 (
     .clk   (core_clk),
+    .test_en (test_mode),
     .ce    (rob_ce),
     .we    (rob_we),
     .addr  (rob_addr),
diff -ruN a/rtl/re_ingest.sv b/rtl/re_ingest.sv
--- a/rtl/re_ingest.sv
+++ b/rtl/re_ingest.sv
@@ -10,9 +10,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic                  test_mode,
-  // verilator lint_on UNUSEDSIGNAL
   input  logic [255:0]          s_tdata,
   input  logic [8:0]            s_tuser,
   input  logic                  s_tvalid,
@@ -126,15 +124,32 @@
     end
   end
 
-  // The beat registers load in every cycle but the high-half one, so that
-  // the stream inputs reach them without passing the handshake logic.
-  always_ff @(posedge clk) begin
-    if (!high_pending) begin
-      high_half <= s_tdata[255:128];
-    end
+  // The beat registers are clocked only on an accepted beat and in the
+  // high-half cycle after a written one, the only cycles whose values reach
+  // the RAM. An accept is never in a high-half cycle, since ready falls
+  // after each written beat.
+  logic beat_clk;
+  logic write_clk;
+
+  clock_gate u_beat_gate (
+    .clk     (clk),
+    .en      (accept),
+    .test_en (test_mode),
+    .gclk    (beat_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk     (clk),
+    .en      (accept || high_pending),
+    .test_en (test_mode),
+    .gclk    (write_clk)
+  );
+
+  always_ff @(posedge beat_clk) begin
+    high_half <= s_tdata[255:128];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge write_clk) begin
     if (high_pending) begin
       wr_data <= high_half;
       wr_addr <= {wr_addr[7:1], 1'b1};
@@ -164,19 +179,34 @@
   logic             started;
   logic [SEQ_W-1:0] start_seq;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge beat_clk) begin
     start_seq <= s_tuser[8:1];
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       started <= 1'b0;
-      bank_seq <= '0;
     end else begin
       started <= start;
-      if (started) begin
-        bank_seq[fill_bank] <= start_seq;
-      end
+    end
+  end
+
+  // The banks' sequence numbers change only in reset and in the cycle after
+  // a start
+  logic field_clk;
+
+  clock_gate u_field_gate (
+    .clk     (clk),
+    .en      (rst || started),
+    .test_en (test_mode),
+    .gclk    (field_clk)
+  );
+
+  always_ff @(posedge field_clk) begin
+    if (rst) begin
+      bank_seq <= '0;
+    end else begin
+      bank_seq[fill_bank] <= start_seq;
     end
   end
 
diff -ruN a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,6 +1,9 @@
 // 256x128 single-port RAM with registered read data
+// The read register is clocked only in the cycle after the macro was
+// enabled, since the macro's output can change only then.
 module sram_256x128 (
   input  logic         clk,
+  input  logic         test_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -19,7 +22,21 @@
     .ce_in   (ce)
   );
 
+  logic ce_q;
+  logic read_clk;
+
   always_ff @(posedge clk) begin
+    ce_q <= ce;
+  end
+
+  clock_gate u_read_gate (
+    .clk     (clk),
+    .en      (ce_q),
+    .test_en (test_en),
+    .gclk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     rdata <= macro_rdata;
   end
 
diff -ruN a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,6 +1,9 @@
 // 256x64 single-port RAM with registered read data
+// The read register is clocked only in the cycle after the macro was
+// enabled, since the macro's output can change only then.
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -19,7 +22,21 @@
     .ce_in   (ce)
   );
 
+  logic ce_q;
+  logic read_clk;
+
   always_ff @(posedge clk) begin
+    ce_q <= ce;
+  end
+
+  clock_gate u_read_gate (
+    .clk     (clk),
+    .en      (ce_q),
+    .test_en (test_en),
+    .gclk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     rdata <= macro_rdata;
   end
 
