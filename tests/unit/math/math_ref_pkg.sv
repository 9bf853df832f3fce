// Reference arithmetic for the benches, step by step as in lomnica-pucch arithmetic
package math_ref_pkg;

  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    logic [3:0][23:0]      gdiag;
    logic [5:0][1:0][23:0] goff;
    logic [3:0][1:0][23:0] z;
    logic [7:0]            shift;
  } norm_t;

  typedef struct packed {
    logic [5:0][1:0][23:0] l;
    logic [3:0][23:0]      y;
    logic [3:0][4:0]       p;
  } factor_t;

  // Off-diagonal order (1,0), (2,0), (3,0), (2,1), (3,1), (3,2)
  localparam int ROW [6] = '{1, 2, 3, 2, 3, 3};
  localparam int COLUMN [6] = '{0, 0, 0, 1, 1, 2};

  function automatic wide_t rnd(input wide_t x, input int s);
    if (s == 0) begin
      return x;
    end
    return (x + (wide_t'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic wide_t sat(input wide_t x, input int bits);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low = -(wide_t'(1) <<< (bits - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  function automatic wide_t shift_by(input wide_t x, input int t);
    return (t > 0) ? rnd(x, t) : (x <<< (-t));
  endfunction

  function automatic int msb(input wide_t x);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 127; bit_index++) begin
      if (x[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  function automatic wide_t extend(input logic [127:0] bits, input int width);
    return wide_t'(bits << (128 - width)) >>> (128 - width);
  endfunction

  function automatic logic [28:0] recip(input logic [23:0] d);
    int    p;
    wide_t dn;
    wide_t seed;
    wide_t t;
    wide_t y;
    p = msb(wide_t'(d));
    dn = wide_t'(d) <<< (22 - p);
    seed = ((wide_t'(1) <<< 25) + 513 + 2 * ((dn >>> 14) & 255)) / (2 * (513 + 2 * ((dn >>> 14) & 255)));
    t = (wide_t'(1) <<< 23) - rnd(dn * seed, 15);
    y = rnd(seed * t, 14);
    return {5'(p), 24'(y)};
  endfunction

  function automatic norm_t normalize(input logic [3:0][39:0] gdiag, input logic [5:0][1:0][39:0] goff,
                                      input logic [3:0][1:0][39:0] z, input logic [3:0] mask);
    norm_t result;
    wide_t largest_diagonal;
    wide_t largest_mf;
    int    r;
    int    q;
    largest_diagonal = 0;
    largest_mf = 0;
    for (int u = 0; u < 4; u++) begin
      if (mask[u]) begin
        if (extend(128'(gdiag[u]), 40) > largest_diagonal) begin
          largest_diagonal = extend(128'(gdiag[u]), 40);
        end
        for (int part = 0; part < 2; part++) begin
          wide_t magnitude;
          magnitude = extend(128'(z[u][part]), 40);
          if (magnitude < 0) begin
            magnitude = -magnitude;
          end
          if (magnitude > largest_mf) begin
            largest_mf = magnitude;
          end
        end
      end
    end
    r = (largest_diagonal > 0) ? msb(largest_diagonal) - 21 : 0;
    q = (largest_mf > 0) ? msb(largest_mf) - 21 : 0;

    for (int u = 0; u < 4; u++) begin
      if (mask[u]) begin
        wide_t value;
        value = sat(shift_by(extend(128'(gdiag[u]), 40), r), 24);
        result.gdiag[u] = 24'((value < 1) ? 1 : value);
      end else begin
        result.gdiag[u] = 24'(1 << 21);
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int part = 0; part < 2; part++) begin
        if (mask[ROW[k]] && mask[COLUMN[k]]) begin
          result.goff[k][part] = 24'(sat(shift_by(extend(128'(goff[k][part]), 40), r), 24));
        end else begin
          result.goff[k][part] = '0;
        end
      end
    end
    for (int u = 0; u < 4; u++) begin
      for (int part = 0; part < 2; part++) begin
        result.z[u][part] = mask[u] ? 24'(sat(shift_by(extend(128'(z[u][part]), 40), q), 24)) : 24'd0;
      end
    end
    result.shift = 8'(q - r - 9);
    return result;
  endfunction

  // Entry (i, j) of a lower triangle held as a diagonal and the six off-diagonal entries
  function automatic int off_index(input int i, input int j);
    for (int k = 0; k < 6; k++) begin
      if (ROW[k] == i && COLUMN[k] == j) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic factor_t factorize(input logic [3:0][23:0] gdiag, input logic [5:0][1:0][23:0] goff);
    factor_t result;
    wide_t   a_re [4][4];
    wide_t   a_im [4][4];
    wide_t   l_re [4][4];
    wide_t   l_im [4][4];
    wide_t   y [4];
    int      p [4];
    for (int j = 0; j < 4; j++) begin
      wide_t pivot;
      logic [28:0] reciprocal;
      for (int i = j; i < 4; i++) begin
        wide_t re;
        wide_t im;
        if (i == j) begin
          re = extend(128'(gdiag[i]), 24) <<< 14;
          im = 0;
        end else begin
          re = extend(128'(goff[off_index(i, j)][0]), 24) <<< 14;
          im = extend(128'(goff[off_index(i, j)][1]), 24) <<< 14;
        end
        for (int k = 0; k < j; k++) begin
          // A[i][k] conj(L[j][k])
          re = re - (a_re[i][k] * l_re[j][k] + a_im[i][k] * l_im[j][k]);
          im = im - (a_im[i][k] * l_re[j][k] - a_re[i][k] * l_im[j][k]);
        end
        a_re[i][j] = sat(rnd(re, 14), 24);
        a_im[i][j] = (i == j) ? 0 : sat(rnd(im, 14), 24);
      end
      pivot = (a_re[j][j] < (1 << 7)) ? (1 << 7) : a_re[j][j];
      reciprocal = recip(24'(pivot));
      y[j] = wide_t'(reciprocal[23:0]);
      p[j] = int'(reciprocal[28:24]);
      for (int i = j + 1; i < 4; i++) begin
        l_re[i][j] = sat(rnd(a_re[i][j] * y[j], 9 + p[j]), 24);
        l_im[i][j] = sat(rnd(a_im[i][j] * y[j], 9 + p[j]), 24);
      end
    end
    for (int k = 0; k < 6; k++) begin
      result.l[k][0] = 24'(l_re[ROW[k]][COLUMN[k]]);
      result.l[k][1] = 24'(l_im[ROW[k]][COLUMN[k]]);
    end
    for (int u = 0; u < 4; u++) begin
      result.y[u] = 24'(y[u]);
      result.p[u] = 5'(p[u]);
    end
    return result;
  endfunction

  function automatic logic [3:0][1:0][15:0] apply(input logic [5:0][1:0][23:0] l, input logic [3:0][23:0] y,
                                                 input logic [3:0][4:0] p, input logic [3:0][1:0][23:0] zn,
                                                 input logic [7:0] shift, input logic [3:0] mask);
    logic [3:0][1:0][15:0] o;
    wide_t l_re [4][4];
    wide_t l_im [4][4];
    wide_t w_re [4];
    wide_t w_im [4];
    wide_t v_re [4];
    wide_t v_im [4];
    wide_t x_re [4];
    wide_t x_im [4];
    int    s;
    for (int k = 0; k < 6; k++) begin
      l_re[ROW[k]][COLUMN[k]] = extend(128'(l[k][0]), 24);
      l_im[ROW[k]][COLUMN[k]] = extend(128'(l[k][1]), 24);
    end

    // Forward
    for (int i = 0; i < 4; i++) begin
      wide_t re;
      wide_t im;
      re = extend(128'(zn[i][0]), 24) <<< 14;
      im = extend(128'(zn[i][1]), 24) <<< 14;
      for (int k = 0; k < i; k++) begin
        re = re - (l_re[i][k] * w_re[k] - l_im[i][k] * w_im[k]);
        im = im - (l_re[i][k] * w_im[k] + l_im[i][k] * w_re[k]);
      end
      w_re[i] = sat(rnd(re, 14), 40);
      w_im[i] = sat(rnd(im, 14), 40);
    end

    // Scale
    for (int i = 0; i < 4; i++) begin
      v_re[i] = sat(rnd(w_re[i] * wide_t'(y[i]), 2 + int'(p[i])), 40);
      v_im[i] = sat(rnd(w_im[i] * wide_t'(y[i]), 2 + int'(p[i])), 40);
    end

    // Back
    for (int i = 3; i >= 0; i--) begin
      wide_t re;
      wide_t im;
      re = v_re[i] <<< 14;
      im = v_im[i] <<< 14;
      for (int k = i + 1; k < 4; k++) begin
        // conj(L[k][i]) x[k]
        re = re - (l_re[k][i] * x_re[k] + l_im[k][i] * x_im[k]);
        im = im - (l_re[k][i] * x_im[k] - l_im[k][i] * x_re[k]);
      end
      x_re[i] = sat(rnd(re, 14), 40);
      x_im[i] = sat(rnd(im, 14), 40);
    end

    // Output exponent
    s = int'($signed(shift));
    for (int u = 0; u < 4; u++) begin
      if (mask[u]) begin
        o[u][0] = 16'(sat(shift_by(x_re[u], -s), 16));
        o[u][1] = 16'(sat(shift_by(x_im[u], -s), 16));
      end else begin
        o[u] = '0;
      end
    end
    return o;
  endfunction

endpackage
