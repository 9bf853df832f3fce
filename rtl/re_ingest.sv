// RE stream ingest.
// Each accepted beat is checked against the PRB framing rules and written
// into the RE bank being filled, low half first and high half in the next
// cycle, so tready is high at most every second cycle inside a PRB. A bank
// is reported full one cycle after its last word reaches the RAM, and stays
// full until the sequencer releases it. Outside a PRB the ready follows the
// state of the next bank, so a sop beat never finds both banks taken.
module re_ingest
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0]          s_tdata,
  input  logic [8:0]            s_tuser,
  input  logic                  s_tvalid,
  input  logic                  s_tlast,
  output logic                  s_tready,
  output logic                  wr_en,
  output logic                  wr_bank,
  output logic [7:0]            wr_addr,
  output logic [127:0]          wr_data,
  output logic [1:0]            bank_full,
  output logic [1:0][SEQ_W-1:0] bank_seq,
  input  logic [1:0]            bank_release,
  output logic                  frame_err
);

  localparam logic [6:0] LAST_BEAT = 7'(RE_PER_PRB - 1);

  logic       ready;
  logic       in_prb;
  logic [6:0] beat_count;
  logic       fill_bank;
  logic       high_pending;
  logic       finish_pending;
  logic       finish;
  logic       error_owed;
  logic [127:0] high_half;

  // Beat classification
  logic accept;
  logic sop;
  logic start;
  logic next_beat;
  logic final_beat;
  logic early_last;
  logic missing_last;
  logic restart;
  logic complete;
  logic write_low;

  assign accept = s_tvalid && ready;
  assign sop = s_tuser[0];
  assign start = accept && sop;
  assign next_beat = accept && !sop && in_prb;
  assign final_beat = next_beat && beat_count == LAST_BEAT;
  assign early_last = s_tlast && (start || (next_beat && beat_count != LAST_BEAT));
  assign missing_last = final_beat && !s_tlast;
  assign restart = start && in_prb;
  assign complete = final_beat && s_tlast;
  assign write_low = start || next_beat;

  // Next framing state
  logic in_prb_next;
  logic fill_bank_next;

  always_comb begin
    in_prb_next = in_prb;
    if (start) begin
      in_prb_next = !s_tlast;
    end else if (next_beat) begin
      in_prb_next = !s_tlast && beat_count != LAST_BEAT;
    end
  end

  assign fill_bank_next = fill_bank ^ complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_prb <= 1'b0;
      beat_count <= '0;
      fill_bank <= 1'b0;
    end else begin
      in_prb <= in_prb_next;
      fill_bank <= fill_bank_next;
      if (start) begin
        beat_count <= 7'd1;
      end else if (next_beat) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // Ready
  // The ready after a written beat is low for the high half. Otherwise it is
  // high inside a PRB, and outside one only while the next bank is free.
  // A beat is accepted only while its bank is free, so the input side of
  // this needs no bank lookup.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= !sop && !in_prb;
    end else begin
      ready <= in_prb || !bank_full[fill_bank];
    end
  end

  assign s_tready = ready;

  // RAM write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      high_pending <= 1'b0;
      finish_pending <= 1'b0;
      finish <= 1'b0;
    end else begin
      wr_en <= write_low || high_pending;
      high_pending <= write_low;
      finish_pending <= complete;
      finish <= finish_pending;
    end
  end

  // The beat registers load in every cycle but the high-half one, so that
  // the stream inputs reach them without passing the handshake logic.
  always_ff @(posedge clk) begin
    if (!high_pending) begin
      high_half <= s_tdata[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (high_pending) begin
      wr_data <= high_half;
      wr_addr <= {wr_addr[7:1], 1'b1};
    end else begin
      wr_data <= s_tdata[127:0];
      wr_addr <= sop ? 8'd0 : {beat_count, 1'b0};
      wr_bank <= fill_bank;
    end
  end

  // Bank state
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (finish && wr_bank == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (bank_release[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  // The sop beat's fields reach the bank one cycle later through a register
  logic             started;
  logic [SEQ_W-1:0] start_seq;

  always_ff @(posedge clk) begin
    start_seq <= s_tuser[8:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      bank_seq <= '0;
    end else begin
      started <= start;
      if (started) begin
        bank_seq[fill_bank] <= start_seq;
      end
    end
  end

  // Framing errors
  // The three cases are registered first and counted in the next cycle. A
  // sop beat inside a PRB that also carries tlast is two errors, so one pulse
  // can be owed to the cycle after.
  logic       restart_seen;
  logic       early_seen;
  logic       missing_seen;
  logic [1:0] error_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= 1'b0;
      early_seen <= 1'b0;
      missing_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
      early_seen <= early_last;
      missing_seen <= missing_last;
    end
  end

  assign error_total = 2'(restart_seen) + 2'(early_seen) + 2'(missing_seen) + 2'(error_owed);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err <= 1'b0;
      error_owed <= 1'b0;
    end else begin
      frame_err <= error_total != 2'd0;
      error_owed <= error_total[1];
    end
  end

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  error_backlog: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) error_total != 2'd3);
  release_of_full_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (bank_release & ~bank_full) == 2'b00);

endmodule
