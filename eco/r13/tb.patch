--- a/tb/lomnica_pucch_tb.sv
+++ b/tb/lomnica_pucch_tb.sv
@@ -16,6 +16,9 @@
   localparam int RE = 0;
   localparam int CE = 1;
 
+  // OFDM symbol of each data symbol, which out_tuser carries
+  localparam logic [9:0][3:0] OFDM_SYMBOL = {4'd13, 4'd11, 4'd10, 4'd9, 4'd7, 4'd6, 4'd4, 4'd3, 4'd2, 4'd0};
+
   // Register ring
   localparam logic [7:0] CFG_USERS = 8'h00;
   localparam logic [7:0] CFG_NOISE_FLOOR = 8'h01;
@@ -26,6 +29,7 @@
   localparam logic [1:0] CMD_WRITE = 2'b01;
   localparam logic [1:0] CMD_READ = 2'b10;
   localparam logic [1:0] CMD_RESPONSE = 2'b11;
+  localparam int BROADCAST_BIT = 27;
   localparam int SETTINGS_RING_CYCLES = 64;
 
   // Resets
@@ -603,7 +607,7 @@
     end
     if (!out_ignore) begin
       expected_data = out_mem[out_prb.record * OUT_BEATS + out_beat];
-      expected_user = {4'(out_beat % 12), 4'(out_beat / 12), 8'(out_prb.seq), out_beat == 0};
+      expected_user = {4'(out_beat % 12), OFDM_SYMBOL[out_beat / 12], 8'(out_prb.seq), out_beat == 0};
       expected_last = out_beat == OUT_BEATS - 1;
       if (out_tdata !== expected_data || out_tuser !== expected_user || out_tlast !== expected_last) begin
         out_mismatches++;
@@ -807,8 +811,25 @@
   int ring_low_edges;
   int ring_high_edges;
 
+  // Bit 27 makes a write a broadcast, so an ordinary write keeps it clear
   function automatic logic [31:0] ring_header(logic [1:0] command, logic [1:0] node, logic [7:0] address);
-    return {command, node, 20'($urandom), address};
+    logic [31:0] header;
+    header = {command, node, 20'($urandom), address};
+    if (command == CMD_WRITE) begin
+      header[BROADCAST_BIT] = 1'b0;
+    end
+    return header;
+  endfunction
+
+  function automatic logic [31:0] header_with_bit27(logic [1:0] command, logic [1:0] node, logic [7:0] address);
+    logic [31:0] header;
+    header = ring_header(command, node, address);
+    header[BROADCAST_BIT] = 1'b1;
+    return header;
+  endfunction
+
+  function automatic logic [31:0] broadcast_header(logic [1:0] node, logic [7:0] address);
+    return header_with_bit27(CMD_WRITE, node, address);
   endfunction
 
   // Queues a frame with the answer that the register map gives. The shadow
@@ -820,7 +841,15 @@
     frame.expect_header = header;
     frame.expect_data = data;
     frame.check_data = 1'b1;
-    if (header[29:28] == ring_node_id && (header[31:30] == CMD_WRITE || header[31:30] == CMD_READ)) begin
+    // A broadcast is taken by every stop and comes back as sent
+    if (header[31:30] == CMD_WRITE && header[BROADCAST_BIT]) begin
+      if (header[7:0] == CFG_USERS) begin
+        shadow_users = {28'b0, data[3:0]};
+      end
+      if (header[7:0] == CFG_NOISE_FLOOR) begin
+        shadow_floor = data;
+      end
+    end else if (header[29:28] == ring_node_id && (header[31:30] == CMD_WRITE || header[31:30] == CMD_READ)) begin
       frame.expect_header[31:30] = CMD_RESPONSE;
       case (header[7:0])
         CFG_USERS: begin
@@ -872,6 +901,12 @@
                 $sformatf("write of register %h", address), data);
   endtask
 
+  task automatic broadcast_register(input logic [1:0] node, input logic [7:0] address, input logic [31:0] value);
+    logic [31:0] data;
+    ring_expect(ring_send(broadcast_header(node, address), value),
+                $sformatf("broadcast of register %h under node %0d", address, node), data);
+  endtask
+
   task automatic read_register(input logic [7:0] address, output logic [31:0] value);
     ring_expect(ring_send(ring_header(CMD_READ, ring_node_id, address), $urandom),
                 $sformatf("read of register %h", address), value);
@@ -887,7 +922,7 @@
   function automatic void ring_send_random();
     logic [1:0] other;
     other = ring_node_id + 2'(between(1, 3));
-    case (between(0, 7))
+    case (between(0, 9))
       0: void'(ring_send(ring_header(2'($urandom), other, 8'($urandom)), $urandom));
       1: void'(ring_send(ring_header(CMD_RESPONSE, ring_node_id, 8'($urandom)), $urandom));
       2: void'(ring_send(ring_header(CMD_RESERVED, ring_node_id, 8'($urandom)), $urandom));
