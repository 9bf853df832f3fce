// Settings and status crossings between ring_clk and core_clk.
// Each direction sends a held copy over and over with a four-phase request
// and acknowledge, both passed through two-flop synchronizers. The sender
// loads its bus only after it has seen the acknowledge low, and raises the
// request one cycle later. The receiver takes the bus when the synchronized
// request is high and its own acknowledge is still low.
module cfg_sync
  import pucch_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [USERS-1:0] ring_mask,
  input  logic [NV_W-1:0]  ring_floor,
  output logic [31:0]      ring_status,
  output logic             core_valid,
  output logic [USERS-1:0] core_mask,
  output logic [NV_W-1:0]  core_floor,
  input  logic [31:0]      core_status
);

  // Settings, ring side
  // The bus has no reset, so that a ring reset never changes it under a
  // capture that the core may still be making with an old request. After a
  // reset the sender waits until its acknowledge synchronizer shows the
  // real level again.
  logic                       settings_request;
  logic                       settings_loaded;
  logic                       settings_ack_ring;
  logic [USERS+NV_W-1:0]      settings_bus;
  logic                       settings_load;
  logic [1:0]                 settings_wait;

  assign settings_load = settings_wait == '0 && !settings_request && !settings_loaded && !settings_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settings_wait <= '1;
    end else if (settings_wait != '0) begin
      settings_wait <= settings_wait - 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settings_request <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      settings_loaded <= settings_load;
      if (settings_loaded) begin
        settings_request <= 1'b1;
      end else if (settings_ack_ring) begin
        settings_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && settings_load) begin
      settings_bus <= {ring_mask, ring_floor};
    end
  end

  // Settings, core side
  logic settings_request_core;
  logic settings_ack;

  sync_2ff u_settings_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (settings_request),
    .q   (settings_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settings_ack <= 1'b0;
      core_valid <= 1'b0;
      core_mask <= '0;
      core_floor <= '0;
    end else begin
      settings_ack <= settings_request_core;
      if (settings_request_core && !settings_ack) begin
        core_valid <= 1'b1;
        core_mask <= settings_bus[USERS+NV_W-1:NV_W];
        core_floor <= settings_bus[NV_W-1:0];
      end
    end
  end

  sync_2ff u_settings_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (settings_ack),
    .q   (settings_ack_ring)
  );

  // Status, core side
  // A core reset drops the request without a handshake, and the ring can
  // still hold the old request and its acknowledge for three ring cycles. The
  // sender keeps the bus and the request low for 64 core cycles after its
  // reset, so that both sides are back at zero before the next transfer.
  // Without the wait the two ends can fall into a loop in which the ring takes
  // every bus just after it changes.
  logic        status_request;
  logic        status_loaded;
  logic        status_ack_core;
  logic [31:0] status_bus;
  logic        status_load;
  logic [5:0]  status_wait;

  assign status_load = status_wait == '0 && !status_request && !status_loaded && !status_ack_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_wait <= '1;
    end else if (status_wait != '0) begin
      status_wait <= status_wait - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_request <= 1'b0;
      status_loaded <= 1'b0;
    end else begin
      status_loaded <= status_load;
      if (status_loaded) begin
        status_request <= 1'b1;
      end else if (status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && status_load) begin
      status_bus <= core_status;
    end
  end

  // Status, ring side
  logic status_request_ring;
  logic status_ack;

  sync_2ff u_status_request_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (status_request),
    .q   (status_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      ring_status <= '0;
    end else begin
      status_ack <= status_request_ring;
      if (status_request_ring && !status_ack) begin
        ring_status <= status_bus;
      end
    end
  end

  sync_2ff u_status_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (status_ack),
    .q   (status_ack_core)
  );

endmodule
