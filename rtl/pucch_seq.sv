// PRB sequencer.
// The oldest complete RE half and channel half are compared by sequence
// number. A mismatch drops the half that is behind, and a match starts a PRB
// once a reorder slot is free and the core holds a settings copy. A running
// PRB issues one RE every ISSUE_CYCLES cycles with a context snapshot taken
// at its start, and its banks are released ISSUE_CYCLES cycles after its last
// issue. The module also keeps the four STATUS counts.
module pucch_seq
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic [1:0]            re_bank_full,
  input  logic [1:0][SEQ_W-1:0] re_bank_seq,
  output logic [1:0]            re_bank_release,
  input  logic [1:0]            ce_bank_full,
  input  logic [1:0][SEQ_W-1:0] ce_bank_seq,
  input  logic [1:0][NV_W-1:0]  ce_bank_nv,
  output logic [1:0]            ce_bank_release,
  input  logic                  cfg_valid,
  input  logic [USERS-1:0]      cfg_mask,
  input  logic [NV_W-1:0]       cfg_floor,
  input  logic [1:0]            slot_free,
  output logic                  slot_claim,
  output logic                  slot_claim_id,
  output logic                  issue_valid,
  output re_ctx_t               issue_ctx,
  output logic                  issue_re_bank,
  output logic                  issue_ce_bank,
  input  logic                  re_frame_err,
  input  logic                  ce_frame_err,
  input  logic                  prb_sent,
  output logic [31:0]           status
);

  localparam int TIMER_W = $clog2(ISSUE_CYCLES);
  localparam logic [TIMER_W-1:0] TIMER_RELOAD = TIMER_W'(ISSUE_CYCLES - 1);

  // Oldest halves
  // A bank of a started PRB stays busy until one cycle after its release
  // pulse, when the ingest has cleared its full flag.
  logic       re_head;
  logic       ce_head;
  logic [1:0] re_busy;
  logic [1:0] ce_busy;

  // Pairing, registered
  // The comparison is one cycle old, so no decision is taken in the cycle
  // after a decision, when the heads have just moved. The loading of the
  // oldest channel half takes one more register stage and is picked up in
  // the cycle after the start.
  logic                  both_ready;
  logic                  seq_equal;
  logic                  re_behind;
  logic [SEQ_W-1:0]      head_seq;
  logic [NV_W-1:0]       head_nv;
  logic [NV_W-1:0]       head_floor;
  logic [NV_W-1:0]       head_loading;
  logic [USERS-1:0]      head_mask;
  logic                  head_cfg_valid;
  logic [1:0]            head_slot_free;
  logic                  decided;

  logic [SEQ_W-1:0] seq_difference;

  assign seq_difference = re_bank_seq[re_head] - ce_bank_seq[ce_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      both_ready <= 1'b0;
    end else begin
      both_ready <= re_bank_full[re_head] && !re_busy[re_head] && ce_bank_full[ce_head] && !ce_busy[ce_head];
    end
  end

  always_ff @(posedge clk) begin
    seq_equal <= seq_difference == '0;
    re_behind <= seq_difference[SEQ_W-1];
    head_seq <= re_bank_seq[re_head];
    head_nv <= ce_bank_nv[ce_head];
    head_floor <= cfg_floor;
    head_mask <= cfg_mask;
    head_loading <= (head_nv > head_floor) ? head_nv : head_floor;
  end

  // The settings are sampled together with their valid flag, so the first
  // PRB after a copy arrives never sees the copy's valid before its values.
  // A slot is claimed at most once per PRB, so its free flag may lag.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_cfg_valid <= 1'b0;
      head_slot_free <= '0;
    end else begin
      head_cfg_valid <= cfg_valid;
      head_slot_free <= slot_free;
    end
  end

  // Decisions
  logic running;
  logic starting;
  logic slot_next;
  logic start;
  logic drop_re;
  logic drop_ce;
  logic decide;

  // The cycle after a start is covered by decided, and running is set in the
  // cycle after that.
  assign decide = both_ready && !decided;
  assign drop_re = decide && !seq_equal && re_behind;
  assign drop_ce = decide && !seq_equal && !re_behind;
  assign start = decide && seq_equal && !running && head_slot_free[slot_next] && head_cfg_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided <= 1'b0;
      re_head <= 1'b0;
      ce_head <= 1'b0;
      slot_next <= 1'b0;
    end else begin
      decided <= start || drop_re || drop_ce;
      re_head <= re_head ^ (start || drop_re);
      ce_head <= ce_head ^ (start || drop_ce);
      slot_next <= slot_next ^ start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_claim <= 1'b0;
      slot_claim_id <= 1'b0;
    end else begin
      slot_claim <= start;
      slot_claim_id <= slot_next;
    end
  end

  // PRB snapshot
  logic             prb_re_bank;
  logic             prb_ce_bank;
  logic             prb_slot;
  logic [SEQ_W-1:0] prb_seq;
  logic [USERS-1:0] prb_mask;
  logic [NV_W-1:0]  prb_loading;

  always_ff @(posedge clk) begin
    if (start) begin
      prb_re_bank <= re_head;
      prb_ce_bank <= ce_head;
      prb_slot <= slot_next;
      prb_seq <= head_seq;
      prb_mask <= head_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      prb_loading <= head_loading;
    end
  end

  // Issue timing
  logic [TIMER_W-1:0] timer;
  logic [6:0]         re_index;
  logic [3:0]         symbol;
  logic [3:0]         subcarrier;
  logic               issue;
  logic               last_issue;

  assign issue = running && timer == '0;
  assign last_issue = issue && re_index == 7'(RE_PER_PRB - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else if (issue) begin
      timer <= TIMER_RELOAD;
    end else if (timer != '0) begin
      timer <= timer - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b0;
    end else begin
      starting <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      re_index <= '0;
      symbol <= '0;
      subcarrier <= '0;
    end else if (starting) begin
      running <= 1'b1;
      re_index <= '0;
      symbol <= '0;
      subcarrier <= '0;
    end else if (issue) begin
      running <= !last_issue;
      re_index <= re_index + 7'd1;
      if (subcarrier == 4'(SUBCARRIERS - 1)) begin
        subcarrier <= '0;
        symbol <= symbol + 4'd1;
      end else begin
        subcarrier <= subcarrier + 4'd1;
      end
    end
  end

  // Issue
  logic ctx_clk;

  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_mode),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    issue_ctx.seq <= prb_seq;
    issue_ctx.re_index <= re_index;
    issue_ctx.symbol <= symbol;
    issue_ctx.subcarrier <= subcarrier;
    issue_ctx.slot <= prb_slot;
    issue_ctx.mask <= prb_mask;
    issue_ctx.loading <= prb_loading;
    issue_ctx.last <= re_index == 7'(RE_PER_PRB - 1);
    issue_re_bank <= prb_re_bank;
    issue_ce_bank <= prb_ce_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  // Bank release
  // The timer runs out exactly ISSUE_CYCLES cycles after the last issue, when
  // the lanes have made every read of that RE.
  logic release_wait;
  logic release_re_bank;
  logic release_ce_bank;
  logic release_now;
  logic release_done;

  assign release_now = release_wait && timer == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_wait <= 1'b0;
    end else if (last_issue) begin
      release_wait <= 1'b1;
    end else if (release_now) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (last_issue) begin
      release_re_bank <= prb_re_bank;
      release_ce_bank <= prb_ce_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_bank_release <= '0;
      ce_bank_release <= '0;
      release_done <= 1'b0;
    end else begin
      re_bank_release <= '0;
      ce_bank_release <= '0;
      if (release_now) begin
        re_bank_release[release_re_bank] <= 1'b1;
        ce_bank_release[release_ce_bank] <= 1'b1;
      end
      if (drop_re) begin
        re_bank_release[re_head] <= 1'b1;
      end
      if (drop_ce) begin
        ce_bank_release[ce_head] <= 1'b1;
      end
      release_done <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      re_busy <= '0;
      ce_busy <= '0;
    end else begin
      if (start) begin
        re_busy[re_head] <= 1'b1;
        ce_busy[ce_head] <= 1'b1;
      end
      if (release_done) begin
        re_busy[release_re_bank] <= 1'b0;
        ce_busy[release_ce_bank] <= 1'b0;
      end
    end
  end

  // Status counts
  logic [7:0] pair_drops;
  logic [7:0] re_errors;
  logic [7:0] ce_errors;
  logic [7:0] prbs_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_drops <= '0;
      re_errors <= '0;
      ce_errors <= '0;
      prbs_sent <= '0;
    end else begin
      if ((drop_re || drop_ce) && pair_drops != 8'hFF) begin
        pair_drops <= pair_drops + 8'd1;
      end
      if (re_frame_err && re_errors != 8'hFF) begin
        re_errors <= re_errors + 8'd1;
      end
      if (ce_frame_err && ce_errors != 8'hFF) begin
        ce_errors <= ce_errors + 8'd1;
      end
      if (prb_sent) begin
        prbs_sent <= prbs_sent + 8'd1;
      end
    end
  end

  assign status = {prbs_sent, ce_errors, re_errors, pair_drops};

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  start_on_free_banks: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) start |-> !re_busy[re_head] && !ce_busy[ce_head]);
  start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) start |-> !starting);

endmodule
