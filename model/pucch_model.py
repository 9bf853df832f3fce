"""Bit-exact model of the lomnica-pucch data path, one function per unit."""

import collections

ANTENNAS = 8
USERS = 4
SUBCARRIERS = 12
DATA_SYMBOLS = 10
DMRS_SYMBOLS = 4
RE_PER_PRB = SUBCARRIERS * DATA_SYMBOLS

DATA_SYMBOL_OFDM = (0, 2, 3, 4, 6, 7, 9, 10, 11, 13)
DMRS_SYMBOL_OFDM = (1, 5, 8, 12)

PIVOT_CLAMP_K = 10

# Interpolation taps per data symbol: m0, m1, w0, w1 (Q2.14)
INTERPOLATION = (
    (0, 1, 20480, -4096),
    (0, 1, 12288, 4096),
    (0, 1, 8192, 8192),
    (0, 1, 4096, 12288),
    (1, 2, 10923, 5461),
    (1, 2, 5461, 10923),
    (2, 3, 12288, 4096),
    (2, 3, 8192, 8192),
    (2, 3, 4096, 12288),
    (2, 3, -4096, 20480),
)

# Reciprocal seed, floor(2^24 / (513 + 2 i) + 1/2) in Q1.15
SEED = tuple((2 * 2**24 + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256))

# IDFT twiddles e^(j 2 pi n / 3) / sqrt(12) in Q1.17
IDFT_C = ((37838, 0), (-18919, 32768), (-18919, -32768))

# Lower-triangle order of the off-diagonal entries
OFF_DIAGONAL = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))


class SaturationError(AssertionError):
    pass


# Saturation count per site since the last reset_counts()
counts = collections.Counter()

# Sites where the arithmetic specification rules saturation out
NEVER_SATURATES = frozenset(("h", "gram", "mf", "l"))


def reset_counts():
    counts.clear()


def rnd(x, s):
    if s < 0:
        raise ValueError("rounding by a negative shift")
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, bits, site):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if low <= x <= high:
        return x
    if site in NEVER_SATURATES:
        raise SaturationError("%s saturates at %d bits: %d" % (site, bits, x))
    counts[site] += 1
    return high if x > high else low


def msb(x):
    return x.bit_length() - 1


def shift(x, t):
    return rnd(x, t) if t > 0 else x << -t


# Complex helpers on (re, im) integer pairs

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


# Interpolation

def interpolate(ce_m0, ce_m1, symbol):
    """h[u][a] in Q2.14 from the two DMRS vectors ce_m0[u][a], ce_m1[u][a]."""
    w0, w1 = INTERPOLATION[symbol][2:]
    h = []
    for u in range(USERS):
        row = []
        for a in range(ANTENNAS):
            e0 = ce_m0[u][a]
            e1 = ce_m1[u][a]
            re = sat(rnd(w0 * e0[0] + w1 * e1[0], 15), 16, "h")
            im = sat(rnd(w0 * e0[1] + w1 * e1[1], 15), 16, "h")
            row.append((re, im))
        h.append(row)
    return h


def check_accumulator(value, site):
    sat(value, 40, site)
    return value


# Gram matrix and matched filter

def gram(h, y, mask, loading):
    """Lane results: real diagonal, six off-diagonal entries and z, all exact.

    An inactive user's entries are computed like the others but carry no
    loading, because downstream ignores them.
    """
    diagonal = []
    for u in range(USERS):
        total = loading if mask >> u & 1 else 0
        for a in range(ANTENNAS):
            total += h[u][a][0] ** 2 + h[u][a][1] ** 2
        diagonal.append(check_accumulator(total, "gram"))

    off = []
    for i, j in OFF_DIAGONAL:
        re = 0
        im = 0
        for a in range(ANTENNAS):
            product = cmul(cconj(h[i][a]), h[j][a])
            re += product[0]
            im += product[1]
        off.append((check_accumulator(re, "gram"), check_accumulator(im, "gram")))

    z = []
    for u in range(USERS):
        re = 0
        im = 0
        for a in range(ANTENNAS):
            product = cmul(cconj(h[u][a]), y[a])
            re += product[0]
            im += product[1]
        z.append((check_accumulator(re, "mf"), check_accumulator(im, "mf")))
    return diagonal, off, z


# Normalization

