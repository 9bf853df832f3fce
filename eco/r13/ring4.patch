--- a/tb/ring4_tb.sv
+++ b/tb/ring4_tb.sv
@@ -0,0 +1,697 @@
+// Four ring stops with their settings crossings, closed by the bench as ring controller
+module ring4_tb;
+
+  import pucch_pkg::*;
+
+  localparam int STOPS = 4;
+
+  localparam logic [1:0] CMD_RESERVED = 2'b00;
+  localparam logic [1:0] CMD_WRITE = 2'b01;
+  localparam logic [1:0] CMD_READ = 2'b10;
+  localparam logic [1:0] CMD_RESPONSE = 2'b11;
+  localparam int BROADCAST_BIT = 27;
+
+  localparam logic [7:0] CFG_USERS = 8'h00;
+  localparam logic [7:0] CFG_NOISE_FLOOR = 8'h01;
+  localparam logic [7:0] STATUS = 8'h02;
+  localparam logic [USERS-1:0] RESET_MASK = '1;
+  localparam logic [NV_W-1:0] RESET_FLOOR = '0;
+
+  localparam int SETTINGS_RING_CYCLES = 64;
+  localparam int STALL_CYCLES = 200;
+  localparam int PATIENCE_CYCLES = 5000;
+
+  // Clocks
+  // Each core edge is placed on an exact grid, so the period averages to
+  // the stated one although every delay is rounded to 1 ps.
+  logic core_clk = 1'b0;
+  logic ring_clk = 1'b0;
+  real  core_period_ns = 0.90422;
+
+  initial begin
+    real edge_ns;
+    void'($value$plusargs("period_ns=%f", core_period_ns));
+    edge_ns = 0.0;
+    forever begin
+      edge_ns = edge_ns + core_period_ns / 2.0;
+      #(edge_ns - $realtime) core_clk = !core_clk;
+    end
+  end
+
+  initial begin
+    #(real'($urandom_range(9999)) / 1000.0);
+    forever #5 ring_clk = !ring_clk;
+  end
+
+  // Resets
+  logic             core_rst_n = 1'b0;
+  logic [STOPS-1:0] ring_rst_n = '0;
+  logic [STOPS-1:0] core_rst;
+  logic [STOPS-1:0] ring_rst;
+
+  // Ring and settings of each instance
+  logic [STOPS-1:0]            stop_i_valid;
+  logic [STOPS-1:0][31:0]      stop_i_data;
+  logic [STOPS-1:0]            stop_i_ready;
+  logic [STOPS-1:0]            stop_o_valid;
+  logic [STOPS-1:0][31:0]      stop_o_data;
+  logic [STOPS-1:0]            stop_o_ready;
+  logic [STOPS-1:0][USERS-1:0] ring_mask;
+  logic [STOPS-1:0][NV_W-1:0]  ring_floor;
+  logic [STOPS-1:0][31:0]      ring_status;
+  logic [STOPS-1:0]            core_valid;
+  logic [STOPS-1:0][USERS-1:0] core_mask;
+  logic [STOPS-1:0][NV_W-1:0]  core_floor;
+  logic [STOPS-1:0][31:0]      core_status;
+
+  // Controller ends
+  logic        source_valid = 1'b0;
+  logic [31:0] source_data = '0;
+  logic        sink_ready = 1'b1;
+
+  assign stop_i_valid[0] = source_valid;
+  assign stop_i_data[0] = source_data;
+  assign stop_o_ready[STOPS-1] = sink_ready;
+
+  function automatic logic [31:0] status_value(int node);
+    return {8'(node + 1), 8'(2 * node), 8'(3 * node), 8'(4 * node + 5)};
+  endfunction
+
+  for (genvar n = 0; n < STOPS; n++) begin : node
+    if (n > 0) begin : link
+      assign stop_i_valid[n] = stop_o_valid[n-1];
+      assign stop_i_data[n] = stop_o_data[n-1];
+      assign stop_o_ready[n-1] = stop_i_ready[n];
+    end
+
+    assign core_status[n] = status_value(n);
+
+    reset_sync u_core_reset (
+      .clk       (core_clk),
+      .rst_n     (core_rst_n),
+      .test_mode (1'b0),
+      .rst       (core_rst[n])
+    );
+
+    reset_sync u_ring_reset (
+      .clk       (ring_clk),
+      .rst_n     (ring_rst_n[n]),
+      .test_mode (1'b0),
+      .rst       (ring_rst[n])
+    );
+
+    ring_node u_ring (
+      .clk       (ring_clk),
+      .rst       (ring_rst[n]),
+      .node_id   (2'(n)),
+      .i_valid   (stop_i_valid[n]),
+      .i_data    (stop_i_data[n]),
+      .i_ready   (stop_i_ready[n]),
+      .o_valid   (stop_o_valid[n]),
+      .o_data    (stop_o_data[n]),
+      .o_ready   (stop_o_ready[n]),
+      .cfg_mask  (ring_mask[n]),
+      .cfg_floor (ring_floor[n]),
+      .status    (ring_status[n])
+    );
+
+    cfg_sync u_cfg_sync (
+      .ring_clk    (ring_clk),
+      .ring_rst    (ring_rst[n]),
+      .core_clk    (core_clk),
+      .core_rst    (core_rst[n]),
+      .ring_mask   (ring_mask[n]),
+      .ring_floor  (ring_floor[n]),
+      .ring_status (ring_status[n]),
+      .core_valid  (core_valid[n]),
+      .core_mask   (core_mask[n]),
+      .core_floor  (core_floor[n]),
+      .core_status (core_status[n])
+    );
+  end
+
+  // Checks
+  // Only the first few errors of each step are printed, and the count of
+  // each step is given at its end.
+  int    errors = 0;
+  int    checks = 0;
+  int    step_errors = 0;
+  string step_name = "reset";
+
+  function automatic void check(input bit condition, input string message);
+    checks++;
+    if (!condition) begin
+      errors++;
+      step_errors++;
+      if (step_errors <= 6) begin
+        $display("%0t ERROR %s", $time, message);
+      end
+    end
+  endfunction
+
+  function automatic void step(input string name);
+    if (step_errors != 0) begin
+      $display("%0t %s: %0d errors", $time, step_name, step_errors);
+    end
+    $display("%0t %s", $time, name);
+    step_name = name;
+    step_errors = 0;
+  endfunction
+
+  // Register model
+  // Each stop's registers and the beats it must send on are worked out when
+  // the controller sends a frame, since every stop sees frames in ring order.
+  logic [USERS-1:0] model_mask[STOPS];
+  logic [NV_W-1:0]  model_floor[STOPS];
+  logic [31:0]      expected[STOPS][$];
+
+  function automatic void model_reset(input int node);
+    model_mask[node] = RESET_MASK;
+    model_floor[node] = RESET_FLOOR;
+  endfunction
+
+  function automatic void model_write(input int node, input logic [7:0] address, input logic [31:0] data);
+    if (address == CFG_USERS) begin
+      model_mask[node] = data[USERS-1:0];
+    end
+    if (address == CFG_NOISE_FLOOR) begin
+      model_floor[node] = data;
+    end
+  endfunction
+
+  function automatic logic [31:0] model_read(input int node, input logic [7:0] address);
+    case (address)
+      CFG_USERS: return 32'(model_mask[node]);
+      CFG_NOISE_FLOOR: return model_floor[node];
+      STATUS: return status_value(node);
+      default: return '0;
+    endcase
+  endfunction
+
+  // The frame reaches the outputs of stops 0 to reach-1
+  function automatic void model_frame(input logic [31:0] header, input logic [31:0] data, input int reach);
+    logic [1:0] command;
+    for (int n = 0; n < reach; n++) begin
+      command = header[31:30];
+      if (command == CMD_WRITE && header[BROADCAST_BIT]) begin
+        model_write(n, header[7:0], data);
+      end else if ((command == CMD_WRITE || command == CMD_READ) && header[29:28] == 2'(n)) begin
+        if (command == CMD_WRITE) begin
+          model_write(n, header[7:0], data);
+        end
+        header[31:30] = CMD_RESPONSE;
+        data = model_read(n, header[7:0]);
+      end
+      expected[n].push_back(header);
+      expected[n].push_back(data);
+    end
+  endfunction
+
+  function automatic logic [31:0] frame_header(input logic [1:0] command, input int node, input logic [7:0] address, input bit broadcast);
+    return {command, 2'(node), broadcast, 19'd0, address};
+  endfunction
+
+  function automatic bit frames_pending();
+    for (int n = 0; n < STOPS; n++) begin
+      if (expected[n].size() != 0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Port monitors
+  int               ring_cycle = 0;
+  int               passed[STOPS];
+  int               return_cycle = 0;
+  logic [31:0]      returned[$];
+  logic [STOPS-1:0] held_valid = '0;
+  logic [31:0]      held_data[STOPS];
+  int               reset_edges[STOPS];
+
+  initial begin
+    for (int n = 0; n < STOPS; n++) begin
+      passed[n] = 0;
+      reset_edges[n] = 0;
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    ring_cycle <= ring_cycle + 1;
+    for (int n = 0; n < STOPS; n++) begin
+      reset_edges[n] <= ring_rst_n[n] ? 0 : reset_edges[n] + 1;
+
+      // A beat is held until it is taken, except through the stop's own reset
+      if (ring_rst[n]) begin
+        held_valid[n] <= 1'b0;
+      end else begin
+        if (held_valid[n]) begin
+          check(stop_o_valid[n] && stop_o_data[n] == held_data[n],
+                $sformatf("stop %0d: beat %h withdrawn before it was taken", n, held_data[n]));
+        end
+        held_valid[n] <= stop_o_valid[n] && !stop_o_ready[n];
+        held_data[n] <= stop_o_data[n];
+      end
+
+      if (stop_o_valid[n] && stop_o_ready[n]) begin
+        passed[n] <= passed[n] + 1;
+        if (expected[n].size() == 0) begin
+          check(1'b0, $sformatf("stop %0d: unexpected beat %h", n, stop_o_data[n]));
+        end else begin
+          check(stop_o_data[n] == expected[n][0],
+                $sformatf("stop %0d: beat %h, expected %h", n, stop_o_data[n], expected[n][0]));
+          void'(expected[n].pop_front());
+        end
+        if (n == STOPS - 1) begin
+          returned.push_back(stop_o_data[n]);
+          return_cycle <= ring_cycle;
+        end
+      end
+    end
+  end
+
+  // Ready and valid are low from the third edge of a ring reset
+  always @(negedge ring_clk) begin
+    for (int n = 0; n < STOPS; n++) begin
+      if (reset_edges[n] >= 3) begin
+        check(!stop_i_ready[n] && !stop_o_valid[n], $sformatf("stop %0d: ready or valid high in reset", n));
+      end
+    end
+  end
+
+  // Controller
+  int source_cycle;
+
+  task automatic cycles(input int count);
+    repeat (count) @(negedge ring_clk);
+  endtask
+
+  // Called at a falling edge, where the registered ready is stable
+  task automatic send_beat(input logic [31:0] beat);
+    bit taken;
+    int waited;
+    waited = 0;
+    source_data = beat;
+    source_valid = 1'b1;
+    do begin
+      taken = stop_i_ready[0];
+      source_cycle = ring_cycle;
+      @(negedge ring_clk);
+      waited++;
+    end while (!taken && waited < PATIENCE_CYCLES);
+    check(taken, $sformatf("beat %h not taken by stop 0", beat));
+    source_valid = 1'b0;
+  endtask
+
+  task automatic send_frame(input logic [31:0] header, input logic [31:0] data, input int reach = STOPS);
+    model_frame(header, data, reach);
+    send_beat(header);
+    send_beat(data);
+  endtask
+
+  task automatic wait_returned();
+    int waited;
+    waited = 0;
+    while (frames_pending() && waited < PATIENCE_CYCLES) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    for (int n = 0; n < STOPS; n++) begin
+      check(expected[n].size() == 0, $sformatf("stop %0d: %0d beats never came", n, expected[n].size()));
+      expected[n].delete();
+    end
+  endtask
+
+  task automatic wait_passed(input int node, input int count);
+    int waited;
+    waited = 0;
+    while (passed[node] < count && waited < PATIENCE_CYCLES) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    check(passed[node] >= count, $sformatf("stop %0d sent on %0d beats, expected %0d", node, passed[node], count));
+  endtask
+
+  function automatic void check_ring_ports(input string what);
+    for (int n = 0; n < STOPS; n++) begin
+      check(ring_mask[n] == model_mask[n] && ring_floor[n] == model_floor[n],
+            $sformatf("%s: stop %0d holds %h %h, expected %h %h", what, n, ring_mask[n], ring_floor[n], model_mask[n], model_floor[n]));
+    end
+  endfunction
+
+  function automatic void check_core_copies(input string what);
+    for (int n = 0; n < STOPS; n++) begin
+      check(core_valid[n] && core_mask[n] == model_mask[n] && core_floor[n] == model_floor[n],
+            $sformatf("%s: core copy %0d is %b %h %h, expected %h %h", what, n, core_valid[n], core_mask[n], core_floor[n],
+                      model_mask[n], model_floor[n]));
+    end
+  endfunction
+
+  // Core copies 64 ring cycles after the last return
+  task automatic settle(input string what);
+    while (ring_cycle < return_cycle + SETTINGS_RING_CYCLES) begin
+      @(negedge ring_clk);
+    end
+    check_core_copies(what);
+  endtask
+
+  task automatic read_all(input logic [7:0] address = CFG_USERS, input bit every = 1'b1);
+    for (int n = 0; n < STOPS; n++) begin
+      if (every) begin
+        send_frame(frame_header(CMD_READ, n, CFG_USERS, 1'b0), 32'h0);
+        send_frame(frame_header(CMD_READ, n, CFG_NOISE_FLOOR, 1'b0), 32'h0);
+        send_frame(frame_header(CMD_READ, n, STATUS, 1'b0), 32'h0);
+      end else begin
+        send_frame(frame_header(CMD_READ, n, address, 1'b0), 32'h0);
+      end
+    end
+    wait_returned();
+  endtask
+
+  task automatic broadcast(input int node, input logic [7:0] address, input logic [31:0] data, input string what);
+    send_frame(frame_header(CMD_WRITE, node, address, 1'b1), data);
+    wait_returned();
+    check_ring_ports(what);
+    settle(what);
+    read_all();
+  endtask
+
+  task automatic reset_ring(input int node, input int low_cycles);
+    ring_rst_n[node] = 1'b0;
+    cycles(low_cycles);
+    model_reset(node);
+    ring_rst_n[node] = 1'b1;
+  endtask
+
+  // Random traffic on every command, with gaps and controller stalls
+  bit sink_random = 1'b0;
+
+  always @(negedge ring_clk) begin
+    if (sink_random) begin
+      sink_ready = $urandom_range(99) >= 30;
+    end
+  end
+
+  task automatic random_frame();
+    logic [31:0] header;
+    logic [7:0]  address;
+    address = $urandom_range(4) == 0 ? 8'($urandom) : 8'($urandom_range(3));
+    header = {2'($urandom), 2'($urandom), 1'($urandom), ($urandom_range(3) == 0) ? 19'($urandom) : 19'd0, address};
+    cycles($urandom_range(3) == 0 ? $urandom_range(1, 3) : 0);
+    send_frame(header, $urandom);
+  endtask
+
+  logic [USERS-1:0] saved_mask[STOPS];
+  logic [NV_W-1:0]  saved_floor[STOPS];
+
+  function automatic void save_model();
+    for (int n = 0; n < STOPS; n++) begin
+      saved_mask[n] = model_mask[n];
+      saved_floor[n] = model_floor[n];
+    end
+  endfunction
+
+  function automatic void check_saved(input string what);
+    for (int n = 0; n < STOPS; n++) begin
+      check(ring_mask[n] == saved_mask[n] && ring_floor[n] == saved_floor[n],
+            $sformatf("%s changed stop %0d to %h %h", what, n, ring_mask[n], ring_floor[n]));
+    end
+  endfunction
+
+  localparam logic [3:0][USERS-1:0] BROADCAST_MASKS = {4'h6, 4'hA, 4'h5, 4'hC};
+
+  initial begin : test
+    logic [31:0] header;
+    logic [31:0] value;
+    logic [31:0] old_floor;
+    logic [31:0] cut_data;
+    int          base[STOPS];
+    int          taken_cycle[4];
+
+    // Power-up reset of both domains
+    for (int n = 0; n < STOPS; n++) begin
+      model_reset(n);
+    end
+    cycles(8);
+    core_rst_n = 1'b1;
+    ring_rst_n = '1;
+    check(!stop_i_ready[0], "stop 0 ready in the first cycle after reset");
+    cycles(80);
+    check_ring_ports("reset values");
+    check_core_copies("reset values");
+    read_all();
+
+    // Example frame of the interface
+    step("broadcasts under every node address");
+    returned.delete();
+    broadcast(0, CFG_USERS, 32'h0000_0003, "broadcast 48000000");
+    check(returned.size() >= 2 && returned[0] == 32'h4800_0000 && returned[1] == 32'h0000_0003,
+          "frame 48000000 00000003 did not return as sent");
+
+    // Both settings under every node address
+    for (int node = 0; node < STOPS; node++) begin
+      value = {28'($urandom), BROADCAST_MASKS[node]};
+      broadcast(node, CFG_USERS, value, $sformatf("CFG_USERS broadcast for node %0d", node));
+      broadcast(node, CFG_NOISE_FLOOR, $urandom, $sformatf("CFG_NOISE_FLOOR broadcast for node %0d", node));
+    end
+
+    // STATUS and empty addresses
+    step("broadcasts to STATUS and empty addresses");
+    save_model();
+    for (int node = 0; node < STOPS; node++) begin
+      send_frame(frame_header(CMD_WRITE, node, STATUS, 1'b1), $urandom);
+      send_frame(frame_header(CMD_WRITE, node, 8'h03, 1'b1), $urandom);
+      send_frame(frame_header(CMD_WRITE, node, 8'hFF, 1'b1), $urandom);
+    end
+    wait_returned();
+    check_saved("broadcast to STATUS or an empty address");
+    settle("broadcast to STATUS or an empty address");
+    read_all();
+    read_all(8'h03, 1'b0);
+    read_all(8'hFF, 1'b0);
+
+    // Bit 27 on reads, responses and reserved commands
+    step("bit 27 on other commands");
+    for (int node = 0; node < STOPS; node++) begin
+      send_frame(frame_header(CMD_READ, node, CFG_USERS, 1'b1), $urandom);
+      send_frame(frame_header(CMD_READ, node, CFG_NOISE_FLOOR, 1'b1), $urandom);
+      send_frame(frame_header(CMD_READ, node, STATUS, 1'b1), $urandom);
+      send_frame(frame_header(CMD_RESPONSE, node, CFG_USERS, 1'b1), $urandom);
+      send_frame(frame_header(CMD_RESERVED, node, CFG_NOISE_FLOOR, 1'b1), $urandom);
+    end
+    wait_returned();
+    check_saved("bit 27 on a read, response or reserved command");
+
+    // Broadcast whose node address matches
+    step("broadcast for node 2 at stop 2");
+    returned.delete();
+    send_frame(32'h6800_0000, 32'h0000_0003);
+    wait_returned();
+    send_frame(32'h5000_0000, 32'h0000_0005);
+    wait_returned();
+    send_frame(32'hA000_0000, 32'h0000_0000);
+    wait_returned();
+    check(returned.size() == 6, $sformatf("%0d beats returned, expected 6", returned.size()));
+    if (returned.size() == 6) begin
+      check(returned[0] == 32'h6800_0000 && returned[1] == 32'h0000_0003,
+            $sformatf("broadcast for node 2 returned as %h %h", returned[0], returned[1]));
+      check(returned[2] == 32'hD000_0000 && returned[3] == 32'h0000_0005,
+            $sformatf("write for node 1 answered as %h %h", returned[2], returned[3]));
+      check(returned[4] == 32'hE000_0000 && returned[5] == 32'h0000_0003,
+            $sformatf("read of node 2 answered as %h %h", returned[4], returned[5]));
+    end
+
+    // Broadcast then read with no gap
+    returned.delete();
+    model_frame(32'h6800_0000, 32'h0000_0009, STOPS);
+    model_frame(32'hA000_0000, 32'h0000_0000, STOPS);
+    send_beat(32'h6800_0000);
+    taken_cycle[0] = source_cycle;
+    send_beat(32'h0000_0009);
+    taken_cycle[1] = source_cycle;
+    send_beat(32'hA000_0000);
+    taken_cycle[2] = source_cycle;
+    send_beat(32'h0000_0000);
+    taken_cycle[3] = source_cycle;
+    wait_returned();
+    check(taken_cycle[3] - taken_cycle[0] == 3, "broadcast and read were not taken back to back");
+    check(returned.size() == 4 && returned[2] == 32'hE000_0000 && returned[3] == 32'h0000_0009,
+          "read right after a broadcast did not return the new value");
+    check_ring_ports("broadcast then read");
+    settle("broadcast then read");
+
+    // Broadcast held in stop 1 by a stalled controller
+    // Four frames ahead of it fill stops 2 and 3, so stop 1's output is not
+    // ready during the stall.
+    step("broadcast under a controller stall");
+    save_model();
+    for (int n = 0; n < STOPS; n++) begin
+      base[n] = passed[n];
+    end
+    sink_ready = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      send_frame(frame_header(CMD_READ, 2 + k % 2, CFG_USERS, 1'b0), 32'h0);
+    end
+    header = frame_header(CMD_WRITE, 3, CFG_USERS, 1'b1);
+    value = 32'hFFFF_FFFC;
+    send_frame(header, value);
+    wait_passed(0, base[0] + 10);
+    for (int k = 0; k < STALL_CYCLES; k++) begin
+      check(!stop_o_ready[1] && stop_o_valid[1] && stop_o_data[1] == header, "broadcast not held at stop 1's output during the stall");
+      cycles(1);
+    end
+    check(passed[1] == base[1] + 8, "stop 1 sent on beats during the stall");
+    check(ring_mask[0] == 4'hC && ring_mask[1] == 4'hC, "stops 0 and 1 did not write during the stall");
+    check(ring_mask[2] == saved_mask[2] && ring_mask[3] == saved_mask[3], "stops 2 and 3 wrote before the frame reached them");
+    sink_ready = 1'b1;
+    wait_returned();
+    check_ring_ports("broadcast under a stall");
+    settle("broadcast under a stall");
+    read_all();
+
+    // Broadcast offered while stop 1 is in reset
+    step("broadcast against a reset of stop 1");
+    save_model();
+    ring_rst_n[1] = 1'b0;
+    cycles(3);
+    model_reset(1);
+    cycles(5);
+    header = frame_header(CMD_WRITE, 1, CFG_NOISE_FLOOR, 1'b1);
+    value = 32'h1357_9BDF;
+    send_frame(header, value);
+    cycles(20);
+    check(!stop_i_ready[1] && stop_o_valid[0] && stop_o_data[0] == header, "broadcast not waiting at stop 0 during the reset");
+    check(ring_floor[0] == value, "stop 0 did not take the broadcast before the wait");
+    check(ring_floor[1] == RESET_FLOOR && ring_mask[1] == RESET_MASK, "stop 1 not at its reset values");
+    check(ring_floor[2] == saved_floor[2] && ring_floor[3] == saved_floor[3], "stops 2 and 3 changed before the release");
+    check(core_mask[1] == saved_mask[1] && core_floor[1] == saved_floor[1], "core copy of stop 1 changed by its ring reset");
+    ring_rst_n[1] = 1'b1;
+    wait_returned();
+    check_ring_ports("broadcast after the release of stop 1");
+    settle("broadcast after the release of stop 1");
+    read_all();
+
+    // Broadcast inside stop 1 when its reset falls
+    step("broadcast lost in stop 1");
+    broadcast(2, CFG_USERS, 32'h9, "old values");
+    broadcast(2, CFG_NOISE_FLOOR, 32'h2468_ACE0, "old values");
+    old_floor = 32'h2468_ACE0;
+    for (int n = 0; n < STOPS; n++) begin
+      base[n] = passed[n];
+    end
+    sink_ready = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      send_frame(frame_header(CMD_READ, 2 + k % 2, CFG_NOISE_FLOOR, 1'b0), 32'h0);
+    end
+    value = 32'h0F1E_2D3C;
+    send_frame(frame_header(CMD_WRITE, 3, CFG_NOISE_FLOOR, 1'b1), value, 1);
+    wait_passed(0, base[0] + 10);
+    cycles(3);
+    check(passed[1] == base[1] + 8 && ring_floor[1] == value, "broadcast not inside stop 1 before its reset");
+    reset_ring(1, 8);
+    cycles(4);
+    sink_ready = 1'b1;
+    wait_returned();
+    cycles(100);
+    check(passed[3] == base[3] + 8, $sformatf("%0d beats returned, expected the 8 of the frames ahead", passed[3] - base[3]));
+    check(ring_floor[0] == value && ring_floor[1] == RESET_FLOOR && ring_floor[2] == old_floor && ring_floor[3] == old_floor,
+          "after a broadcast lost in stop 1");
+    check_ring_ports("broadcast lost in stop 1");
+    settle("broadcast lost in stop 1");
+    read_all();
+
+    // Frame cut between its beats
+    // The header reaches stop 2 and the data word is lost in stop 1, so stops
+    // 2 and 3 take the next header as the data word.
+    step("frame cut by a reset of stop 1");
+    for (int n = 0; n < STOPS; n++) begin
+      base[n] = passed[n];
+    end
+    sink_ready = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      send_frame(frame_header(CMD_READ, 3, CFG_USERS, 1'b0), 32'h0);
+    end
+    header = 32'h4800_0001;
+    cut_data = 32'h0000_0C0D;
+    for (int n = 0; n < STOPS; n++) begin
+      expected[n].push_back(header);
+    end
+    expected[0].push_back(cut_data);
+    model_write(0, CFG_NOISE_FLOOR, cut_data);
+    send_beat(header);
+    wait_passed(0, base[0] + 9);
+
+    // One beat taken by the controller lets the header into stop 2
+    sink_ready = 1'b1;
+    cycles(1);
+    sink_ready = 1'b0;
+    wait_passed(1, base[1] + 9);
+    send_beat(cut_data);
+    wait_passed(0, base[0] + 10);
+    cycles(3);
+    check(passed[1] == base[1] + 9 && ring_floor[1] == cut_data, "data word not inside stop 1 before its reset");
+    reset_ring(1, 8);
+    cycles(4);
+    sink_ready = 1'b1;
+    for (int n = 0; n < STOPS; n++) begin
+      expected[n].push_back(32'hA000_0000);
+      expected[n].push_back(32'h0000_0000);
+    end
+    model_write(2, CFG_NOISE_FLOOR, 32'hA000_0000);
+    model_write(3, CFG_NOISE_FLOOR, 32'hA000_0000);
+    send_beat(32'hA000_0000);
+    send_beat(32'h0000_0000);
+    wait_returned();
+    check(ring_floor[2] == 32'hA000_0000 && ring_floor[3] == 32'hA000_0000, "stops 2 and 3 not out of step after the cut");
+    check_ring_ports("frame cut by a reset");
+
+    // Reset of all four rings, with the ring empty
+    step("recovery by a reset of every ring");
+    ring_rst_n = '0;
+    cycles(8);
+    for (int n = 0; n < STOPS; n++) begin
+      model_reset(n);
+    end
+    ring_rst_n = '1;
+    cycles(80);
+    check_ring_ports("reset of every ring");
+    read_all();
+    for (int node = 0; node < STOPS; node++) begin
+      send_frame(frame_header(CMD_WRITE, node, CFG_USERS, 1'b0), 32'(node + 8));
+      send_frame(frame_header(CMD_WRITE, node, CFG_NOISE_FLOOR, 1'b0), $urandom);
+    end
+    wait_returned();
+    check_ring_ports("writes after the recovery");
+    settle("writes after the recovery");
+    read_all();
+    broadcast(1, CFG_USERS, 32'h7, "broadcast after the recovery");
+    broadcast(3, CFG_NOISE_FLOOR, $urandom, "broadcast after the recovery");
+
+    // Random traffic
+    step("random traffic");
+    sink_random = 1'b1;
+    for (int k = 0; k < 300; k++) begin
+      random_frame();
+    end
+    wait_returned();
+    sink_random = 1'b0;
+    sink_ready = 1'b1;
+    check_ring_ports("random traffic");
+    settle("random traffic");
+    read_all();
+
+    step("end");
+    $display("ring4_tb: %0d checks, %0d beats returned, %0d errors", checks, passed[STOPS-1], errors);
+    if (errors != 0) begin
+      $fatal(1, "BENCH FAIL");
+    end
+    $display("BENCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #2ms;
+    $fatal(1, "BENCH FAIL watchdog at %0t", $time);
+  end
+
+endmodule