@@ -895,7 +930,9 @@
       4: void'(ring_send(ring_header(CMD_READ, ring_node_id, 8'(between(3, 255))), $urandom));
       5: void'(ring_send(ring_header(CMD_READ, ring_node_id, STATUS), $urandom));
       6: void'(ring_send(ring_header(CMD_WRITE, ring_node_id, 8'(between(3, 255))), $urandom));
-      default: void'(ring_send(ring_header(CMD_WRITE, ring_node_id, STATUS), $urandom));
+      7: void'(ring_send(ring_header(CMD_WRITE, ring_node_id, STATUS), $urandom));
+      8: void'(ring_send(broadcast_header(2'($urandom), 8'(between(3, 255))), $urandom));
+      default: void'(ring_send(broadcast_header(2'($urandom), STATUS), $urandom));
     endcase
   endfunction
 
@@ -1398,18 +1435,123 @@
       void'(ring_send(ring_header(CMD_RESPONSE, ring_node_id, 8'(address)), $urandom));
       void'(ring_send(ring_header(CMD_RESERVED, ring_node_id, 8'(address)), $urandom));
     end
+
+    // Every reserved header bit set. Bit 27 turns a write into a broadcast,
+    // so the write goes once without it and then with it under every node
+    // address. The value is the one in force, since PRBs are running.
+    void'(ring_send({CMD_WRITE, ring_node_id, 20'h7ffff, CFG_NOISE_FLOOR}, shadow_floor));
+    for (int node = 0; node < 4; node++) begin
+      void'(ring_send({CMD_WRITE, 2'(node), 20'hfffff, CFG_NOISE_FLOOR}, shadow_floor));
+    end
+    read_register(CFG_NOISE_FLOOR, value);
     id = ring_send({CMD_READ, ring_node_id, 20'hfffff, CFG_USERS}, $urandom);
     ring_expect(id, "read with every reserved bit set", value);
     ring_checks_done = 1'b1;
   endtask
 
+  // Bit 27 on reads, responses and reserved commands, ordinary writes for the
+  // other nodes, and broadcasts to STATUS and to empty addresses, under every
+  // node address. The streams are idle, so STATUS holds still and the
+  // read-back shows any change.
+  task automatic broadcast_ring_checks();
+    logic [31:0] value;
+    logic [31:0] other_data;
+    logic [1:0] node;
+    logic [7:0] unused [6];
+    unused = '{8'h03, 8'h04, 8'h10, 8'h40, 8'h80, 8'hff};
+
+    // Data that changes both CFG registers if a stop takes it as a write
+    other_data = {~shadow_floor[31:4], ~shadow_users[3:0]};
+    wait_ring(between(50, 300));
+    for (int step = 0; step < 4; step++) begin
+      node = ring_node_id + 2'(step);
+      for (int address = 0; address < 4; address++) begin
+        void'(ring_send(header_with_bit27(CMD_READ, node, 8'(address)), other_data));
+        void'(ring_send(header_with_bit27(CMD_RESPONSE, node, 8'(address)), other_data));
+        void'(ring_send(header_with_bit27(CMD_RESERVED, node, 8'(address)), other_data));
+      end
+      if (step > 0) begin
+        void'(ring_send(ring_header(CMD_WRITE, node, CFG_USERS), other_data));
+        void'(ring_send(ring_header(CMD_WRITE, node, CFG_NOISE_FLOOR), other_data));
+      end
+      void'(ring_send(broadcast_header(node, STATUS), ~expected_status()));
+      foreach (unused[index]) begin
+        void'(ring_send(broadcast_header(node, unused[index]), other_data));
+      end
+    end
+
+    // Read-back
+    read_back_settings();
+    foreach (unused[index]) begin
+      read_register(unused[index], value);
+    end
+    check_status("after broadcasts to it");
+  endtask
+
+  // PRBs whose settings come by broadcast alone, under every node address.
+  // An ordinary write first puts other settings in place, so a broadcast that
+  // is not taken changes the PRB's output. The first PRB's broadcasts land
+  // while the core is in reset, with the streams idle, and the pin rises on
+  // the core edge after the second one has come back.
+  task automatic broadcast_prbs(int first_slot, int prbs);
+    int slot;
+    int record;
+    logic [1:0] node;
+    stream_release[RE] = first_slot - 1;
+    for (int step = 0; step < prbs; step++) begin
+      slot = first_slot + step;
+      record = slot_record(slot);
+      node = ring_node_id + 2'(step);
+      if (record_floor(record) >= 32'hffff_0000 || record_noise(record) >= 32'hffff_0000) begin
+        fail($sformatf("a floor of ffff0000 leaves the loading of record %0d as it is", record));
+      end
+
+      // Channel stream two PRBs ahead, every earlier PRB started
+      if (step > 0) begin
+        wait_streams_before(ANY_SLOT, slot + 2);
+        wait_streams_before(slot, slot);
+        wait_started();
+      end
+
+      // Other settings, then the record's own by broadcast
+      write_register(CFG_USERS, {28'b0, ~record_mask(record)});
+      write_register(CFG_NOISE_FLOOR, 32'hffff_0000);
+      if (step == 0) begin
+        core_reset_request = NEVER;
+        while (core_low_edges <= CORE_RESET_CYCLES) begin
+          @(posedge core_clk);
+        end
+      end
+      broadcast_register(node, CFG_USERS, {28'($urandom), record_mask(record)});
+      broadcast_register(node, CFG_NOISE_FLOOR, record_floor(record));
+      if (step == 0) begin
+        core_reset_left = 1;
+        while (core_rst_n !== 1'b1) begin
+          @(posedge core_clk);
+        end
+        $display("core reset under broadcasts ended at core cycle %0d", core_cycle);
+      end
+      read_back_settings();
+      wait_ring(SETTINGS_RING_CYCLES);
+      if (step == 0) begin
+        for (int later = first_slot; later < first_slot + prbs; later++) begin
+          push_prb(later);
+        end
+      end
+      stream_release[RE] = slot;
+    end
+    finish_traffic();
+  endtask
+
   task automatic run_settings();
     int slots;
+    int broadcast_slots;
     int id;
     logic [31:0] value;
     logic [31:0] expected;
     slots = prb_count + 2;
-    set_watchdog(2 * slots + 4);
+    broadcast_slots = 4;
+    set_watchdog(2 * (slots + broadcast_slots) + 4);
     out_ready_percent = 90;
     ring_gap_percent = 20;
     ring_ready_percent = 80;
@@ -1431,6 +1573,10 @@
       @(posedge ring_clk);
     end
 
+    // Broadcasts
+    broadcast_ring_checks();
+    broadcast_prbs(slots, broadcast_slots);
+
     // STATUS ignores writes and answers with its count
     expected = expected_status();
     id = ring_send(ring_header(CMD_WRITE, ring_node_id, STATUS), ~expected);
--- a/tb/runs.rst
+++ b/tb/runs.rst
@@ -5,21 +5,30 @@
 output sink and the register ring, and feeds the PRBs of one vector set from
 ``tests/cases``. It checks every output beat bit for bit against the record of
 the PRB whose sequence number the beat carries, together with ``sop``,
-``symbol``, ``sample`` and ``tlast``. We wrote it from *lomnica-pucch
-interface* and *lomnica-pucch arithmetic* alone, so it keeps its own account
-of the ingest framing, the pairing of halves and the ``STATUS`` counts. From
-that it knows which PRBs must come out, in which order, and which must be lost,
-and what ``STATUS`` must read over the ring at the end of each run. Every ring
-frame is checked against the register map. On every cycle the bench also
-checks that the output and the ring output hold while stalled, that inside a
-PRB ``ce_tready`` is high and ``re_tready`` is never low twice in a row, and
-that neither domain's ready or valid outputs are high while its reset is in
-force or on the first two edges after the pin rises.
+``symbol``, ``sample`` and ``tlast``. The symbol field must hold the OFDM
+symbol number of the beat's data symbol (0, 2, 3, 4, 6, 7, 9, 10, 11, 13). We
+wrote the bench from *lomnica-pucch interface* and *lomnica-pucch arithmetic*
+alone, so it keeps its own account of the ingest framing, the pairing of
+halves and the ``STATUS`` counts. From that it knows which PRBs must come out,
+in which order, and which must be lost, and what ``STATUS`` must read over the
+ring at the end of each run. Every ring frame is checked against the register
+map. A write with header bit 27 set is a broadcast, which the bench's
+registers take whatever the node address and which must come back exactly as
+sent. Ordinary writes keep bit 27 clear. The interface asks a controller to
+send the other reserved bits as zero, but a stop must still pass them on
+unchanged, so the bench keeps them random on every frame. Background ring
+frames, where a run has them, include broadcasts to ``STATUS`` and to
+addresses that hold no register. On every cycle the bench also checks that
+the output and the ring output hold while stalled, that inside a PRB
+``ce_tready`` is high and ``re_tready`` is never low twice in a row, and that
+neither domain's ready or valid outputs are high while its reset is in force
+or on the first two edges after the pin rises.
 
 Settings are written over the ring only once every earlier PRB has put out its
 first beat, and the RE half of the next PRB is completed 64 ``ring_clk``
-cycles after the write is answered. So every PRB runs on the settings that its
-record was computed with, although the streams keep running.
+cycles after the write is answered, or after a broadcast has come back. So
+every PRB runs on the settings that its record was computed with, although the
+streams keep running.
 
 Each run is one test, chosen by ``+test=NAME``, with ``+seed=N`` for the
 random timing and ``+set=NAME`` to feed another vector set. ``make bench``
@@ -56,7 +65,19 @@
               two PRBs ahead of the next PRB to start. Write and read-back in ring
               order, upper bits of ``CFG_USERS``, unused addresses, writes to
               ``STATUS``, frames for other nodes, responses and reserved commands to
-              this node, every reserved header bit set
+              this node, every reserved header bit set (a write of
+              ``CFG_NOISE_FLOOR`` goes once without bit 27 and then as a broadcast
+              under every node address). Then, under each of the four
+              node addresses, reads, responses and reserved commands with bit 27
+              set, ordinary writes of both ``CFG`` registers for the other nodes,
+              and broadcasts to ``STATUS`` and to six empty addresses, with data
+              that would change both ``CFG`` registers, all read back. Four more
+              PRBs take both settings by broadcast alone, under node addresses
+              ``ring_node_id`` + 0 to 3, each after an ordinary write of other
+              settings (inverted mask, floor 0xFFFF0000). The first two broadcasts
+              land while the core is in reset, and the pin rises on the core edge
+              after the second has come back. Read-back, and each PRB bit-exact
+              64 ``ring_clk`` cycles after the return
 reset_core    Two core resets of 16 cycles in mid-traffic with the channel stream one     R3, R4
               PRB ahead. Each lands while a settings write crosses, after one and after
               two writes. The second has both streams offer a ``sop`` beat from the
@@ -77,6 +98,8 @@
 
 ``make bench`` also runs ``random``, ``stalls`` and ``reset_both`` with a second
 seed (``random-2``, ``stalls-2``, ``reset_both-2``), which makes twelve runs.
+Sign-off takes at most twelve, so the broadcast checks are part of the
+``settings`` run and not a run of their own.
 
 Limits of the bench
 -------------------
