// Transform de-precoding: 12-point IDFT of four users per data symbol.
// The 12 input beats of a symbol shift into a store. The IDFT then runs one
// output beat at a time in the 3x4 prime-factor form: for each user the three
// first-stage sums T[k1][m2] of the beat's m2 are formed with adds and
// rotations by powers of j, and the second stage runs on one real multiplier.
// Because C[1] and C[2] are conjugates and Im C[1] is 2^15, each output part
// takes at most three real products, which give exactly the sums of the
// complex products. Each beat is held until the framer takes it.
module idft12
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [3:0][1:0][15:0] in_data,
  input  logic [7:0]            in_seq,
  input  logic [3:0]            in_symbol,
  input  logic [3:0]            in_index,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [3:0][1:0][15:0] out_data,
  output logic [7:0]            out_seq,
  output logic [3:0]            out_symbol,
  output logic [3:0]            out_sample
);

  localparam int T_W = 19;
  localparam int OPERAND_W = 20;
  localparam int SUM_W = 36;

  // Twiddles in Q1.17: C[0] = 37838, C[1] = C_RE + j S, C[2] = C_RE - j S
  localparam logic signed [16:0] C_ZERO = 17'sd37838;
  localparam logic signed [16:0] C_RE = -17'sd18919;
  localparam logic signed [16:0] S_PLUS = 17'sd32768;
  localparam logic signed [16:0] S_MINUS = -17'sd32768;

  typedef enum logic [1:0] {
    TWIDDLE_ZERO,
    TWIDDLE_RE,
    TWIDDLE_PLUS_S,
    TWIDDLE_MINUS_S
  } twiddle_t;

  logic take;
  logic preparing;
  logic issuing;
  logic next_user;

  assign take = in_valid && in_ready;

  // Input store: after the last beat, stage s holds subcarrier 11 - s
  logic                         store_clk;
  logic [11:0][3:0][1:0][15:0]  beat_store;

  clock_gate u_store_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_mode),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    beat_store <= {beat_store[10:0], in_data};
    out_seq <= in_seq;
    out_symbol <= in_symbol;
  end

  // x + j^power y
  function automatic logic [1:0][T_W-1:0] add_turned(input logic [1:0][T_W-1:0] x,
                                                     input logic [1:0][T_W-1:0] y,
                                                     input logic [1:0] power);
    logic signed [T_W-1:0] y_for_re;
    logic signed [T_W-1:0] y_for_im;
    y_for_re = power[0] ? y[1] : y[0];
    y_for_im = power[0] ? y[0] : y[1];
    add_turned[0] = (power == 2'd1 || power == 2'd2) ? x[0] - y_for_re : x[0] + y_for_re;
    add_turned[1] = power[1] ? x[1] - y_for_im : x[1] + y_for_im;
  endfunction

  function automatic logic [1:0][T_W-1:0] widen(input logic [1:0][15:0] value);
    widen[0] = T_W'($signed(value[0]));
    widen[1] = T_W'($signed(value[1]));
  endfunction

  // First stage for one user and m2: T[k1] = sum over k2 of j^(k2 m2) o[(4 k1 + 3 k2) mod 12],
  // as (o[k2=0] + j^(2 m2) o[k2=2]) + j^m2 (o[k2=1] + j^(2 m2) o[k2=3])
  logic [1:0]                 select_m2;
  logic [1:0]                 select_user;
  logic [2:0][1:0][T_W-1:0]   row_sum;

  always_comb begin
    for (int k1 = 0; k1 < 3; k1++) begin
      logic [3:0][1:0][T_W-1:0] value;
      logic [1:0][T_W-1:0]      even;
      logic [1:0][T_W-1:0]      odd;
      for (int k2 = 0; k2 < 4; k2++) begin
        value[k2] = widen(beat_store[11 - (4 * k1 + 3 * k2) % 12][select_user]);
      end
      even = add_turned(value[0], value[2], {select_m2[0], 1'b0});
      odd = add_turned(value[1], value[3], {select_m2[0], 1'b0});
      row_sum[k1] = add_turned(even, odd, select_m2);
    end
  end

  // Second stage sequence: beat t (m1 = t mod 3, m2 = t mod 4), then user,
  // then real and imaginary part, then up to three terms
  logic [3:0] beat;
  logic [1:0] m1;
  logic [1:0] user;
  logic       part;
  logic [1:0] term;
  logic       last_term;
  logic       beat_taken;

  assign last_term = m1 == 2'd0 || term == 2'd2;
  assign next_user = issuing && last_term && part;
  assign beat_taken = out_valid && out_ready;
  assign out_sample = beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b1;
      preparing <= 1'b0;
      issuing <= 1'b0;
      beat <= '0;
      m1 <= '0;
      user <= '0;
      part <= 1'b0;
      term <= '0;
    end else begin
      preparing <= take && in_index == 4'd11;

      if (take && in_index == 4'd11) begin
        in_ready <= 1'b0;
        beat <= '0;
        m1 <= '0;
        user <= '0;
        part <= 1'b0;
        term <= '0;
      end

      if (preparing) begin
        issuing <= 1'b1;
      end

      if (issuing) begin
        if (!last_term) begin
          term <= term + 2'd1;
        end else begin
          term <= '0;
          part <= !part;
          if (part) begin
            user <= user + 2'd1;
            if (user == 2'd3) begin
              issuing <= 1'b0;
            end
          end
        end
      end

      if (beat_taken) begin
        if (beat == 4'd11) begin
          in_ready <= 1'b1;
        end else begin
          issuing <= 1'b1;
          beat <= beat + 4'd1;
          m1 <= m1 == 2'd2 ? 2'd0 : m1 + 2'd1;
        end
      end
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

  no_take_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(take && (preparing || issuing || out_valid)));

  // The first-stage sums of the next user are taken while the last term of
  // the current one issues, and those of the first user before the first beat.
  // The selection is a register of its own because it fans out to the whole store.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_m2 <= '0;
      select_user <= '0;
    end else if (take && in_index == 4'd11) begin
      select_m2 <= '0;
      select_user <= '0;
    end else if (preparing || next_user) begin
      select_user <= select_user + 2'd1;
      if (select_user == 2'd3) begin
        select_m2 <= select_m2 + 2'd1;
      end
    end
  end

  logic [4:1] in_flight;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[3:1], issuing};
    end
  end

  clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (issuing || |in_flight),
    .test_en (test_mode),
    .gclk    (pipe_clk)
  );

  logic                     row_clk;
  logic [2:0][1:0][T_W-1:0] t_row;

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (preparing || next_user),
    .test_en (test_mode),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    t_row <= row_sum;
  end

  // Operand of the current term
  logic signed [T_W-1:0]       t_zero [2];
  logic signed [OPERAND_W-1:0] pair_sum [2];
  logic signed [OPERAND_W-1:0] pair_difference [2];
  logic signed [OPERAND_W-1:0] total [2];
  logic signed [OPERAND_W-1:0] operand_a;
  twiddle_t                    operand_b;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      t_zero[index] = t_row[0][index];
      pair_sum[index] = OPERAND_W'($signed(t_row[1][index])) + OPERAND_W'($signed(t_row[2][index]));
      pair_difference[index] = OPERAND_W'($signed(t_row[1][index])) - OPERAND_W'($signed(t_row[2][index]));
      total[index] = OPERAND_W'(t_zero[index]) + pair_sum[index];
    end

    if (m1 == 2'd0) begin
      operand_a = total[part];
      operand_b = TWIDDLE_ZERO;
    end else if (term == 2'd0) begin
      operand_a = OPERAND_W'(t_zero[part]);
      operand_b = TWIDDLE_ZERO;
    end else if (term == 2'd1) begin
      operand_a = pair_sum[part];
      operand_b = TWIDDLE_RE;
    end else begin
      operand_a = pair_difference[!part];
      operand_b = ((m1 == 2'd1) ^ part) ? TWIDDLE_MINUS_S : TWIDDLE_PLUS_S;
    end
  end

  // Multiplier pipeline
  logic signed [OPERAND_W-1:0] a_operand;
  twiddle_t                    b_select;
  logic                        first_operand;

  always_ff @(posedge pipe_clk) begin
    a_operand <= operand_a;
    b_select <= operand_b;
    first_operand <= term == 2'd0;
  end

  // The 17-bit constant is split into a low unsigned byte and a high signed part
  logic signed [16:0] b_operand;
  logic signed [8:0]  b_low;
  logic signed [8:0]  b_high;
  logic signed [28:0] low_product;
  logic signed [28:0] high_product;
  logic               first_partial;

  always_comb begin
    case (b_select)
      TWIDDLE_ZERO: b_operand = C_ZERO;
      TWIDDLE_RE: b_operand = C_RE;
      TWIDDLE_PLUS_S: b_operand = S_PLUS;
      default: b_operand = S_MINUS;
    endcase
  end

  assign b_low = {1'b0, b_operand[7:0]};
  assign b_high = b_operand[16:8];

  always_ff @(posedge pipe_clk) begin
    low_product <= 29'(a_operand * b_low);
    high_product <= 29'(a_operand * b_high);
    first_partial <= first_operand;
  end

  logic signed [SUM_W-1:0] product;
  logic                    first_product;

  always_ff @(posedge pipe_clk) begin
    product <= (SUM_W'(high_product) <<< 8) + SUM_W'(low_product);
    first_product <= first_partial;
  end

  // Accumulator, preset with the rounding constant on the first term
  logic signed [SUM_W-1:0] acc;

  always_ff @(posedge pipe_clk) begin
    acc <= (first_product ? SUM_W'(16384) : acc) + product;
  end

  // Result tags follow the terms to the accumulator
  typedef struct packed {
    logic       valid;
    logic [1:0] user;
    logic       part;
  } result_tag_t;

  result_tag_t result_tag [4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 4; stage++) begin
        result_tag[stage] <= '0;
      end
    end else begin
      result_tag[1] <= '{valid: issuing && last_term, user: user, part: part};
      for (int stage = 2; stage <= 4; stage++) begin
        result_tag[stage] <= result_tag[stage - 1];
      end
    end
  end

  function automatic logic [15:0] round_sample(input logic [SUM_W-1:0] sum);
    logic signed [SUM_W-16:0] value;
    value = (SUM_W-15)'($signed(sum) >>> 15);
    if (value > (SUM_W-15)'(32767)) begin
      return 16'h7fff;
    end else if (value < -(SUM_W-15)'(32768)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge pipe_clk) begin
    if (result_tag[4].valid) begin
      out_data[result_tag[4].user][result_tag[4].part] <= round_sample(acc);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (result_tag[4].valid && result_tag[4].user == 2'd3 && result_tag[4].part) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