def normalize(diagonal, off, z, mask):
    """Returns Gn diagonal, Gn off-diagonal, zn, s, and the shifts r and q."""
    active = [mask >> u & 1 for u in range(USERS)]

    largest_diagonal = max([diagonal[u] for u in range(USERS) if active[u]], default=0)
    largest_mf = max([max(abs(z[u][0]), abs(z[u][1])) for u in range(USERS) if active[u]], default=0)
    r = msb(largest_diagonal) - 21 if largest_diagonal > 0 else 0
    q = msb(largest_mf) - 21 if largest_mf > 0 else 0

    gn_diagonal = []
    for u in range(USERS):
        if active[u]:
            gn_diagonal.append(max(sat(shift(diagonal[u], r), 24, "gn"), 1))
        else:
            gn_diagonal.append(1 << 21)

    gn_off = []
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        if active[i] and active[j]:
            gn_off.append(cmap(lambda x: sat(shift(x, r), 24, "gn"), off[index]))
        else:
            gn_off.append((0, 0))

    zn = []
    for u in range(USERS):
        if active[u]:
            zn.append(cmap(lambda x: sat(shift(x, q), 24, "zn"), z[u]))
        else:
            zn.append((0, 0))
    return gn_diagonal, gn_off, zn, q - r - 9, r, q


# Reciprocal

def recip(d):
    """Mantissa y (Q1.23) and leading-one position p of a pivot in [2^7, 2^23)."""
    if not (1 << 7) <= d < (1 << 23):
        raise ValueError("pivot out of range: %d" % d)
    p = msb(d)
    dn = d << (22 - p)
    y0 = SEED[(dn >> 14) & 255]
    t = (1 << 23) - rnd(dn * y0, 15)
    y = rnd(y0 * t, 14)
    return y, p


# LDL^H factorization

def lower_matrix(diagonal, off):
    matrix = [[None] * USERS for _ in range(USERS)]
    for u in range(USERS):
        matrix[u][u] = (diagonal[u], 0)
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        matrix[i][j] = off[index]
    return matrix


def ldl(gn_diagonal, gn_off, reciprocal=None):
    """Returns L (six entries, Q10.14), y, p, and A and the clamped pivots d."""
    reciprocal = reciprocal or recip
    gn = lower_matrix(gn_diagonal, gn_off)
    a_matrix = [[None] * USERS for _ in range(USERS)]
    l_matrix = [[None] * USERS for _ in range(USERS)]
    pivots = [0] * USERS
    y = [0] * USERS
    p = [0] * USERS

    for j in range(USERS):
        for i in range(j, USERS):
            re = gn[i][j][0] << 14
            im = gn[i][j][1] << 14
            for k in range(j):
                product = cmul(a_matrix[i][k], cconj(l_matrix[j][k]))
                re -= product[0]
                im -= product[1]
            if i == j:
                a_matrix[i][j] = (sat(rnd(re, 14), 24, "a"), 0)
            else:
                a_matrix[i][j] = (sat(rnd(re, 14), 24, "a"), sat(rnd(im, 14), 24, "a"))

        pivots[j] = max(a_matrix[j][j][0], 1 << (21 - PIVOT_CLAMP_K))
        y[j], p[j] = reciprocal(pivots[j])

        for i in range(j + 1, USERS):
            l_matrix[i][j] = cmap(lambda x: sat(rnd(x * y[j], 9 + p[j]), 24, "l"), a_matrix[i][j])

    l_off = [l_matrix[i][j] for i, j in OFF_DIAGONAL]
    a_diagonal = [a_matrix[u][u][0] for u in range(USERS)]
    a_off = [a_matrix[i][j] for i, j in OFF_DIAGONAL]
    return l_off, y, p, a_diagonal, a_off, pivots


# Apply

