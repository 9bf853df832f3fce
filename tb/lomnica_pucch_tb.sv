// Top-level testbench of lomnica_pucch against the vector sets in tests/cases
module lomnica_pucch_tb;

`ifndef PUCCH_ISSUE_CYCLES
`define PUCCH_ISSUE_CYCLES 96
`endif

  localparam int ISSUE_CYCLES = `PUCCH_ISSUE_CYCLES;
  localparam int PRB_CYCLES = 120 * ISSUE_CYCLES;

  // Stream geometry
  localparam int MAX_PRBS = 16;
  localparam int RE_BEATS = 120;
  localparam int CE_BEATS = 192;
  localparam int OUT_BEATS = 120;
  localparam int RE = 0;
  localparam int CE = 1;

  // Register ring
  localparam logic [7:0] CFG_USERS = 8'h00;
  localparam logic [7:0] CFG_NOISE_FLOOR = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [31:0] CFG_USERS_RESET = 32'h0000_000f;
  localparam logic [31:0] CFG_NOISE_FLOOR_RESET = 32'h0000_0000;
  localparam logic [1:0] CMD_RESERVED = 2'b00;
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;
  localparam int SETTINGS_RING_CYCLES = 64;

  // Resets
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // The pin reaches the logic through a two-flop synchronizer and then a
  // registered ready, so ready may still be high on three edges after it falls.
  localparam int RESET_ENTRY_EDGES = 3;
  // The pin rises just after an edge, so the first whole cycle after it ends
  // on the second edge that sees it high. At least one synchronizer flop and
  // the registered ready keep ready low on both of these edges.
  localparam int RESET_EXIT_EDGES = 2;
  // An access offered when a reset ends must be taken within this many cycles.
  localparam int RESET_EXIT_CYCLES = 16;

  localparam realtime NS = 1ns;
  localparam int NEVER = 1 << 30;
  localparam int ANY_SLOT = -NEVER;
  localparam int RING_IDS = 1024;
  localparam int MAX_ERRORS = 20;

  // Pins
  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] re_tdata;
  logic [8:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  wire          re_tready;
  logic [255:0] ce_tdata;
  logic [40:0]  ce_tuser;
  logic         ce_tvalid;
  logic         ce_tlast;
  wire          ce_tready;
  wire  [127:0] out_tdata;
  wire  [16:0]  out_tuser;
  wire          out_tvalid;
  wire          out_tlast;
  logic         out_tready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_i_valid;
  logic [31:0]  ring_i_data;
  wire          ring_i_ready;
  wire          ring_o_valid;
  wire  [31:0]  ring_o_data;
  logic         ring_o_ready;
  logic [1:0]   ring_node_id;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  lomnica_pucch dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_tdata     (re_tdata),
    .re_tuser     (re_tuser),
    .re_tvalid    (re_tvalid),
    .re_tlast     (re_tlast),
    .re_tready    (re_tready),
    .ce_tdata     (ce_tdata),
    .ce_tuser     (ce_tuser),
    .ce_tvalid    (ce_tvalid),
    .ce_tlast     (ce_tlast),
    .ce_tready    (ce_tready),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tready   (out_tready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_i_ready (ring_i_ready),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data),
    .ring_o_ready (ring_o_ready),
    .ring_node_id (ring_node_id),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  string test_name;
  string set_name;
  int    seed;
  real   core_period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  int    errors;
  longint core_cycle;
  longint watchdog_cycles;

  // Vector set
  logic [31:0]  count_mem [0:0];
  logic [79:0]  meta_mem [0:MAX_PRBS-1];
  logic [255:0] re_mem [0:MAX_PRBS*RE_BEATS-1];
  logic [255:0] ce_mem [0:MAX_PRBS*CE_BEATS-1];
  logic [127:0] out_mem [0:MAX_PRBS*OUT_BEATS-1];
  int prb_count;
  int first_seq;

  function automatic logic [3:0] record_mask(int record);
    return meta_mem[record][71:68];
  endfunction

  function automatic logic [31:0] record_floor(int record);
    return meta_mem[record][63:32];
  endfunction

  function automatic logic [31:0] record_noise(int record);
    return meta_mem[record][31:0];
  endfunction

  function automatic int slot_record(int slot);
    return slot % prb_count;
  endfunction

  function automatic int slot_seq(int slot);
    return (first_seq + slot) & 255;
  endfunction

  // Errors and the verdict
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at core cycle %0d: %s", core_cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      end_run();
    end
  endtask

  // The time step goes on after $finish, so the verdict is printed once
  bit verdict_given;

  task automatic end_run();
    if (verdict_given) begin
      return;
    end
    verdict_given = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Clocks

  // Edges are placed on absolute times, so the period holds on average at
  // any time precision
  task automatic core_clock_source();
    real next_edge_ns;
    next_edge_ns = $realtime / NS;
    forever begin
      next_edge_ns += core_period_ns / 2.0;
      #((next_edge_ns - $realtime / NS) * NS);
      core_clk = ~core_clk;
    end
  endtask

  task automatic ring_clock_source();
    real next_edge_ns;
    next_edge_ns = $realtime / NS + ring_phase_ns;
    forever begin
      #((next_edge_ns - $realtime / NS) * NS);
      ring_clk = ~ring_clk;
      next_edge_ns += ring_period_ns / 2.0;
    end
  endtask

  // Stream drivers

  // One item is one PRB as sent, or a run of beats outside any PRB
  typedef struct packed {
    int slot;
    int record;
    int seq;
    int beats;
    int last_at;
    bit sop;
    bit hold_last;
  } item_t;

  item_t re_queue[$];
  item_t ce_queue[$];
  item_t stream_item [2];
  bit    stream_busy [2];
  int    stream_beat [2];
  int    stream_gap [2];
  int    stream_start [2];
  int    stream_release [2];
  int    gap_percent [2];
  int    gap_max [2];
  int    long_gap_per_mille [2];
  int    long_gap_max [2];
  bit    scramble [2];

  function automatic int queue_size(int stream);
    return stream == RE ? re_queue.size() : ce_queue.size();
  endfunction

  function automatic item_t queue_front(int stream);
    if (stream == RE) begin
      return re_queue[0];
    end
    return ce_queue[0];
  endfunction

  // Written out, because a simulator may evaluate both arms of ?:
  function automatic item_t queue_pop(int stream);
    if (stream == RE) begin
      return re_queue.pop_front();
    end
    return ce_queue.pop_front();
  endfunction

  function automatic void queue_push(int stream, item_t item);
    if (stream == RE) begin
      re_queue.push_back(item);
    end else begin
      ce_queue.push_back(item);
    end
  endfunction

  function automatic item_t prb_item(int stream, int slot);
    item_t item;
    item.slot = slot;
    item.record = slot_record(slot);
    item.seq = slot_seq(slot);
    item.beats = stream == RE ? RE_BEATS : CE_BEATS;
    item.last_at = item.beats - 1;
    item.sop = 1'b1;
    item.hold_last = 1'b1;
    return item;
  endfunction

  function automatic void push_prb(int slot);
    queue_push(RE, prb_item(RE, slot));
    queue_push(CE, prb_item(CE, slot));
  endfunction

  // A PRB cut short or run long: beats sent, and the beat with tlast (-1 for none)
  function automatic void push_broken(int stream, int slot, int beats, int last_at);
    item_t item;
    item = prb_item(stream, slot);
    item.beats = beats;
    item.last_at = last_at;
    queue_push(stream, item);
  endfunction

  // Beats without sop, which the ingest must discard without counting
  function automatic void push_stray(int stream, int slot, int beats, bit with_last);
    item_t item;
    item = prb_item(stream, slot);
    item.beats = beats;
    item.last_at = with_last ? beats - 1 : -1;
    item.sop = 1'b0;
    item.hold_last = 1'b0;
    queue_push(stream, item);
  endfunction

  function automatic bit stream_idle(int stream);
    return !stream_busy[stream] && queue_size(stream) == 0;
  endfunction

  // Every item of the stream with a slot below this one has been sent
  function automatic bit stream_clear_before(int stream, int slot);
    item_t item;
    if (stream_busy[stream] && stream_item[stream].slot < slot) begin
      return 1'b0;
    end
    if (queue_size(stream) > 0) begin
      item = queue_front(stream);
      if (item.slot < slot) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_idle(int stream);
    if (stream == RE) begin
      re_tvalid <= 1'b0;
      if (scramble[RE]) begin
        re_tdata <= random_wide();
        re_tuser <= 9'($urandom);
        re_tlast <= 1'($urandom);
      end
    end else begin
      ce_tvalid <= 1'b0;
      if (scramble[CE]) begin
        ce_tdata <= random_wide();
        ce_tuser <= {$urandom, 9'($urandom)};
        ce_tlast <= 1'($urandom);
      end
    end
  endtask

  task automatic drive_beat(int stream);
    item_t item;
    int beat;
    bit sop;
    logic [7:0] seq;
    logic [31:0] noise;
    item = stream_item[stream];
    beat = stream_beat[stream];
    sop = item.sop && beat == 0;
    seq = 8'(item.seq);
    noise = record_noise(item.record);
    // Sequence number and noise variance count only on the sop beat
    if (scramble[stream] && !sop) begin
      seq = 8'($urandom);
      noise = $urandom;
    end
    if (stream == RE) begin
      re_tvalid <= 1'b1;
      re_tdata <= re_mem[item.record * RE_BEATS + beat % RE_BEATS];
      re_tuser <= {seq, sop};
      re_tlast <= beat == item.last_at;
    end else begin
      ce_tvalid <= 1'b1;
      ce_tdata <= ce_mem[item.record * CE_BEATS + beat % CE_BEATS];
      ce_tuser <= {noise, seq, sop};
      ce_tlast <= beat == item.last_at;
    end
  endtask

  task automatic start_gap(int stream);
    if (long_gap_per_mille[stream] > 0 && ($urandom % 1000) < long_gap_per_mille[stream]) begin
      stream_gap[stream] = between(long_gap_max[stream] / 2, long_gap_max[stream]);
    end else if (chance(gap_percent[stream])) begin
      stream_gap[stream] = between(1, gap_max[stream]);
    end
  endtask

  task automatic stream_step(int stream);
    logic valid;
    logic ready;
    item_t item;
    int beat;
    valid = stream == RE ? re_tvalid : ce_tvalid;
    ready = stream == RE ? re_tready : ce_tready;

    // Transfer on this edge
    if (valid === 1'b1 && ready === 1'b1) begin
      item = stream_item[stream];
      beat = stream_beat[stream];
      ingest_beat(stream, item.sop && beat == 0, beat == item.last_at, item.seq, item.record);
      stream_beat[stream] = beat + 1;
      if (beat + 1 == item.beats) begin
        stream_busy[stream] = 1'b0;
      end
      start_gap(stream);
    end else if (valid === 1'b1) begin
      return;
    end

    // Next beat
    if (stream_gap[stream] > 0) begin
      stream_gap[stream]--;
      drive_idle(stream);
      return;
    end
    if (!stream_busy[stream]) begin
      if (queue_size(stream) == 0) begin
        drive_idle(stream);
        return;
      end
      item = queue_front(stream);
      if (item.slot > stream_start[stream]) begin
        drive_idle(stream);
        return;
      end
      stream_item[stream] = queue_pop(stream);
      stream_busy[stream] = 1'b1;
      stream_beat[stream] = 0;
    end
    item = stream_item[stream];
    if (item.hold_last && stream_beat[stream] == item.beats - 1 && item.slot > stream_release[stream]) begin
      drive_idle(stream);
      return;
    end
    drive_beat(stream);
  endtask

  // Ingest, pairing and status counts

  typedef struct packed {
    int seq;
    int record;
  } half_t;

  bit    model_in_prb [2];
  int    model_count [2];
  half_t model_current [2];
  half_t re_halves[$];
  half_t ce_halves[$];
  half_t expected_prbs[$];
  int    paired_count;
  int    started_count;
  int    model_pair_drops;
  int    model_errors [2];
  int    model_sent;

  // The core's state is random until its first reset reaches the ports, so
  // nothing it puts out before then is judged
  bit core_reset_acted;

  // Output checker state
  bit     out_active;
  bit     out_ignore;
  int     out_beat;
  int     out_mismatches;
  half_t  out_prb;
  longint last_beat_cycles[$];
  int     out_ready_percent;
  int     out_stall;
  bit     out_end_stalls;

  task automatic count_framing_error(int stream);
    if (model_errors[stream] < 255) begin
      model_errors[stream]++;
    end
  endtask

  task automatic count_pair_drop();
    if (model_pair_drops < 255) begin
      model_pair_drops++;
    end
  endtask

  task automatic pair_halves();
    byte difference;
    while (re_halves.size() > 0 && ce_halves.size() > 0) begin
      difference = byte'(re_halves[0].seq - ce_halves[0].seq);
      if (difference < 0) begin
        void'(re_halves.pop_front());
        count_pair_drop();
      end else if (difference > 0) begin
        void'(ce_halves.pop_front());
        count_pair_drop();
      end else begin
        if (re_halves[0].record != ce_halves[0].record) begin
          fail($sformatf("bench plan pairs records %0d and %0d under seq %0d",
                         re_halves[0].record, ce_halves[0].record, re_halves[0].seq));
        end
        expected_prbs.push_back(re_halves[0]);
        paired_count++;
        void'(re_halves.pop_front());
        void'(ce_halves.pop_front());
      end
    end
  endtask

  task automatic ingest_beat(int stream, bit sop, bit last, int seq, int record);
    int beats;
    half_t half;
    // Beats taken after the pin fell are lost with the reset
    if (core_rst_n !== 1'b1) begin
      return;
    end
    beats = stream == RE ? RE_BEATS : CE_BEATS;
    if (sop) begin
      if (model_in_prb[stream]) begin
        count_framing_error(stream);
      end
      model_in_prb[stream] = 1'b1;
      model_count[stream] = 0;
      half.seq = seq;
      half.record = record;
      model_current[stream] = half;
    end else if (!model_in_prb[stream]) begin
      return;
    end
    model_count[stream]++;
    if (model_count[stream] == beats) begin
      model_in_prb[stream] = 1'b0;
      if (!last) begin
        count_framing_error(stream);
      end else if (stream == RE) begin
        re_halves.push_back(model_current[stream]);
      end else begin
        ce_halves.push_back(model_current[stream]);
      end
      pair_halves();
    end else if (last) begin
      model_in_prb[stream] = 1'b0;
      count_framing_error(stream);
    end
  endtask

  task automatic clear_core_model();
    model_in_prb[RE] = 1'b0;
    model_in_prb[CE] = 1'b0;
    re_halves.delete();
    ce_halves.delete();
    expected_prbs.delete();
    paired_count = 0;
    started_count = 0;
    model_pair_drops = 0;
    model_errors[RE] = 0;
    model_errors[CE] = 0;
    model_sent = 0;
    out_active = 1'b0;
  endtask

  function automatic logic [31:0] expected_status();
    return {8'(model_sent), 8'(model_errors[CE]), 8'(model_errors[RE]), 8'(model_pair_drops)};
  endfunction

  // Output checker

  task automatic begin_output_prb(int seq);
    int position;
    position = -1;
    foreach (expected_prbs[index]) begin
      if (position < 0 && expected_prbs[index].seq == seq) begin
        position = index;
      end
    end
    out_active = 1'b1;
    out_beat = 0;
    out_mismatches = 0;
    out_ignore = position < 0;
    if (position < 0) begin
      fail($sformatf("output PRB seq %0d was not expected", seq));
      return;
    end
    for (int index = 0; index < position; index++) begin
      fail($sformatf("PRB seq %0d did not come out before seq %0d", expected_prbs[0].seq, seq));
      void'(expected_prbs.pop_front());
    end
    out_prb = expected_prbs.pop_front();
    started_count++;
  endtask

  task automatic output_step();
    logic [127:0] expected_data;
    logic [16:0]  expected_user;
    bit           expected_last;
    if (!(out_tvalid === 1'b1 && out_tready === 1'b1) || !core_reset_acted) begin
      return;
    end
    if (!out_active) begin
      if (out_tuser[0] !== 1'b1) begin
        fail($sformatf("output PRB begins without sop, tuser %h", out_tuser));
      end
      begin_output_prb(int'(out_tuser[8:1]));
    end else if (out_tuser[0] === 1'b1) begin
      fail($sformatf("sop on beat %0d of PRB seq %0d", out_beat, out_prb.seq));
    end
    if (!out_ignore) begin
      expected_data = out_mem[out_prb.record * OUT_BEATS + out_beat];
      expected_user = {4'(out_beat % 12), 4'(out_beat / 12), 8'(out_prb.seq), out_beat == 0};
      expected_last = out_beat == OUT_BEATS - 1;
      if (out_tdata !== expected_data || out_tuser !== expected_user || out_tlast !== expected_last) begin
        out_mismatches++;
        if (out_mismatches <= 3) begin
          fail($sformatf("PRB seq %0d beat %0d: data %h user %h last %b, expected %h %h %b",
                         out_prb.seq, out_beat, out_tdata, out_tuser, out_tlast,
                         expected_data, expected_user, expected_last));
        end
      end
    end
    // Holding the last beat but one leaves the last one queued behind it
    if (out_end_stalls && out_beat == OUT_BEATS - 3) begin
      out_stall = between(30, 90);
    end
    out_beat++;
    if (out_tlast === 1'b1 || out_beat == OUT_BEATS) begin
      if (!out_ignore) begin
        $display("PRB seq %0d out at core cycle %0d%s", out_prb.seq, core_cycle,
                 out_mismatches == 0 ? "" : $sformatf(", %0d beats wrong", out_mismatches));
        last_beat_cycles.push_back(core_cycle);
      end
      if (out_beat != OUT_BEATS) begin
        fail($sformatf("output PRB seq %0d ends after %0d beats", out_prb.seq, out_beat));
      end
      model_sent = (model_sent + 1) & 255;
      out_active = 1'b0;
    end
  endtask

  task automatic output_ready_step();
    if (out_stall > 0) begin
      out_stall--;
      out_tready <= 1'b0;
    end else begin
      out_tready <= chance(out_ready_percent);
    end
  endtask

  // Core reset state
  int core_reset_left;
  int core_reset_request;
  int core_offer_slot;
  int core_low_edges;
  int core_high_edges;
  int core_exit_wait;

  // Longest wait of a stream's sop beat, for the backpressure runs
  longint sop_wait [2];
  longint sop_wait_longest [2];
  bit     re_ready_before;
  bit     re_in_prb_before;

  // Inside a PRB the channel ingest takes a beat every cycle and the RE
  // ingest at least every second cycle
  task automatic ready_pattern_step();
    bit in_prb;
    in_prb = core_rst_n === 1'b1 && core_low_edges == 0 && model_in_prb[RE];
    if (in_prb && re_in_prb_before && re_tready !== 1'b1 && re_ready_before !== 1'b1) begin
      fail("re_tready low for two cycles inside a PRB");
    end
    re_in_prb_before = in_prb;
    re_ready_before = re_tready;
    if (core_rst_n === 1'b1 && core_low_edges == 0 && model_in_prb[CE] && ce_tready !== 1'b1) begin
      fail("ce_tready low inside a PRB");
    end
  endtask

  task automatic backpressure_step();
    if (re_tvalid === 1'b1 && re_tuser[0] === 1'b1 && re_tready !== 1'b1) begin
      sop_wait[RE]++;
    end else begin
      sop_wait[RE] = 0;
    end
    if (ce_tvalid === 1'b1 && ce_tuser[0] === 1'b1 && ce_tready !== 1'b1) begin
      sop_wait[CE]++;
    end else begin
      sop_wait[CE] = 0;
    end
    for (int stream = 0; stream < 2; stream++) begin
      if (sop_wait[stream] > sop_wait_longest[stream]) begin
        sop_wait_longest[stream] = sop_wait[stream];
      end
    end
  endtask

  // Core reset

  task automatic core_quiet_check(string when);
    if (re_tready !== 1'b0 || ce_tready !== 1'b0 || out_tvalid !== 1'b0) begin
      fail($sformatf("%s: re_tready %b ce_tready %b out_tvalid %b", when, re_tready, ce_tready, out_tvalid));
    end
  endtask

  task automatic core_reset_checks();
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges > RESET_ENTRY_EDGES) begin
        core_reset_acted = 1'b1;
        core_quiet_check("during core reset");
      end
      return;
    end
    if (core_low_edges > 0) begin
      clear_core_model();
      core_low_edges = 0;
      core_exit_wait = 1;
    end
    if (core_high_edges < RESET_EXIT_EDGES) begin
      core_high_edges++;
      core_quiet_check($sformatf("on edge %0d after the core reset pin rises", core_high_edges));
    end else if (core_exit_wait > 0) begin
      if ((re_tvalid === 1'b1 && re_tready === 1'b1) || (ce_tvalid === 1'b1 && ce_tready === 1'b1)) begin
        core_exit_wait = 0;
      end else if (re_tvalid !== 1'b1 && ce_tvalid !== 1'b1) begin
        core_exit_wait = 0;
      end else if (++core_exit_wait > RESET_EXIT_CYCLES) begin
        fail("a stream beat offered after core reset was not taken");
        core_exit_wait = 0;
      end
    end
  endtask

  task automatic core_reset_step();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        if (core_offer_slot >= 0) begin
          stream_start[RE] = core_offer_slot;
          stream_start[CE] = core_offer_slot;
          core_offer_slot = -1;
        end
      end
    end else if (core_reset_request > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_checks();
    output_step();
    ready_pattern_step();
    backpressure_step();
    core_reset_step();
    stream_step(RE);
    stream_step(CE);
    output_ready_step();
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      $display("RE at slot %0d beat %0d, %0d queued; channel at slot %0d beat %0d, %0d queued; %0d PRBs awaited",
               stream_busy[RE] ? stream_item[RE].slot : -1, stream_beat[RE], re_queue.size(),
               stream_busy[CE] ? stream_item[CE].slot : -1, stream_beat[CE], ce_queue.size(), expected_prbs.size());
      end_run();
    end
  end

  // Output held while the sink stalls
  out_held: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tuser) && $stable(out_tlast))
    else $error("out_tvalid or its data changed while out_tready was low");

  // Register ring

  typedef struct packed {
    int          id;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] expect_header;
    logic [31:0] expect_data;
    bit          check_data;
  } frame_t;

  localparam int RING_PENDING = 0;
  localparam int RING_DONE = 1;
  localparam int RING_LOST = 2;

  frame_t      ring_queue[$];
  frame_t      ring_expected[$];
  frame_t      ring_frame;
  bit          ring_busy;
  int          ring_beat;
  int          ring_gap;
  int          ring_gap_percent;
  int          ring_ready_percent;
  int          ring_next_id;
  int          ring_state [RING_IDS];
  logic [31:0] ring_result [RING_IDS];
  bit          ring_rx_beat;
  logic [31:0] ring_rx_header;
  bit          ring_background;
  logic [31:0] shadow_users;
  logic [31:0] shadow_floor;

  int ring_reset_left;
  int ring_reset_request;
  bit ring_releasing;
  int ring_low_edges;
  int ring_high_edges;

  function automatic logic [31:0] ring_header(logic [1:0] command, logic [1:0] node, logic [7:0] address);
    return {command, node, 20'($urandom), address};
  endfunction

  // Queues a frame with the answer that the register map gives. The shadow
  // registers change here, in ring order.
  function automatic int ring_send(logic [31:0] header, logic [31:0] data);
    frame_t frame;
    frame.header = header;
    frame.data = data;
    frame.expect_header = header;
    frame.expect_data = data;
    frame.check_data = 1'b1;
    if (header[29:28] == ring_node_id && (header[31:30] == CMD_WRITE || header[31:30] == CMD_READ)) begin
      frame.expect_header[31:30] = CMD_RESPONSE;
      case (header[7:0])
        CFG_USERS: begin
          if (header[31:30] == CMD_WRITE) begin
            shadow_users = {28'b0, data[3:0]};
          end
          frame.expect_data = shadow_users;
        end
        CFG_NOISE_FLOOR: begin
          if (header[31:30] == CMD_WRITE) begin
            shadow_floor = data;
          end
          frame.expect_data = shadow_floor;
        end
        STATUS: begin
          frame.check_data = 1'b0;
        end
        default: begin
          frame.expect_data = 32'b0;
        end
      endcase
    end
    frame.id = ring_next_id;
    ring_next_id++;
    ring_state[frame.id % RING_IDS] = RING_PENDING;
    ring_queue.push_back(frame);
    return frame.id;
  endfunction

  task automatic ring_wait(input int id, output logic [31:0] data, output bit lost);
    while (ring_state[id % RING_IDS] == RING_PENDING) begin
      @(posedge ring_clk);
    end
    lost = ring_state[id % RING_IDS] == RING_LOST;
    data = ring_result[id % RING_IDS];
  endtask

  task automatic ring_expect(input int id, input string what, output logic [31:0] data);
    bit lost;
    ring_wait(id, data, lost);
    if (lost) begin
      fail($sformatf("ring %s was lost", what));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    ring_expect(ring_send(ring_header(CMD_WRITE, ring_node_id, address), value),
                $sformatf("write of register %h", address), data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ring_expect(ring_send(ring_header(CMD_READ, ring_node_id, address), $urandom),
                $sformatf("read of register %h", address), value);
  endtask

  task automatic read_back_settings();
    logic [31:0] value;
    read_register(CFG_USERS, value);
    read_register(CFG_NOISE_FLOOR, value);
  endtask

  // Frames that this node must pass on, or answer without side effects
  function automatic void ring_send_random();
    logic [1:0] other;
    other = ring_node_id + 2'(between(1, 3));
    case (between(0, 7))
      0: void'(ring_send(ring_header(2'($urandom), other, 8'($urandom)), $urandom));
      1: void'(ring_send(ring_header(CMD_RESPONSE, ring_node_id, 8'($urandom)), $urandom));
      2: void'(ring_send(ring_header(CMD_RESERVED, ring_node_id, 8'($urandom)), $urandom));
      3: void'(ring_send(ring_header(CMD_READ, ring_node_id, 8'(between(0, 1))), $urandom));
      4: void'(ring_send(ring_header(CMD_READ, ring_node_id, 8'(between(3, 255))), $urandom));
      5: void'(ring_send(ring_header(CMD_READ, ring_node_id, STATUS), $urandom));
      6: void'(ring_send(ring_header(CMD_WRITE, ring_node_id, 8'(between(3, 255))), $urandom));
      default: void'(ring_send(ring_header(CMD_WRITE, ring_node_id, STATUS), $urandom));
    endcase
  endfunction

  task automatic ring_mark_lost();
    foreach (ring_expected[index]) begin
      ring_state[ring_expected[index].id % RING_IDS] = RING_LOST;
    end
    ring_expected.delete();
    ring_rx_beat = 1'b0;
  endtask

  task automatic ring_quiet_check(string when);
    if (ring_i_ready !== 1'b0 || ring_o_valid !== 1'b0) begin
      fail($sformatf("%s: ring_i_ready %b ring_o_valid %b", when, ring_i_ready, ring_o_valid));
    end
  endtask

  task automatic ring_reset_checks();
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges > RESET_ENTRY_EDGES) begin
        ring_quiet_check("during ring reset");
      end
      return;
    end
    if (ring_low_edges > 0) begin
      ring_mark_lost();
      ring_low_edges = 0;
    end
    if (ring_high_edges < RESET_EXIT_EDGES) begin
      ring_high_edges++;
      ring_quiet_check($sformatf("on edge %0d after the ring reset pin rises", ring_high_edges));
    end
  endtask

  task automatic ring_receive();
    frame_t frame;
    if (!(ring_o_valid === 1'b1 && ring_o_ready === 1'b1) || ring_rst_n !== 1'b1) begin
      return;
    end
    if (!ring_rx_beat) begin
      ring_rx_header = ring_o_data;
      ring_rx_beat = 1'b1;
      return;
    end
    ring_rx_beat = 1'b0;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring frame %h %h came out unasked", ring_rx_header, ring_o_data));
      return;
    end
    frame = ring_expected.pop_front();
    if (ring_rx_header !== frame.expect_header || (frame.check_data && ring_o_data !== frame.expect_data)) begin
      fail($sformatf("ring frame %h %h came back as %h %h, expected %h %h",
                     frame.header, frame.data, ring_rx_header, ring_o_data,
                     frame.expect_header, frame.check_data ? frame.expect_data : ring_o_data));
    end
    ring_result[frame.id % RING_IDS] = ring_o_data;
    ring_state[frame.id % RING_IDS] = RING_DONE;
  endtask

  task automatic ring_reset_step();
    ring_releasing = 1'b0;
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n <= 1'b1;
        ring_releasing = 1'b1;
      end
    end else if (ring_reset_request > 0) begin
      ring_rst_n <= 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end
  endtask

  task automatic ring_drive();
    // Transfer on this edge
    if (ring_i_valid === 1'b1 && ring_i_ready === 1'b1) begin
      if (ring_beat == 0) begin
        ring_expected.push_back(ring_frame);
      end
      ring_beat++;
      if (ring_beat == 2) begin
        ring_busy = 1'b0;
      end
      if (chance(ring_gap_percent)) begin
        ring_gap = between(1, 6);
      end
    end else if (ring_i_valid === 1'b1 && ring_rst_n === 1'b1) begin
      return;
    end

    // A ring reset loses the frame in progress and all that waits
    if (ring_rst_n !== 1'b1 && !ring_releasing) begin
      if (ring_low_edges == 1) begin
        if (ring_busy) begin
          ring_state[ring_frame.id % RING_IDS] = RING_LOST;
        end
        foreach (ring_queue[index]) begin
          ring_state[ring_queue[index].id % RING_IDS] = RING_LOST;
        end
        ring_queue.delete();
        ring_busy = 1'b0;
        ring_gap = 0;
      end
      ring_i_valid <= 1'b0;
      return;
    end

    // Next beat
    if (ring_gap > 0) begin
      ring_gap--;
      ring_i_valid <= 1'b0;
      ring_i_data <= $urandom;
      return;
    end
    if (!ring_busy) begin
      if (ring_queue.size() == 0) begin
        ring_i_valid <= 1'b0;
        return;
      end
      ring_frame = ring_queue.pop_front();
      ring_busy = 1'b1;
      ring_beat = 0;
    end
    ring_i_valid <= 1'b1;
    ring_i_data <= ring_beat == 0 ? ring_frame.header : ring_frame.data;
  endtask

  always @(posedge ring_clk) begin
    ring_reset_checks();
    ring_receive();
    ring_reset_step();
    ring_drive();
    ring_o_ready <= chance(ring_ready_percent);
  end

  ring_held: assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    ring_o_valid && !ring_o_ready |=> ring_o_valid && $stable(ring_o_data))
    else $error("ring_o_valid or ring_o_data changed while ring_o_ready was low");

  task automatic ring_background_traffic();
    forever begin
      repeat (between(8, 60)) @(posedge ring_clk);
      if (ring_background && ring_rst_n === 1'b1 && ring_reset_request == 0 && ring_queue.size() < 3) begin
        ring_send_random();
      end
    end
  endtask

  // Sequencing helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_streams_before(int re_slot, int ce_slot);
    while (!stream_clear_before(RE, re_slot) || !stream_clear_before(CE, ce_slot)) begin
      @(posedge core_clk);
    end
  endtask

  // Every PRB paired so far has put its first beat out, so it has started
  task automatic wait_started();
    while (started_count < paired_count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic set_registers(logic [3:0] mask, logic [31:0] floor);
    int users_id;
    int floor_id;
    logic [31:0] data;
    users_id = -1;
    floor_id = -1;
    // Bits above the mask read as zero, so they are written as noise
    if (shadow_users != {28'b0, mask}) begin
      users_id = ring_send(ring_header(CMD_WRITE, ring_node_id, CFG_USERS), {28'($urandom), mask});
    end
    if (shadow_floor != floor) begin
      floor_id = ring_send(ring_header(CMD_WRITE, ring_node_id, CFG_NOISE_FLOOR), floor);
    end
    if (users_id >= 0) begin
      ring_expect(users_id, "write of CFG_USERS", data);
    end
    if (floor_id >= 0) begin
      ring_expect(floor_id, "write of CFG_NOISE_FLOOR", data);
    end
  endtask

  function automatic bit settings_differ(int record);
    return shadow_users != {28'b0, record_mask(record)} || shadow_floor != record_floor(record);
  endfunction

  // Lets the RE half of a slot complete once its PRB's settings are in the
  // core. A change waits until every PRB before it has started, so it never
  // lands on one of them. With channel_ahead at 0 or more, the channel
  // stream must first have sent that many PRBs beyond the slot.
  task automatic release_slot(int slot, int channel_ahead);
    int record;
    record = slot_record(slot);
    if (channel_ahead >= 0) begin
      wait_streams_before(ANY_SLOT, slot + 1 + channel_ahead);
    end
    if (settings_differ(record)) begin
      wait_streams_before(slot, slot);
      wait_started();
      set_registers(record_mask(record), record_floor(record));
      wait_ring(SETTINGS_RING_CYCLES);
    end
    stream_release[RE] = slot;
  endtask

  task automatic program_settings(int record);
    if (settings_differ(record)) begin
      set_registers(record_mask(record), record_floor(record));
      wait_ring(SETTINGS_RING_CYCLES);
    end
  endtask

  // Both pins are low from time zero and rise on the given edge of their clocks
  task automatic bench_start(int core_cycles, int ring_cycles);
    core_reset_left = core_cycles;
    ring_reset_left = ring_cycles;
    fork
      core_clock_source();
      ring_clock_source();
      ring_background_traffic();
    join_none
    while (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      @(posedge ring_clk);
    end
    wait_ring(4);
  endtask

  task automatic core_reset(int offer_slot);
    core_offer_slot = offer_slot;
    core_reset_request = CORE_RESET_CYCLES;
    while (core_reset_request > 0 || core_reset_left > 0) begin
      @(posedge core_clk);
    end
    $display("core reset ended at core cycle %0d", core_cycle);
  endtask

  task automatic ring_reset_with_read();
    int id;
    ring_reset_request = RING_RESET_CYCLES;
    while (ring_reset_request > 0 || ring_low_edges == 0) begin
      @(posedge ring_clk);
    end
    shadow_users = CFG_USERS_RESET;
    shadow_floor = CFG_NOISE_FLOOR_RESET;
    // Offered with the edge that releases the pin
    id = ring_send(ring_header(CMD_READ, ring_node_id, CFG_USERS), $urandom);
    while (ring_reset_left > 0) begin
      @(posedge ring_clk);
    end
    $display("ring reset ended at core cycle %0d", core_cycle);
  endtask

  task automatic finish_traffic();
    stream_release[RE] = NEVER;
    stream_release[CE] = NEVER;
    stream_start[RE] = NEVER;
    stream_start[CE] = NEVER;
    while (!stream_idle(RE) || !stream_idle(CE) || expected_prbs.size() > 0 || out_active) begin
      @(posedge core_clk);
    end
    // Anything that should have been dropped would show up here
    wait_core(20 * ISSUE_CYCLES + 1000);
    check_status("at the end");
  endtask

  task automatic check_status(string when);
    logic [31:0] value;
    logic [31:0] expected;
    wait_ring(SETTINGS_RING_CYCLES);
    expected = expected_status();
    read_register(STATUS, value);
    if (value !== expected) begin
      fail($sformatf("STATUS %s is %h, expected %h (sent, channel errors, RE errors, pair drops)",
                     when, value, expected));
    end else begin
      $display("STATUS %s is %h", when, value);
    end
  endtask

  function automatic void set_watchdog(int prbs);
    watchdog_cycles = longint'(prbs) * PRB_CYCLES + 200000;
  endfunction

  // Runs

  task automatic run_workload();
    longint interval;
    longint longest;
    set_watchdog(2 * prb_count + 4);
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < prb_count; slot++) begin
      push_prb(slot);
    end
    for (int slot = 0; slot < prb_count; slot++) begin
      release_slot(slot, -1);
    end
    finish_traffic();

    if (last_beat_cycles.size() != prb_count) begin
      fail($sformatf("%0d of %0d PRBs came out", last_beat_cycles.size(), prb_count));
    end else begin
      longest = 0;
      for (int index = 1; index < prb_count; index++) begin
        interval = last_beat_cycles[index] - last_beat_cycles[index - 1];
        $display("PRB %0d to %0d: %0d cycles", index - 1, index, interval);
        if (interval != PRB_CYCLES) begin
          fail($sformatf("PRB %0d followed PRB %0d after %0d cycles, not %0d",
                         index, index - 1, interval, PRB_CYCLES));
        end
        if (interval > longest) begin
          longest = interval;
        end
      end
      $display("FIGURE prb_cycles %0d", longest);
    end
  endtask

  task automatic run_random();
    set_watchdog(3 * prb_count + 4);
    for (int stream = 0; stream < 2; stream++) begin
      gap_percent[stream] = 8;
      gap_max[stream] = 30;
      long_gap_per_mille[stream] = 2;
      long_gap_max[stream] = 4 * ISSUE_CYCLES * 12;
      scramble[stream] = 1'b1;
    end
    out_ready_percent = 70;
    ring_gap_percent = 20;
    ring_ready_percent = 75;
    ring_background = 1'b1;
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < prb_count; slot++) begin
      push_prb(slot);
    end
    for (int slot = 0; slot < prb_count; slot++) begin
      release_slot(slot, -1);
      if (chance(30)) begin
        read_back_settings();
      end
    end
    finish_traffic();
  endtask

  task automatic run_stalls();
    int slots;
    int stall;
    slots = 6;
    stall = 20 * PRB_CYCLES / 8;
    set_watchdog(3 * slots + 4);
    // Dense backpressure, and stalls at the end of each PRB
    out_ready_percent = 50;
    out_end_stalls = 1'b1;
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < slots; slot++) begin
      push_prb(slot);
    end
    for (int slot = 0; slot < slots; slot++) begin
      release_slot(slot, -1);
    end

    // A stall long enough to fill both reorder slots and back up both inputs
    while (started_count < 1) begin
      @(posedge core_clk);
    end
    wait_core(between(1, 200));
    out_stall = stall;
    $display("output stalled for %0d cycles from core cycle %0d", stall, core_cycle);
    wait_core(stall);

    // Then bursts of short and medium stalls
    while (started_count < 4) begin
      wait_core(between(50, 400));
      out_stall = chance(20) ? between(500, 3000) : between(1, 60);
    end
    finish_traffic();

    $display("longest wait of a sop beat: RE %0d, channel %0d cycles", sop_wait_longest[RE], sop_wait_longest[CE]);
    if (sop_wait_longest[RE] < 3 * PRB_CYCLES / 2 || sop_wait_longest[CE] < 3 * PRB_CYCLES / 2) begin
      fail("the output stall did not back up both input streams");
    end
    $display("FIGURE stall_cycles %0d", stall);
  endtask

  task automatic run_framing();
    int slot;
    logic [31:0] expected;
    set_watchdog(14 + 2 * 7 + 6);
    out_ready_percent = 90;
    bench_start(20, 5);
    program_settings(0);

    // Channel missing tlast, RE early tlast, RE sop inside a PRB, each
    // stream skipping a PRB across the sequence wrap, then both broken
    // at once and a channel sop inside a PRB
    push_prb(0);
    queue_push(RE, prb_item(RE, 1));
    push_broken(CE, 1, CE_BEATS, -1);
    push_stray(CE, 1, 2, 1'b0);
    push_prb(2);
    push_broken(RE, 3, 31, 30);
    push_stray(RE, 3, 89, 1'b1);
    queue_push(CE, prb_item(CE, 3));
    push_broken(RE, 4, 60, -1);
    queue_push(CE, prb_item(CE, 4));
    queue_push(RE, prb_item(RE, 5));
    queue_push(CE, prb_item(CE, 6));
    push_prb(7);
    push_broken(RE, 8, RE_BEATS, -1);
    push_broken(CE, 8, 1, 0);
    queue_push(RE, prb_item(RE, 9));
    push_broken(CE, 9, 100, -1);
    for (slot = 10; slot < 13; slot++) begin
      push_prb(slot);
    end
    if (slot_seq(5) != 255) begin
      fail($sformatf("the framing set must put seq 255 on its sixth PRB, not %0d", slot_seq(5)));
    end
    // The channel stream runs one PRB ahead, except where its two buffers
    // hold halves that only the held RE PRB can drop
    for (slot = 0; slot < 13; slot++) begin
      release_slot(slot, slot == 4 || slot == 5 || slot == 7 ? -1 : 1);
    end
    finish_traffic();
    expected = {8'd6, 8'd3, 8'd3, 8'd6};
    if (expected_status() != expected) begin
      fail($sformatf("bench model gives STATUS %h for the framing plan, which gives %h", expected_status(), expected));
    end

    // Every count stops at 255, and a good PRB still goes through
    for (int index = 0; index < 260; index++) begin
      push_broken(RE, 13, 1, 0);
      push_broken(CE, 13, 1, 0);
    end
    stream_release[RE] = 13;
    push_prb(14);
    release_slot(14, 0);
    finish_traffic();
    expected = {8'd7, 8'd255, 8'd255, 8'd6};
    if (expected_status() != expected) begin
      fail($sformatf("bench model gives STATUS %h after the flood, which gives %h", expected_status(), expected));
    end
  endtask

  bit ring_checks_done;

  task automatic settings_ring_checks();
    logic [31:0] value;
    int id;
    logic [1:0] other;
    logic [7:0] unused [5];
    unused = '{8'h03, 8'h04, 8'h7f, 8'h80, 8'hff};

    // Write and read back, served in ring order
    wait_ring(between(50, 300));
    id = ring_send(ring_header(CMD_WRITE, ring_node_id, CFG_NOISE_FLOOR), shadow_floor);
    id = ring_send(ring_header(CMD_READ, ring_node_id, CFG_NOISE_FLOOR), $urandom);
    ring_expect(id, "read after write", value);
    id = ring_send(ring_header(CMD_WRITE, ring_node_id, CFG_USERS), {28'hfffffff, shadow_users[3:0]});
    ring_expect(id, "write of CFG_USERS with its upper bits set", value);
    read_back_settings();

    // Unused addresses
    wait_ring(between(50, 300));
    foreach (unused[index]) begin
      read_register(unused[index], value);
    end
    write_register(8'h03, 32'hdead_beef);
    read_register(8'h03, value);

    // Frames for the other nodes, whatever their command and address
    wait_ring(between(50, 300));
    for (int node = 1; node < 4; node++) begin
      other = ring_node_id + 2'(node);
      for (int command = 0; command < 4; command++) begin
        void'(ring_send(ring_header(2'(command), other, CFG_USERS), 32'h0000_0000));
        void'(ring_send(ring_header(2'(command), other, CFG_NOISE_FLOOR), $urandom));
        void'(ring_send(ring_header(2'(command), other, 8'($urandom)), $urandom));
      end
    end

    // Responses and reserved commands addressed to this node
    wait_ring(between(50, 300));
    for (int address = 0; address < 4; address++) begin
      void'(ring_send(ring_header(CMD_RESPONSE, ring_node_id, 8'(address)), $urandom));
      void'(ring_send(ring_header(CMD_RESERVED, ring_node_id, 8'(address)), $urandom));
    end
    id = ring_send({CMD_READ, ring_node_id, 20'hfffff, CFG_USERS}, $urandom);
    ring_expect(id, "read with every reserved bit set", value);
    ring_checks_done = 1'b1;
  endtask

  task automatic run_settings();
    int slots;
    int id;
    logic [31:0] value;
    logic [31:0] expected;
    slots = prb_count + 2;
    set_watchdog(2 * slots + 4);
    out_ready_percent = 90;
    ring_gap_percent = 20;
    ring_ready_percent = 80;
    ring_background = 1'b1;
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < slots; slot++) begin
      push_prb(slot);
    end
    fork
      settings_ring_checks();
    join_none
    // The channel stream runs two PRBs ahead of the PRB that starts next
    for (int slot = 0; slot < slots; slot++) begin
      release_slot(slot, 1);
    end
    finish_traffic();
    while (!ring_checks_done) begin
      @(posedge ring_clk);
    end

    // STATUS ignores writes and answers with its count
    expected = expected_status();
    id = ring_send(ring_header(CMD_WRITE, ring_node_id, STATUS), ~expected);
    ring_expect(id, "write of STATUS", value);
    if (value !== expected) begin
      fail($sformatf("write of STATUS answered %h, expected %h", value, expected));
    end
    check_status("after a write to it");
  endtask

  // Settings that change the output of every set's PRBs
  task automatic write_other_settings(int writes);
    write_register(CFG_USERS, 32'h0000_0005);
    if (writes > 1) begin
      write_register(CFG_NOISE_FLOOR, 32'hffff_0000);
    end
  endtask

  task automatic run_reset_core();
    int slots;
    int sent_between;
    logic [31:0] value;
    slots = 10;
    set_watchdog(2 * slots + 6);
    out_ready_percent = 90;
    ring_background = 1'b1;
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < slots; slot++) begin
      push_prb(slot);
    end
    stream_start[RE] = 6;
    stream_start[CE] = 6;
    release_slot(0, 1);
    release_slot(1, 1);

    // First reset: the core's copy has other settings, one write puts the
    // PRBs' settings back, and the reset lands while that write crosses.
    // The channel stream is one PRB ahead, and a PRB is being computed.
    wait_streams_before(2, 2);
    wait_started();
    write_register(CFG_NOISE_FLOOR, 32'hffff_0000);
    wait_ring(SETTINGS_RING_CYCLES);
    write_register(CFG_NOISE_FLOOR, record_floor(2));
    wait_ring(between(0, 12));
    void'(ring_send(ring_header(CMD_READ, ring_node_id, CFG_USERS), $urandom));
    core_reset(-1);
    read_back_settings();
    stream_release[RE] = 2;
    for (int slot = 3; slot < 6; slot++) begin
      release_slot(slot, 1);
    end
    release_slot(6, 0);

    // Second reset: two writes, with both streams offering the next PRB's
    // sop beat from the edge that releases the pin
    wait_streams_before(7, 7);
    wait_started();
    sent_between = model_sent;
    if (sent_between < 1) begin
      fail("no PRB came out between the two core resets");
    end
    set_registers(4'h5, 32'hffff_0000);
    wait_ring(SETTINGS_RING_CYCLES);
    set_registers(record_mask(7), record_floor(7));
    wait_ring(between(0, 12));
    core_reset(slots);
    read_back_settings();
    for (int slot = 7; slot < slots; slot++) begin
      release_slot(slot, 0);
    end
    finish_traffic();
    if (model_sent != slots - 7) begin
      fail($sformatf("%0d PRBs came out after the second core reset, not %0d", model_sent, slots - 7));
    end
  endtask

  task automatic run_reset_ring();
    int slots;
    logic [31:0] value;
    slots = 8;
    set_watchdog(2 * slots + 6);
    out_ready_percent = 90;
    ring_background = 1'b1;
    ring_ready_percent = 85;
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < slots; slot++) begin
      push_prb(slot);
    end
    for (int reset = 0; reset < 2; reset++) begin
      int slot;
      slot = reset == 0 ? 2 : 5;
      for (int earlier = reset == 0 ? 0 : 3; earlier < slot; earlier++) begin
        release_slot(earlier, 1);
      end

      // Other settings reach the core, then the ring reset takes the
      // registers back while that copy may still be crossing
      wait_streams_before(slot, slot);
      wait_started();
      write_other_settings(reset + 1);
      wait_ring(between(0, 12));
      void'(ring_send(ring_header(CMD_READ, ring_node_id, CFG_NOISE_FLOOR), $urandom));
      ring_reset_with_read();
      read_back_settings();
      if (settings_differ(slot_record(slot))) begin
        fail("the reset_ring set needs PRBs with the reset settings");
      end
      wait_ring(SETTINGS_RING_CYCLES);
      stream_release[RE] = slot;
    end
    for (int slot = 6; slot < slots; slot++) begin
      release_slot(slot, 1);
    end
    finish_traffic();
  endtask

  task automatic run_reset_both();
    int slot;
    int iterations;
    int beats;
    logic [31:0] value;
    iterations = 10;
    set_watchdog(iterations + 8);
    out_ready_percent = 90;
    ring_background = 1'b1;
    // Both pins have been low together since time zero, at their minimum lengths
    bench_start(CORE_RESET_CYCLES, RING_RESET_CYCLES);
    program_settings(0);
    if (settings_differ(0)) begin
      fail("the reset_both set needs PRBs with the reset settings");
    end

    slot = 0;
    stream_start[RE] = 0;
    stream_start[CE] = 0;
    stream_release[CE] = 0;
    push_prb(slot);
    stream_release[RE] = slot;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      // Part of the PRB is out when the reset comes
      beats = between(1, OUT_BEATS - 1);
      while (!(out_active && out_prb.seq == slot_seq(slot) && out_beat >= beats)) begin
        @(posedge core_clk);
      end
      push_prb(slot + 1);
      if (iteration % 2 == 1) begin
        stream_start[RE] = slot + 1;
        stream_start[CE] = slot + 1;
      end

      // The reset falls on every ring cycle of a settings transfer in turn
      write_other_settings(1 + iteration % 2);
      wait_ring(iteration);
      wait_core(between(0, 10));
      core_offer_slot = iteration % 2 == 0 ? slot + 1 : -1;
      core_reset_request = CORE_RESET_CYCLES;
      ring_reset_with_read();
      while (core_reset_request > 0 || core_reset_left > 0) begin
        @(posedge core_clk);
      end
      $display("both resets ended, %0d ring cycles into the settings transfer", iteration);
      read_back_settings();

      // A PRB sent during the reset is lost, so the next one is checked
      if (iteration % 2 == 1) begin
        stream_release[RE] = slot + 1;
        stream_release[CE] = slot + 1;
        slot++;
        push_prb(slot + 1);
        stream_start[RE] = slot + 1;
        stream_start[CE] = slot + 1;
      end
      slot++;
      stream_release[RE] = slot;
      stream_release[CE] = slot;
    end
    finish_traffic();
    if (model_sent != 1) begin
      fail($sformatf("%0d PRBs came out after the last reset, not 1", model_sent));
    end
  endtask

  task automatic run_corners();
    set_watchdog(2 * prb_count + 4);
    bench_start(20, 5);
    program_settings(0);
    for (int slot = 0; slot < prb_count; slot++) begin
      push_prb(slot);
    end
    for (int slot = 0; slot < prb_count; slot++) begin
      release_slot(slot, -1);
    end
    finish_traffic();
  endtask

  // Start

  initial begin : main
    string path;

    // Pins
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    re_tvalid = 1'b0;
    re_tdata = '0;
    re_tuser = '0;
    re_tlast = 1'b0;
    ce_tvalid = 1'b0;
    ce_tdata = '0;
    ce_tuser = '0;
    ce_tlast = 1'b0;
    out_tready = 1'b0;
    ring_i_valid = 1'b0;
    ring_i_data = '0;
    ring_o_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Bench state
    verdict_given = 1'b0;
    errors = 0;
    core_cycle = 0;
    watchdog_cycles = 0;
    for (int stream = 0; stream < 2; stream++) begin
      stream_busy[stream] = 1'b0;
      stream_beat[stream] = 0;
      stream_gap[stream] = 0;
      stream_start[stream] = NEVER;
      stream_release[stream] = stream == RE ? -1 : NEVER;
      gap_percent[stream] = 0;
      gap_max[stream] = 1;
      long_gap_per_mille[stream] = 0;
      long_gap_max[stream] = 1;
      scramble[stream] = 1'b0;
      model_in_prb[stream] = 1'b0;
      model_count[stream] = 0;
      model_errors[stream] = 0;
      sop_wait[stream] = 0;
      sop_wait_longest[stream] = 0;
    end
    re_ready_before = 1'b0;
    re_in_prb_before = 1'b0;
    paired_count = 0;
    started_count = 0;
    model_pair_drops = 0;
    model_sent = 0;
    out_active = 1'b0;
    out_ignore = 1'b0;
    out_beat = 0;
    out_mismatches = 0;
    out_ready_percent = 100;
    out_stall = 0;
    out_end_stalls = 1'b0;
    core_reset_left = 0;
    core_reset_request = 0;
    core_offer_slot = -1;
    core_low_edges = 0;
    core_high_edges = 0;
    core_exit_wait = 0;
    core_reset_acted = 1'b0;
    ring_busy = 1'b0;
    ring_beat = 0;
    ring_gap = 0;
    ring_gap_percent = 0;
    ring_ready_percent = 100;
    ring_next_id = 0;
    ring_rx_beat = 1'b0;
    ring_background = 1'b0;
    ring_reset_left = 0;
    ring_reset_request = 0;
    ring_releasing = 1'b0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_checks_done = 1'b0;
    shadow_users = CFG_USERS_RESET;
    shadow_floor = CFG_NOISE_FLOOR_RESET;
    for (int id = 0; id < RING_IDS; id++) begin
      ring_state[id] = RING_DONE;
      ring_result[id] = '0;
    end

    // Options
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = test_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.90422;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    void'($urandom(seed));
    ring_phase_ns = 1.0 + ($urandom % 7000) / 1000.0;
    ring_node_id = 2'($urandom);
    $display("test %s, set %s, seed %0d, ISSUE_CYCLES %0d, core %0.5f ns, ring %0.3f ns from %0.3f ns, node %0d",
             test_name, set_name, seed, ISSUE_CYCLES, core_period_ns, ring_period_ns, ring_phase_ns, ring_node_id);

    // Vectors
    count_mem[0] = '0;
    path = {"tests/cases/", set_name, "/"};
    $readmemh({path, "count.hex"}, count_mem);
    prb_count = int'(count_mem[0]);
    if (prb_count < 1 || prb_count > MAX_PRBS) begin
      $display("BENCH FAIL: %scount.hex gives %0d PRBs", path, prb_count);
      $fatal(1, "no vector set");
    end
    $readmemh({path, "meta.hex"}, meta_mem, 0, prb_count - 1);
    $readmemh({path, "re.hex"}, re_mem, 0, prb_count * RE_BEATS - 1);
    $readmemh({path, "ce.hex"}, ce_mem, 0, prb_count * CE_BEATS - 1);
    $readmemh({path, "out.hex"}, out_mem, 0, prb_count * OUT_BEATS - 1);
    first_seq = int'(meta_mem[0][79:72]);
    for (int record = 0; record < prb_count; record++) begin
      if (int'(meta_mem[record][79:72]) != slot_seq(record)) begin
        fail($sformatf("%smeta.hex does not number its PRBs in order", path));
      end
    end

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "stalls": run_stalls();
      "framing": run_framing();
      "settings": run_settings();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "corners": run_corners();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    end_run();
  end

endmodule
