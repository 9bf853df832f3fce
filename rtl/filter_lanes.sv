// Filter lanes: channel interpolation, Gram matrix and matched filter of one data RE.
// After an issue we read the RE's two words and its eight channel vectors
// (users 0 to 3 at both DMRS symbols of the subcarrier), and the lanes first
// interpolate the 32 channel values, two taps each, into a register file. The
// lanes then form the 14 entries (ten Gram entries and four matched-filter
// entries), eight antennas each, with every lane taking whole entries. The
// schedule is fixed, derived below from the lane count, and one RE is done
// before the next issue can arrive.
module filter_lanes
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   issue_valid,
  input  re_ctx_t                issue_ctx,
  input  logic                   issue_re_bank,
  input  logic                   issue_ce_bank,

  output logic                   re_rd_en,
  output logic                   re_rd_bank,
  output logic [7:0]             re_rd_addr,
  input  logic [127:0]           re_rd_data,

  output logic                   ce_rd_en,
  output logic                   ce_rd_bank,
  output logic [7:0]             ce_rd_addr,
  input  logic [255:0]           ce_rd_data,

  output logic                   out_valid,
  output re_ctx_t                out_ctx,
  output logic [3:0][39:0]       out_gdiag,
  output logic [5:0][1:0][39:0]  out_goff,
  output logic [3:0][1:0][39:0]  out_z
);

  localparam int LANES = FILTER_LANES;
  localparam int ENTRIES = 14;
  localparam int PASSES = (ANTENNAS + LANES - 1) / LANES;
  localparam int SLOTS = (ENTRIES + LANES - 1) / LANES;
  localparam int CE_READS = 2 * USERS * PASSES;

  // Entries in lane order, entry e on lane e % LANES in slot e / LANES:
  // G00 G11 G10 z0 z1 G22 G20 G21 z2 G33 G30 G31 G32 z3. Users 2 and 3 come
  // late, so their channel values are in the file before a lane reads them.
  // Each entry has a kind, the users of its operands a and b (4 for y), and
  // its index in the output ports.
  localparam int KIND_DIAGONAL = 0;
  localparam int KIND_OFF = 1;
  localparam int SOURCE_Y = 4;

  localparam int ENTRY_KIND [ENTRIES] = '{0, 0, 1, 2, 2, 0, 1, 1, 2, 0, 1, 1, 1, 2};
  localparam int ENTRY_A [ENTRIES] = '{0, 1, 1, 0, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3};
  localparam int ENTRY_B [ENTRIES] = '{0, 1, 0, 4, 4, 2, 0, 1, 4, 3, 0, 1, 2, 4};
  localparam int ENTRY_INDEX [ENTRIES] = '{0, 1, 0, 0, 1, 2, 1, 3, 2, 3, 2, 4, 5, 3};

  // Schedule, in steps after the issue cycle. Channel read k is on the RAM
  // port in step k and its word reaches the lanes in step k + 3. A lane adds
  // an operand pair presented in step t into its accumulators in step t + 4.
  localparam int DATA_DELAY = 3;
  localparam int LANE_DELAY = 4;
  localparam int H_WRITE_DELAY = DATA_DELAY + LANE_DELAY;

  // Step from which channel value (user, antenna) can be read from the file
  function automatic int h_ready(input int user, input int antenna);
    return 2 * (user * PASSES + antenna / LANES) + 1 + H_WRITE_DELAY + 1;
  endfunction

  // Step from which received antenna a can be read (words 0 and 1 in steps 0 and 1)
  function automatic int y_ready(input int antenna);
    return antenna / 4 + DATA_DELAY;
  endfunction

  // First Gram step: lanes free of interpolation and every operand ready
  function automatic int gram_start();
    int start;
    int entry;
    start = CE_READS + DATA_DELAY;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry = slot * LANES + lane;
        if (entry < ENTRIES) begin
          for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
            if (h_ready(ENTRY_A[entry], antenna) - 8 * slot - antenna > start) begin
              start = h_ready(ENTRY_A[entry], antenna) - 8 * slot - antenna;
            end
            if (ENTRY_B[entry] == SOURCE_Y) begin
              if (y_ready(antenna) - 8 * slot - antenna > start) begin
                start = y_ready(antenna) - 8 * slot - antenna;
              end
            end else if (h_ready(ENTRY_B[entry], antenna) - 8 * slot - antenna > start) begin
              start = h_ready(ENTRY_B[entry], antenna) - 8 * slot - antenna;
            end
          end
        end
      end
    end
    return start;
  endfunction

  localparam int GRAM_START = gram_start();
  localparam int OUT_STEP = GRAM_START + 8 * (SLOTS - 1) + 7 + LANE_DELAY + 1;

  // The issue cycle and steps 0 to OUT_STEP must fit in one issue interval
  if (lane_cycles(LANES) > ISSUE_CYCLES) begin : g_lane_budget
    $error("filter_lanes: %0d lanes need %0d cycles per RE, over ISSUE_CYCLES %0d",
           LANES, lane_cycles(LANES), ISSUE_CYCLES);
  end

  if (OUT_STEP + 1 > ISSUE_CYCLES) begin : g_schedule
    $error("filter_lanes: the schedule takes %0d cycles per RE, over ISSUE_CYCLES %0d",
           OUT_STEP + 1, ISSUE_CYCLES);
  end

  // Interpolation weights w0 and w1 (Q2.14) and DMRS pair per data symbol
  localparam logic [15:0] WEIGHT [DATA_SYMBOLS][2] = '{
    '{16'sd20480, -16'sd4096},
    '{16'sd12288, 16'sd4096},
    '{16'sd8192, 16'sd8192},
    '{16'sd4096, 16'sd12288},
    '{16'sd10923, 16'sd5461},
    '{16'sd5461, 16'sd10923},
    '{16'sd12288, 16'sd4096},
    '{16'sd8192, 16'sd8192},
    '{16'sd4096, 16'sd12288},
    '{-16'sd4096, 16'sd20480}
  };

  function automatic logic [15:0] weight(input logic [3:0] symbol, input logic tap);
    if (symbol >= 4'(DATA_SYMBOLS)) begin
      return '0;
    end
    return WEIGHT[symbol][tap];
  endfunction

  function automatic logic [1:0] dmrs_index(input logic [3:0] symbol, input logic tap);
    logic [1:0] first;
    if (symbol < 4'd4) begin
      first = 2'd0;
    end else if (symbol < 4'd6) begin
      first = 2'd1;
    end else begin
      first = 2'd2;
    end
    return first + 2'(tap);
  endfunction

  // RE control
  logic        busy;
  logic [6:0]  step;
  logic        finish;

  assign finish = busy && step == 7'(OUT_STEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (issue_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 7'd1;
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

  no_issue_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) issue_valid |-> !busy || finish);

  // Context of the RE in progress
  logic    ctx_clk;
  re_ctx_t ctx;

  clock_gate u_ctx_gate (
    .clk     (clk),
    .en      (issue_valid),
    .test_en (test_mode),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    ctx <= issue_ctx;
  end

  assign out_ctx = ctx;

  // RE word reads in steps 0 and 1
  always_ff @(posedge clk) begin
    if (rst) begin
      re_rd_en <= 1'b0;
      re_rd_bank <= 1'b0;
      re_rd_addr <= '0;
    end else if (issue_valid) begin
      re_rd_en <= 1'b1;
      re_rd_bank <= issue_re_bank;
      re_rd_addr <= {issue_ctx.re_index, 1'b0};
    end else if (re_rd_en && !re_rd_addr[0]) begin
      re_rd_addr <= re_rd_addr + 8'd1;
    end else begin
      re_rd_en <= 1'b0;
    end
  end

  // Channel reads: per user and pass, DMRS m0 then m1
  logic       request_tap;
  logic [1:0] request_pass;
  logic [1:0] request_user;
  logic       request_last;
  logic       next_tap;
  logic [1:0] next_pass;
  logic [1:0] next_user;
  logic [3:0] next_symbol;
  logic [3:0] next_subcarrier;

  assign request_last = request_tap && request_pass == 2'(PASSES - 1) && request_user == 2'(USERS - 1);

  always_comb begin
    next_tap = 1'b0;
    next_pass = '0;
    next_user = '0;
    next_symbol = issue_ctx.symbol;
    next_subcarrier = issue_ctx.subcarrier;
    if (!issue_valid) begin
      next_symbol = ctx.symbol;
      next_subcarrier = ctx.subcarrier;
      next_tap = !request_tap;
      next_pass = request_pass;
      next_user = request_user;
      if (request_tap) begin
        if (request_pass == 2'(PASSES - 1)) begin
          next_pass = '0;
          next_user = request_user + 2'd1;
        end else begin
          next_pass = request_pass + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_rd_en <= 1'b0;
      ce_rd_bank <= 1'b0;
      ce_rd_addr <= '0;
      request_tap <= 1'b0;
      request_pass <= '0;
      request_user <= '0;
    end else if (issue_valid || (ce_rd_en && !request_last)) begin
      ce_rd_en <= 1'b1;
      if (issue_valid) begin
        ce_rd_bank <= issue_ce_bank;
      end
      ce_rd_addr <= 8'(48 * dmrs_index(next_symbol, next_tap) + 4 * next_subcarrier) + 8'(next_user);
      request_tap <= next_tap;
      request_pass <= next_pass;
      request_user <= next_user;
    end else begin
      ce_rd_en <= 1'b0;
    end
  end

  // Read tags, one entry per step after the request
  typedef struct packed {
    logic       valid;
    logic       tap;
    logic [1:0] pass;
    logic [1:0] user;
  } read_tag_t;

  read_tag_t read_tag [1:H_WRITE_DELAY];
  logic [2:1] re_tag_valid;
  logic [2:1] re_tag_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= H_WRITE_DELAY; stage++) begin
        read_tag[stage] <= '0;
      end
      re_tag_valid <= '0;
      re_tag_half <= '0;
    end else begin
      read_tag[1] <= '{valid: ce_rd_en, tap: request_tap, pass: request_pass, user: request_user};
      for (int stage = 2; stage <= H_WRITE_DELAY; stage++) begin
        read_tag[stage] <= read_tag[stage - 1];
      end
      re_tag_valid <= {re_tag_valid[1], re_rd_en};
      re_tag_half <= {re_tag_half[1], re_rd_addr[0]};
    end
  end

  // Fan-out registers after the RAM read registers, each clocked only when
  // its read data arrives
  logic                           ce_word_clk;
  logic [ANTENNAS-1:0][1:0][15:0] ce_word;

  clock_gate u_ce_word_gate (
    .clk     (clk),
    .en      (read_tag[2].valid),
    .test_en (test_mode),
    .gclk    (ce_word_clk)
  );

  always_ff @(posedge ce_word_clk) begin
    ce_word <= ce_rd_data;
  end

  logic [1:0][15:0] y_word [ANTENNAS];

  for (genvar half = 0; half < 2; half++) begin : g_y_half
    logic                 y_clk;
    logic [3:0][1:0][15:0] word;

    clock_gate u_y_gate (
      .clk     (clk),
      .en      (re_tag_valid[2] && re_tag_half[2] == 1'(half)),
      .test_en (test_mode),
      .gclk    (y_clk)
    );

    always_ff @(posedge y_clk) begin
      word <= re_rd_data;
    end

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign y_word[4 * half + antenna] = word[antenna];
    end
  end

  // Gram and filter steps
  logic       gram_active;
  logic [2:0] gram_slot;
  logic [2:0] gram_antenna;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_active <= 1'b0;
      gram_slot <= '0;
      gram_antenna <= '0;
    end else if (busy && step == 7'(GRAM_START - 1)) begin
      gram_active <= 1'b1;
      gram_slot <= '0;
      gram_antenna <= '0;
    end else if (gram_active) begin
      gram_antenna <= gram_antenna + 3'd1;
      if (gram_antenna == 3'd7) begin
        gram_slot <= gram_slot + 3'd1;
        if (gram_slot == 3'(SLOTS - 1)) begin
          gram_active <= 1'b0;
        end
      end
    end
  end

  logic [LANE_DELAY:1] slot_done;
  logic [2:0]          slot_done_index [1:LANE_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_done <= '0;
      for (int stage = 1; stage <= LANE_DELAY; stage++) begin
        slot_done_index[stage] <= '0;
      end
      out_valid <= 1'b0;
    end else begin
      slot_done <= {slot_done[LANE_DELAY-1:1], gram_active && gram_antenna == 3'd7};
      slot_done_index[1] <= gram_slot;
      for (int stage = 2; stage <= LANE_DELAY; stage++) begin
        slot_done_index[stage] <= slot_done_index[stage - 1];
      end
      out_valid <= slot_done[LANE_DELAY] && slot_done_index[LANE_DELAY] == 3'(SLOTS - 1);
    end
  end

  // Channel file, written from the lanes' rounded sums. Each user and pass
  // is one group of antennas with a clock of its own.
  logic [1:0][15:0] h_file [USERS][ANTENNAS];
  logic [1:0][39:0] lane_acc [LANES];

  function automatic logic [15:0] round_h(input logic [39:0] sum);
    logic signed [24:0] value;
    value = 25'($signed(sum) >>> 15);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  for (genvar user = 0; user < USERS; user++) begin : g_h_user
    for (genvar pass = 0; pass < PASSES; pass++) begin : g_h_pass
      logic h_clk;

      clock_gate u_h_gate (
        .clk     (clk),
        .en      (read_tag[H_WRITE_DELAY].valid && read_tag[H_WRITE_DELAY].tap
                  && read_tag[H_WRITE_DELAY].user == 2'(user) && read_tag[H_WRITE_DELAY].pass == 2'(pass)),
        .test_en (test_mode),
        .gclk    (h_clk)
      );

      for (genvar lane = 0; lane < LANES && pass * LANES + lane < ANTENNAS; lane++) begin : g_h_antenna
        logic [1:0][15:0] value;

        always_ff @(posedge h_clk) begin
          value[0] <= round_h(lane_acc[lane][0]);
          value[1] <= round_h(lane_acc[lane][1]);
        end

        assign h_file[user][pass * LANES + lane] = value;
      end
    end
  end

  // Operands of the current antenna, users 0 to 3 then y
  logic [SOURCE_Y:0][1:0][15:0] source;

  always_comb begin
    for (int user = 0; user < USERS; user++) begin
      source[user] = h_file[user][gram_antenna];
    end
    source[SOURCE_Y] = y_word[gram_antenna];
  end

  // Lane operands and presets
  logic        present_valid;
  logic        present_tap;
  logic [1:0]  present_pass;
  logic [15:0] tap_weight;

  assign present_valid = read_tag[DATA_DELAY].valid;
  assign present_tap = read_tag[DATA_DELAY].tap;
  assign present_pass = read_tag[DATA_DELAY].pass;
  assign tap_weight = weight(ctx.symbol, present_tap);

  logic [1:0][15:0] lane_a [LANES];
  logic [1:0][15:0] lane_b [LANES];
  logic             lane_present [LANES];
  logic             lane_first [LANES];
  logic             lane_round [LANES];
  logic             lane_load [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_a[lane] = '0;
      lane_b[lane] = '0;
      lane_present[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_round[lane] = 1'b0;
      lane_load[lane] = 1'b0;
      if (present_valid) begin
        for (int pass = 0; pass < PASSES; pass++) begin
          if (present_pass == 2'(pass) && lane + LANES * pass < ANTENNAS) begin
            lane_a[lane][0] = tap_weight;
            lane_b[lane] = ce_word[lane + LANES * pass];
            lane_present[lane] = 1'b1;
            lane_first[lane] = !present_tap;
            lane_round[lane] = !present_tap;
          end
        end
      end else if (gram_active) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (gram_slot == 3'(slot) && slot * LANES + lane < ENTRIES) begin
            lane_a[lane] = source[ENTRY_A[slot * LANES + lane]];
            lane_b[lane] = source[ENTRY_B[slot * LANES + lane]];
            lane_present[lane] = 1'b1;
            lane_first[lane] = gram_antenna == 3'd0;
            lane_load[lane] = gram_antenna == 3'd0 && ENTRY_KIND[slot * LANES + lane] == KIND_DIAGONAL
                              && ctx.mask[ENTRY_A[slot * LANES + lane]];
          end
        end
      end
    end
  end

  no_lane_collision: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(present_valid && gram_active));

  // Lanes, each on its own clock while it has products in flight
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:1] in_flight;
    logic       lane_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[2:1], lane_present[lane]};
      end
    end

    clock_gate u_lane_gate (
      .clk     (clk),
      .en      (lane_present[lane] || |in_flight),
      .test_en (test_mode),
      .gclk    (lane_clk)
    );

    cmac_lane u_lane (
      .clk      (lane_clk),
      .in_a     (lane_a[lane]),
      .in_b     (lane_b[lane]),
      .in_first (lane_first[lane]),
      .in_round (lane_round[lane]),
      .in_load  (lane_load[lane]),
      .loading  (ctx.loading),
      .acc      (lane_acc[lane])
    );
  end

  // Results, taken from the lanes as each slot completes, one clock per slot
  logic [1:0][39:0] result [ENTRIES];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_result_slot
    logic result_clk;

    clock_gate u_result_gate (
      .clk     (clk),
      .en      (slot_done[LANE_DELAY] && slot_done_index[LANE_DELAY] == 3'(slot)),
      .test_en (test_mode),
      .gclk    (result_clk)
    );

    // A diagonal entry is real, so only its real part is kept
    for (genvar lane = 0; lane < LANES && slot * LANES + lane < ENTRIES; lane++) begin : g_result_lane
      if (ENTRY_KIND[slot * LANES + lane] == KIND_DIAGONAL) begin : g_real
        logic [39:0] value;

        always_ff @(posedge result_clk) begin
          value <= lane_acc[lane][0];
        end

        assign result[slot * LANES + lane] = {40'b0, value};
      end else begin : g_complex
        logic [1:0][39:0] value;

        always_ff @(posedge result_clk) begin
          value <= lane_acc[lane];
        end

        assign result[slot * LANES + lane] = value;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_out
    if (ENTRY_KIND[entry] == KIND_DIAGONAL) begin : g_diagonal
      assign out_gdiag[ENTRY_INDEX[entry]] = result[entry][0];
    end else if (ENTRY_KIND[entry] == KIND_OFF) begin : g_off
      assign out_goff[ENTRY_INDEX[entry]] = result[entry];
    end else begin : g_filter
      assign out_z[ENTRY_INDEX[entry]] = result[entry];
    end
  end

endmodule