def apply(l_off, y, p, zn, s, mask):
    """Returns o (Q3.13) and the intermediate w, v and x."""
    l_matrix = lower_matrix([0] * USERS, l_off)
    sat40 = lambda x: sat(x, 40, "apply")

    # forward
    w = [None] * USERS
    for i in range(USERS):
        re = zn[i][0] << 14
        im = zn[i][1] << 14
        for k in range(i):
            product = cmul(l_matrix[i][k], w[k])
            re -= product[0]
            im -= product[1]
        w[i] = (sat40(rnd(re, 14)), sat40(rnd(im, 14)))

    # scale
    v = [cmap(lambda x: sat40(rnd(x * y[i], 2 + p[i])), w[i]) for i in range(USERS)]

    # back
    x = [None] * USERS
    for i in reversed(range(USERS)):
        re = v[i][0] << 14
        im = v[i][1] << 14
        for k in range(i + 1, USERS):
            product = cmul(cconj(l_matrix[k][i]), x[k])
            re -= product[0]
            im -= product[1]
        x[i] = (sat40(rnd(re, 14)), sat40(rnd(im, 14)))

    # output exponent
    o = []
    for u in range(USERS):
        if mask >> u & 1:
            o.append(cmap(lambda value: sat(shift(value, -s), 16, "o"), x[u]))
        else:
            o.append((0, 0))
    return o, w, v, x


# De-precoding

def idft12(o):
    """12-point IDFT of one user's twelve Q3.13 values, Q1.15 out, prime-factor form."""
    j_powers = ((1, 0), (0, 1), (-1, 0), (0, -1))
    t_matrix = [[None] * 4 for _ in range(3)]
    for k1 in range(3):
        for m2 in range(4):
            re = 0
            im = 0
            for k2 in range(4):
                term = cmul(j_powers[(k2 * m2) % 4], o[(4 * k1 + 3 * k2) % 12])
                re += term[0]
                im += term[1]
            t_matrix[k1][m2] = (re, im)

    x = [None] * 12
    for m1 in range(3):
        for m2 in range(4):
            re = 0
            im = 0
            for k1 in range(3):
                term = cmul(t_matrix[k1][m2], IDFT_C[(k1 * m1) % 3])
                re += term[0]
                im += term[1]
            x[(4 * m1 + 9 * m2) % 12] = (sat(rnd(re, 15), 16, "idft"), sat(rnd(im, 15), 16, "idft"))
    return x


def idft12_users(symbol_in):
    """symbol_in[k][u] for subcarrier k; returns out[t][u] for time sample t."""
    out = [[None] * USERS for _ in range(12)]
    for u in range(USERS):
        x = idft12([symbol_in[k][u] for k in range(12)])
        for t in range(12):
            out[t][u] = x[t]
    return out


# Whole RE and PRB

def process_re(y, ce_m0, ce_m1, symbol, mask, loading, trace=None, reciprocal=None):
    """One data RE. y[a], ce_m0[u][a], ce_m1[u][a] Q1.15; returns o[u] Q3.13."""
    h = interpolate(ce_m0, ce_m1, symbol)
    diagonal, off, z = gram(h, y, mask, loading)
    gn_diagonal, gn_off, zn, s, r, q = normalize(diagonal, off, z, mask)
    l_off, recip_y, recip_p, a_diagonal, a_off, pivots = ldl(gn_diagonal, gn_off, reciprocal)
    o, w, v, x = apply(l_off, recip_y, recip_p, zn, s, mask)
    if trace is not None:
        trace.update(h=h, gdiag=diagonal, goff=off, z=z,
                     gn_diag=gn_diagonal, gn_off=gn_off, zn=zn, shift=s, r=r, q=q,
                     l=l_off, y=recip_y, p=recip_p, a_diag=a_diagonal, a_off=a_off,
                     pivots=pivots, w=w, v=v, x=x, o=o)
    return o


def loading_of(noise_variance, noise_floor):
    return max(noise_variance, noise_floor)


def process_prb(re, ce, mask, loading, traces=None, reciprocal=None):
    """re[n][a] for RE n = 12 d + k, ce[m][k][u][a]; returns out[d][t][u] (Q1.15).

    With traces given as a list, one dict of stage values per RE is appended.
    """
    out = []
    for symbol in range(DATA_SYMBOLS):
        m0, m1 = INTERPOLATION[symbol][:2]
        filtered = []
        for k in range(SUBCARRIERS):
            trace = {} if traces is not None else None
            o = process_re(re[12 * symbol + k], ce[m0][k], ce[m1][k], symbol, mask, loading,
                           trace, reciprocal)
            filtered.append(o)
            if traces is not None:
                trace["symbol"] = symbol
                trace["subcarrier"] = k
                traces.append(trace)
        out.append(idft12_users(filtered))
    return out
