// Pairing, issue and status bench for pucch_seq
module seq_tb;

  import pucch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic [1:0]            re_bank_full;
  logic [1:0][SEQ_W-1:0] re_bank_seq;
  logic [1:0]            re_bank_release;
  logic [1:0]            ce_bank_full;
  logic [1:0][SEQ_W-1:0] ce_bank_seq;
  logic [1:0][NV_W-1:0]  ce_bank_nv;
  logic [1:0]            ce_bank_release;
  logic                  cfg_valid;
  logic [USERS-1:0]      cfg_mask;
  logic [NV_W-1:0]       cfg_floor;
  logic [1:0]            slot_free;
  logic                  slot_claim;
  logic                  slot_claim_id;
  logic                  issue_valid;
  re_ctx_t               issue_ctx;
  logic                  issue_re_bank;
  logic                  issue_ce_bank;
  logic                  re_frame_err;
  logic                  ce_frame_err;
  logic                  prb_sent;
  logic [31:0]           status;

  pucch_seq u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .re_bank_full    (re_bank_full),
    .re_bank_seq     (re_bank_seq),
    .re_bank_release (re_bank_release),
    .ce_bank_full    (ce_bank_full),
    .ce_bank_seq     (ce_bank_seq),
    .ce_bank_nv      (ce_bank_nv),
    .ce_bank_release (ce_bank_release),
    .cfg_valid       (cfg_valid),
    .cfg_mask        (cfg_mask),
    .cfg_floor       (cfg_floor),
    .slot_free       (slot_free),
    .slot_claim      (slot_claim),
    .slot_claim_id   (slot_claim_id),
    .issue_valid     (issue_valid),
    .issue_ctx       (issue_ctx),
    .issue_re_bank   (issue_re_bank),
    .issue_ce_bank   (issue_ce_bank),
    .re_frame_err    (re_frame_err),
    .ce_frame_err    (ce_frame_err),
    .prb_sent        (prb_sent),
    .status          (status)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Cycle count, advanced at the falling edge so that every monitor at the
  // rising edge reads the same value
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  // Ingest models
  // Halves are queued by the test and fill the banks alternately, each bank
  // again only after its release, as the real ingests do.
  int        re_queue[$];
  int        ce_queue[$];
  logic [31:0] ce_nv_queue[$];
  int        re_filled = 0;
  int        ce_filled = 0;
  int        re_bank_of[$];
  int        ce_bank_of[$];
  logic      re_fill = 1'b0;
  logic      ce_fill = 1'b0;
  int        fill_delay_max = 4;
  int        re_delay = 0;
  int        ce_delay = 0;

  always @(posedge clk) begin
    if (rst) begin
      re_bank_full <= '0;
      ce_bank_full <= '0;
      re_fill <= 1'b0;
      ce_fill <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (re_bank_release[bank]) begin
          check(re_bank_full[bank], "release of an empty RE bank");
          re_bank_full[bank] <= 1'b0;
        end
        if (ce_bank_release[bank]) begin
          check(ce_bank_full[bank], "release of an empty channel bank");
          ce_bank_full[bank] <= 1'b0;
        end
      end
      if (re_delay > 0) begin
        re_delay--;
      end else if (re_queue.size() > 0 && !re_bank_full[re_fill]) begin
        re_bank_full[re_fill] <= 1'b1;
        re_bank_seq[re_fill] <= SEQ_W'(re_queue.pop_front());
        re_bank_of.push_back(int'(re_fill));
        re_fill <= !re_fill;
        re_delay = $urandom_range(fill_delay_max);
      end
      if (ce_delay > 0) begin
        ce_delay--;
      end else if (ce_queue.size() > 0 && !ce_bank_full[ce_fill]) begin
        ce_bank_full[ce_fill] <= 1'b1;
        ce_bank_seq[ce_fill] <= SEQ_W'(ce_queue.pop_front());
        ce_bank_nv[ce_fill] <= ce_nv_queue.pop_front();
        ce_bank_of.push_back(int'(ce_fill));
        ce_fill <= !ce_fill;
        ce_delay = $urandom_range(fill_delay_max);
      end
    end
  end

  // Pairing reference
  typedef struct {
    int          seq;
    int          re_ordinal;
    int          ce_ordinal;
    logic [31:0] nv;
  } pair_t;

  int          model_re[$];
  int          model_ce[$];
  logic [31:0] model_nv[$];
  int          model_re_ordinal = 0;
  int          model_ce_ordinal = 0;
  pair_t       expected_pairs[$];
  int          expected_drops = 0;

  task automatic add_halves(input int re_seqs[$], input int ce_seqs[$], input logic [31:0] ce_nvs[$]);
    logic [7:0] difference;
    pair_t pair;
    foreach (re_seqs[i]) begin
      re_queue.push_back(re_seqs[i]);
      model_re.push_back(re_seqs[i]);
    end
    foreach (ce_seqs[i]) begin
      ce_queue.push_back(ce_seqs[i]);
      ce_nv_queue.push_back(ce_nvs[i]);
      model_ce.push_back(ce_seqs[i]);
      model_nv.push_back(ce_nvs[i]);
    end
    while (model_re.size() > 0 && model_ce.size() > 0) begin
      difference = 8'(model_re[0] - model_ce[0]);
      if (difference == 0) begin
        pair.seq = model_re[0];
        pair.re_ordinal = model_re_ordinal;
        pair.ce_ordinal = model_ce_ordinal;
        pair.nv = model_nv[0];
        expected_pairs.push_back(pair);
        void'(model_re.pop_front());
        void'(model_ce.pop_front());
        void'(model_nv.pop_front());
        model_re_ordinal++;
        model_ce_ordinal++;
      end else if (difference[7]) begin
        void'(model_re.pop_front());
        model_re_ordinal++;
        expected_drops++;
      end else begin
        void'(model_ce.pop_front());
        void'(model_nv.pop_front());
        model_ce_ordinal++;
        expected_drops++;
      end
    end
  endtask

  // Reorder slot model
  int slot_hold = 0;
  int claims = 0;

  always @(posedge clk) begin
    if (rst) begin
      slot_free <= 2'b11;
    end else if (slot_claim) begin
      check(slot_free[slot_claim_id], "claim of a busy slot");
      check(slot_claim_id == 1'(claims), "slots not claimed alternately");
      claims++;
      slot_free[slot_claim_id] <= 1'b0;
    end
  end

  // Issue monitor
  bit    back_to_back = 0;
  int    back_to_back_first = 0;
  int    issues = 0;
  int    last_issue_cycle = -1000;
  int    prb_issues = 0;
  pair_t current;
  int    started = 0;
  logic [NV_W-1:0] current_loading;
  logic [USERS-1:0] current_mask;
  int    release_due[$];
  int    release_re[$];
  int    release_ce[$];

  always @(posedge clk) begin
    if (!rst && issue_valid) begin
      check(cycle - last_issue_cycle >= ISSUE_CYCLES, $sformatf("issues %0d cycles apart", cycle - last_issue_cycle));
      if (issue_ctx.re_index == 0 && back_to_back && started > back_to_back_first) begin
        check(cycle - last_issue_cycle == ISSUE_CYCLES, $sformatf("gap of %0d cycles between back-to-back PRBs", cycle - last_issue_cycle));
      end
      if (issue_ctx.re_index == 0) begin
        check(expected_pairs.size() > 0, "PRB started without an expected pair");
        current = expected_pairs.pop_front();
        current_loading = (current.nv > cfg_floor) ? current.nv : cfg_floor;
        current_mask = cfg_mask;
        check(claims == started + 1, "first issue without a slot claim");
        started++;
      end else begin
        check(cycle - last_issue_cycle == ISSUE_CYCLES, $sformatf("issues inside a PRB %0d cycles apart", cycle - last_issue_cycle));
      end
      check(issue_ctx.seq == SEQ_W'(current.seq), $sformatf("issue sequence %0d, expected %0d", issue_ctx.seq, current.seq));
      check(issue_ctx.loading == current_loading, $sformatf("loading %0d, expected %0d (idx %0d)", issue_ctx.loading, current_loading, issue_ctx.re_index));
      check(issue_ctx.mask == current_mask, "mask differs from the snapshot");
      check(issue_ctx.slot == 1'((started - 1) % 2), "slot differs from the claim");
      check(int'(issue_ctx.re_index) == prb_issues, $sformatf("RE index %0d, expected %0d", issue_ctx.re_index, prb_issues));
      check(int'(issue_ctx.symbol) == prb_issues / SUBCARRIERS, "symbol index");
      check(int'(issue_ctx.subcarrier) == prb_issues % SUBCARRIERS, "subcarrier index");
      check(issue_ctx.last == (prb_issues == RE_PER_PRB - 1), "last flag");
      check(int'(issue_re_bank) == re_bank_of[current.re_ordinal], "RE bank of the pair");
      check(int'(issue_ce_bank) == ce_bank_of[current.ce_ordinal], "channel bank of the pair");
      check(re_bank_full[issue_re_bank] && ce_bank_full[issue_ce_bank], "issue from a bank that is not full");
      last_issue_cycle = cycle;
      issues++;
      prb_issues++;
      if (prb_issues == RE_PER_PRB) begin
        prb_issues = 0;
        release_due.push_back(cycle + ISSUE_CYCLES);
        release_re.push_back(int'(issue_re_bank));
        release_ce.push_back(int'(issue_ce_bank));
      end
    end
  end

  // Release timing and drops
  int releases = 0;
  int drop_releases = 0;

  always @(posedge clk) begin
    if (!rst && (re_bank_release != 0 || ce_bank_release != 0)) begin
      drop_releases += $countones({re_bank_release, ce_bank_release});
      if (release_due.size() > 0 && release_due[0] == cycle) begin
        check(re_bank_release[release_re[0]] && ce_bank_release[release_ce[0]], "release of the wrong banks");
        void'(release_due.pop_front());
        void'(release_re.pop_front());
        void'(release_ce.pop_front());
        releases++;
        drop_releases -= 2;
      end
    end
    if (!rst && release_due.size() > 0) begin
      check(release_due[0] >= cycle, "bank release late");
    end
  end

  // Slots come back some time after their PRB's last issue
  always @(posedge clk) begin
    if (!rst && slot_hold == 0 && issue_valid && issue_ctx.last) begin
      fork
        begin
          automatic logic slot = issue_ctx.slot;
          repeat ($urandom_range(3 * ISSUE_CYCLES)) @(posedge clk);
          slot_free[slot] <= 1'b1;
        end
      join_none
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4 * ISSUE_CYCLES) begin
      @(negedge clk);
      if (u_dut.running || issue_valid || re_queue.size() > 0 || ce_queue.size() > 0 || release_due.size() > 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic pulse_errors(input int re_count, input int ce_count, input int sent_count);
    int most;
    most = re_count > ce_count ? re_count : ce_count;
    most = most > sent_count ? most : sent_count;
    for (int n = 0; n < most; n++) begin
      @(negedge clk);
      re_frame_err = n < re_count;
      ce_frame_err = n < ce_count;
      prb_sent = n < sent_count;
    end
    @(negedge clk);
    re_frame_err = 1'b0;
    ce_frame_err = 1'b0;
    prb_sent = 1'b0;
  endtask

  int re_list[$];
  int ce_list[$];
  logic [31:0] nv_list[$];

  initial begin
    cfg_valid = 1'b0;
    cfg_mask = 4'hF;
    cfg_floor = '0;
    re_frame_err = 1'b0;
    ce_frame_err = 1'b0;
    prb_sent = 1'b0;
    re_bank_seq = '0;
    ce_bank_seq = '0;
    ce_bank_nv = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // No start before a settings copy
    add_halves('{3}, '{3}, '{32'd500});
    repeat (200) @(negedge clk);
    check(claims == 0 && issues == 0, "PRB started without a settings copy");
    cfg_mask = 4'h5;
    cfg_floor = 32'd1000;
    cfg_valid = 1'b1;
    wait_idle();
    check(started == 1, "first PRB did not run");

    // Matching halves back to back run without a gap
    cfg_mask = 4'hB;
    cfg_floor = 32'd10;
    back_to_back = 1;
    back_to_back_first = started;
    add_halves('{4, 5, 6}, '{4, 5, 6}, '{32'd7, 32'hFFFF_0000, 32'd10});
    wait_idle();
    back_to_back = 0;
    check(started == 4, "back-to-back PRBs did not all run");

    // Channel half behind, RE half behind
    add_halves('{8, 9, 12}, '{7, 9, 10, 11, 12}, '{32'd1, 32'd2, 32'd3, 32'd4, 32'd5});
    wait_idle();
    check(started == 6, "PRBs after drops");

    // A skip across the sequence wrap
    add_halves('{250, 251, 252, 253, 254, 255, 0, 1, 2}, '{250, 253, 1, 2}, '{32'd1, 32'd2, 32'd3, 32'd4});
    wait_idle();
    check(started == 10, "PRBs across the wrap");

    // Halves that arrive far apart in time still pair
    add_halves('{20}, '{}, '{});
    repeat (3 * ISSUE_CYCLES) @(negedge clk);
    add_halves('{}, '{20}, '{32'd77});
    wait_idle();
    check(started == 11, "PRB with a late channel half");

    // A start waits for a free reorder slot
    slot_hold = 1;
    add_halves('{21, 22, 23}, '{21, 22, 23}, '{32'd0, 32'd0, 32'd0});
    while (started < 13) begin
      @(negedge clk);
    end
    repeat (RE_PER_PRB * ISSUE_CYCLES + 10 * ISSUE_CYCLES) @(negedge clk);
    check(started == 13, "PRB started without a free slot");
    slot_free = 2'b11;
    slot_hold = 0;
    wait_idle();
    check(started == 14, "PRB after the slot came back");

    // Many drops saturate the count
    re_list.delete();
    ce_list.delete();
    nv_list.delete();
    for (int n = 0; n < 140; n++) begin
      re_list.push_back(30 + 2 * n);
      ce_list.push_back(31 + 2 * n);
      nv_list.push_back(32'd0);
    end
    fill_delay_max = 0;
    add_halves(re_list, ce_list, nv_list);
    wait_idle();
    check(expected_drops > 255, "drop case too short");
    check(status[7:0] == 8'd255, $sformatf("pair drops %0d, expected 255", status[7:0]));
    check(expected_pairs.size() == 0, "expected PRBs never ran");
    check(releases == started, "a PRB's banks were never released");
    check(drop_releases == expected_drops, $sformatf("%0d drop releases, expected %0d", drop_releases, expected_drops));

    // Error counts saturate, the PRB count wraps
    pulse_errors(300, 10, 260);
    check(status[15:8] == 8'd255, "RE framing errors do not stop at 255");
    check(status[23:16] == 8'd10, "channel framing errors");
    check(status[31:24] == 8'd4, "PRB count does not wrap");

    // Core reset clears the counts
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(status == 32'd0, "status not cleared by reset");

    if (errors != 0) begin
      $fatal(1, "FAIL seq_tb with %0d errors", errors);
    end
    $display("PASS seq_tb ISSUE_CYCLES=%0d, %0d PRBs, %0d drops", ISSUE_CYCLES, started, expected_drops);
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL seq_tb timeout");
  end

endmodule
