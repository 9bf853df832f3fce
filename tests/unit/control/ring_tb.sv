// Frame bench for ring_node
module ring_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [1:0]  node_id = 2'd2;
  logic        i_valid;
  logic [31:0] i_data;
  logic        i_ready;
  logic        o_valid;
  logic [31:0] o_data;
  logic        o_ready;
  logic [3:0]  cfg_mask;
  logic [31:0] cfg_floor;
  logic [31:0] status;

  ring_node u_dut (
    .clk       (clk),
    .rst       (rst),
    .node_id   (node_id),
    .i_valid   (i_valid),
    .i_data    (i_data),
    .i_ready   (i_ready),
    .o_valid   (o_valid),
    .o_data    (o_data),
    .o_ready   (o_ready),
    .cfg_mask  (cfg_mask),
    .cfg_floor (cfg_floor),
    .status    (status)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Register model
  logic [3:0]  model_mask = 4'hF;
  logic [31:0] model_floor = 32'h0;
  logic [31:0] expected[$];

  function automatic logic [31:0] header(input logic [1:0] command, input logic [1:0] node, input logic [19:0] reserved, input logic [7:0] address);
    return {command, node, reserved, address};
  endfunction

  // Expected output of one frame, applied to the model in ring order
  task automatic model_frame(input logic [31:0] head, input logic [31:0] data);
    logic [7:0] address;
    logic [31:0] value;
    address = head[7:0];
    if ((head[31:30] == 2'b01 || head[31:30] == 2'b10) && head[29:28] == node_id) begin
      if (head[31:30] == 2'b01) begin
        if (address == 8'h00) begin
          model_mask = data[3:0];
        end
        if (address == 8'h01) begin
          model_floor = data;
        end
      end
      case (address)
        8'h00: value = {28'd0, model_mask};
        8'h01: value = model_floor;
        8'h02: value = status;
        default: value = 32'd0;
      endcase
      expected.push_back({2'b11, head[29:0]});
      expected.push_back(value);
    end else begin
      expected.push_back(head);
      expected.push_back(data);
    end
  endtask

  // Source, driven at the falling edge where the registered ready is stable
  int gap_percent = 30;

  task automatic send_beat(input logic [31:0] data);
    bit taken;
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    i_data = data;
    i_valid = 1'b1;
    do begin
      taken = i_ready;
      @(negedge clk);
    end while (!taken);
    i_valid = 1'b0;
  endtask

  task automatic send_frame(input logic [31:0] head, input logic [31:0] data);
    model_frame(head, data);
    send_beat(head);
    send_beat(data);
  endtask

  // Sink
  int stall_percent = 30;
  int received = 0;

  always @(negedge clk) begin
    o_ready = $urandom_range(99) >= stall_percent;
  end

  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        rst_before = 1'b0;

  // The synchronous reset clears the output at its first edge
  always @(posedge clk) begin
    rst_before <= rst;
    if (rst) begin
      check(!o_valid || !rst_before, "output valid in reset");
      held_valid <= 1'b0;
    end else begin
      if (held_valid) begin
        check(o_valid && o_data == held_data, "output changed before it was taken");
      end
      held_valid <= o_valid && !o_ready;
      held_data <= o_data;
      if (o_valid && o_ready) begin
        if (expected.size() == 0) begin
          check(0, $sformatf("unexpected beat %h", o_data));
        end else begin
          check(o_data == expected[0], $sformatf("beat %h, expected %h", o_data, expected[0]));
          void'(expected.pop_front());
        end
        received++;
      end
    end
  end

  task automatic drain();
    int count;
    count = 0;
    while (expected.size() > 0 && count < 1000) begin
      @(negedge clk);
      count++;
    end
    check(expected.size() == 0, "beats missing at the output");
  endtask

  task automatic random_frame();
    logic [1:0] command;
    logic [1:0] node;
    logic [7:0] address;
    command = 2'($urandom_range(3));
    node = ($urandom_range(1) == 1) ? node_id : 2'($urandom_range(3));
    address = ($urandom_range(3) == 0) ? 8'($urandom()) : 8'($urandom_range(3));
    send_frame(header(command, node, 20'($urandom()), address), $urandom());
  endtask

  int latency_start;

  initial begin
    i_valid = 1'b0;
    i_data = '0;
    status = 32'hA1B2_C3D4;

    // Ready and output stay low in reset
    repeat (4) begin
      @(negedge clk);
      check(!i_ready && !o_valid, "ready or valid in reset");
    end
    check(cfg_mask == 4'hF && cfg_floor == 32'h0, "register reset values");

    // Access in the first cycle after reset
    rst = 1'b0;
    stall_percent = 0;
    gap_percent = 0;
    check(!i_ready, "ready in the first cycle after reset");
    send_frame(header(2'b10, node_id, 20'h12345, 8'h00), 32'hFFFF_FFFF);
    drain();

    // Writes and reads of every register
    send_frame(header(2'b01, node_id, 20'h0, 8'h00), 32'hFFFF_FFF6);
    send_frame(header(2'b10, node_id, 20'h0, 8'h00), 32'h0);
    send_frame(header(2'b01, node_id, 20'h0, 8'h01), 32'h8000_0001);
    send_frame(header(2'b10, node_id, 20'h0, 8'h01), 32'h0);
    send_frame(header(2'b01, node_id, 20'h0, 8'h02), 32'h5555_5555);
    send_frame(header(2'b10, node_id, 20'h0, 8'h02), 32'h0);
    send_frame(header(2'b01, node_id, 20'h0, 8'h07), 32'h5555_5555);
    send_frame(header(2'b10, node_id, 20'h0, 8'h07), 32'h1234_5678);
    drain();
    check(cfg_mask == 4'h6, "mask after write");
    check(cfg_floor == 32'h8000_0001, "floor after write");

    // Frames that pass unchanged
    send_frame(header(2'b01, 2'd1, 20'hABCDE, 8'h00), 32'h0);
    send_frame(header(2'b10, 2'd3, 20'h0, 8'h01), 32'h0);
    send_frame(header(2'b11, node_id, 20'h0, 8'h00), 32'hDEAD_BEEF);
    send_frame(header(2'b00, node_id, 20'h0, 8'h00), 32'hCAFE_F00D);
    drain();
    check(cfg_mask == 4'h6, "mask changed by a frame for another node");

    // Latency through the stop
    @(negedge clk);
    latency_start = $time;
    model_frame(header(2'b11, 2'd0, 20'h0, 8'h00), 32'h0);
    send_beat(header(2'b11, 2'd0, 20'h0, 8'h00));
    while (!o_valid) begin
      @(negedge clk);
    end
    check(($time - latency_start) / 10 == 2, $sformatf("latency %0d cycles", ($time - latency_start) / 10));
    send_beat(32'h0);
    drain();

    // Random traffic with stalls on both sides
    stall_percent = 40;
    gap_percent = 30;
    for (int n = 0; n < 400; n++) begin
      if (n == 200) begin
        drain();
        status = 32'h0102_0304;
      end
      random_frame();
    end
    drain();
    check(cfg_mask == model_mask && cfg_floor == model_floor, "registers differ from the model");

    // Reset in mid-traffic
    // The frame inside the stop is lost. The bench drops its expectations and
    // the sink is held ready, so the stop is empty when the reset ends.
    stall_percent = 100;
    fork
      begin
        for (int n = 0; n < 10; n++) begin
          random_frame();
        end
      end
      begin
        repeat (12) @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    i_valid = 1'b0;
    @(negedge clk);
    expected.delete();
    repeat (4) begin
      @(negedge clk);
      check(!i_ready && !o_valid, "ready or valid in reset");
    end
    model_mask = 4'hF;
    model_floor = 32'h0;
    rst = 1'b0;
    stall_percent = 20;
    check(!i_ready, "ready in the first cycle after reset");
    send_frame(header(2'b10, node_id, 20'h0, 8'h00), 32'h0);
    send_frame(header(2'b10, node_id, 20'h0, 8'h01), 32'h0);
    send_frame(header(2'b01, node_id, 20'h0, 8'h01), 32'h0000_0042);
    drain();
    check(cfg_mask == 4'hF && cfg_floor == 32'h42, "registers after reset and write");

    if (errors != 0) begin
      $fatal(1, "FAIL ring_tb with %0d errors", errors);
    end
    $display("PASS ring_tb, %0d beats", received);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL ring_tb timeout");
  end

endmodule
