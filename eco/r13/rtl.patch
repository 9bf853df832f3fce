--- a/rtl/out_framer.sv
+++ b/rtl/out_framer.sv
@@ -26,13 +26,31 @@
   localparam logic [3:0] LAST_SYMBOL = 4'(DATA_SYMBOLS - 1);
   localparam logic [3:0] LAST_SAMPLE = 4'(SUBCARRIERS - 1);
 
+  // OFDM symbol of each data symbol
+  logic [3:0] ofdm_symbol;
+
+  always_comb begin
+    case (in_symbol)
+      4'd0: ofdm_symbol = 4'd0;
+      4'd1: ofdm_symbol = 4'd2;
+      4'd2: ofdm_symbol = 4'd3;
+      4'd3: ofdm_symbol = 4'd4;
+      4'd4: ofdm_symbol = 4'd6;
+      4'd5: ofdm_symbol = 4'd7;
+      4'd6: ofdm_symbol = 4'd9;
+      4'd7: ofdm_symbol = 4'd10;
+      4'd8: ofdm_symbol = 4'd11;
+      default: ofdm_symbol = 4'd13;
+    endcase
+  end
+
   // Beat fields from the IDFT side
   logic [127:0] beat_data;
   logic [16:0]  beat_user;
   logic         beat_last;
 
   assign beat_data = in_data;
-  assign beat_user = {in_sample, in_symbol, in_seq, in_symbol == '0 && in_sample == '0};
+  assign beat_user = {in_sample, ofdm_symbol, in_seq, in_symbol == '0 && in_sample == '0};
   assign beat_last = in_symbol == LAST_SYMBOL && in_sample == LAST_SAMPLE;
 
   // Buffer control
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -3,7 +3,8 @@
 // two-entry output buffer, so both ready and output are registered. Beats
 // alternate between header and data from reset. A write or read header for
 // this node is turned into a response, and its data word is replaced by the
-// register's value after the access.
+// register's value after the access. A broadcast write (header bit 27) is
+// taken by every node and passed on unchanged.
 module ring_node
   import pucch_pkg::*;
 (
@@ -69,18 +70,23 @@
   logic        hit_write;
   logic [7:0]  hit_addr;
   logic        header_hit;
+  logic        header_broadcast;
+  logic        broadcast;
 
   assign beat = in_entry[in_read_slot];
   assign in_pop = in_count != 2'd0 && out_room;
-  assign header_hit = (beat[31:30] == CMD_WRITE || beat[31:30] == CMD_READ) && beat[29:28] == node_id;
+  assign header_broadcast = beat[31:30] == CMD_WRITE && beat[27];
+  assign header_hit = (beat[31:30] == CMD_WRITE || beat[31:30] == CMD_READ) && beat[29:28] == node_id && !header_broadcast;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       expect_header <= 1'b1;
       hit <= 1'b0;
+      broadcast <= 1'b0;
     end else if (in_pop) begin
       expect_header <= !expect_header;
       hit <= expect_header && header_hit;
+      broadcast <= expect_header && header_broadcast;
     end
   end
 
@@ -94,7 +100,7 @@
   // Registers
   logic access_write;
 
-  assign access_write = in_pop && !expect_header && hit && hit_write;
+  assign access_write = in_pop && !expect_header && (hit && hit_write || broadcast);
 
   always_ff @(posedge clk) begin
     if (rst) begin
