// Shared sizes, formats and the per-RE context of lomnica-pucch
package pucch_pkg;

  // Issue interval, cycles per RE; the build may override it between 48 and 96
`ifndef PUCCH_ISSUE_CYCLES
`define PUCCH_ISSUE_CYCLES 96
`endif
  localparam int ISSUE_CYCLES = `PUCCH_ISSUE_CYCLES;

  // Operand reads and pipeline fill and drain of a lane, per RE
  localparam int LANE_OVERHEAD = 10;

  // Busiest lane: 32 interpolated values of two taps, 14 entries of eight antennas
  function automatic int lane_cycles(input int lanes);
    return 2 * ((32 + lanes - 1) / lanes) + 8 * ((14 + lanes - 1) / lanes) + LANE_OVERHEAD;
  endfunction

  function automatic int min_lanes(input int issue_cycles);
    int lanes;
    lanes = 1;
    while (lane_cycles(lanes) > issue_cycles && lanes < 14) begin
      lanes = lanes + 1;
    end
    return lanes;
  endfunction

  localparam int FILTER_LANES = min_lanes(ISSUE_CYCLES);

  // Stream geometry
  localparam int ANTENNAS = 8;
  localparam int USERS = 4;
  localparam int SUBCARRIERS = 12;
  localparam int DATA_SYMBOLS = 10;
  localparam int DMRS_SYMBOLS = 4;
  localparam int RE_PER_PRB = SUBCARRIERS * DATA_SYMBOLS;
  localparam int CE_PER_PRB = DMRS_SYMBOLS * SUBCARRIERS * USERS;

  // Word widths
  localparam int SAMPLE_W = 16;
  localparam int ACC_W = 40;
  localparam int NORM_W = 24;
  localparam int APPLY_W = 40;
  localparam int SEQ_W = 8;
  localparam int NV_W = 32;

  // Pivot clamp: every pivot at least 2^(21-K)
  localparam int PIVOT_CLAMP_K = 10;

  // Lower-triangle order of the six off-diagonal entries
  // 0: (1,0)  1: (2,0)  2: (3,0)  3: (2,1)  4: (3,1)  5: (3,2)

  // Context that travels with every issued RE
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [6:0]       re_index;
    logic [3:0]       symbol;
    logic [3:0]       subcarrier;
    logic             slot;
    logic [USERS-1:0] mask;
    logic [NV_W-1:0]  loading;
    logic             last;
  } re_ctx_t;

endpackage
