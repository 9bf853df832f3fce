"""PUCCH format 4 signal generator: users, channels, noise and channel estimates."""

import dataclasses

import numpy as np

import pucch_model as model

# Orthogonal cover sequences w_n(m), TS 38.211 section 6.3.2.6.3,
# tables 6.3.2.6.3-1 (spreading factor 2) and 6.3.2.6.3-2 (spreading factor 4)
COVER = {
    2: (
        (1,) * 12,
        (1,) * 6 + (-1,) * 6,
    ),
    4: (
        (1,) * 12,
        (1, 1, 1, -1j, -1j, -1j, -1, -1, -1, 1j, 1j, 1j),
        (1, 1, 1, -1, -1, -1, 1, 1, 1, -1, -1, -1),
        (1, 1, 1, 1j, 1j, 1j, -1, -1, -1, -1j, -1j, -1j),
    ),
}

# Channel amplitude per antenna, real units of Q1.15; the received level
# stays about 8 standard deviations below full scale
CHANNEL_SCALE = 0.08

# Channel estimates carry a quarter of the received noise power
ESTIMATION_NOISE = 0.25

# Largest Doppler shift in cycles per OFDM symbol and largest delay in
# cycles per subcarrier (about 340 Hz and 1 us at 30 kHz spacing)
DOPPLER = 0.012
DELAY = 0.03
PATHS = 8


@dataclasses.dataclass
class Prb:
    seq: int
    mask: int
    noise_variance: int
    noise_floor: int
    spreading: int
    re: list
    ce: list
    symbols: np.ndarray
    clipped: int = 0

    @property
    def loading(self):
        return model.loading_of(self.noise_variance, self.noise_floor)


def cover_index(user, spreading):
    """SF 4 gives every user its own code, SF 2 lets users 2 and 3 reuse 0 and 1."""
    return user % len(COVER[spreading])


def spread_symbols(data, spreading, index):
    """Block-wise spreading of 12 / SF QPSK symbols to 12 values, TS 38.211 section 6.3.2.6.3."""
    block = 12 // spreading
    cover = np.asarray(COVER[spreading][index])
    return cover * data[np.arange(12) % block]


def transform_precode(values):
    """12-point DFT with 1/sqrt(12) along the last axis."""
    return np.fft.fft(values, axis=-1) / np.sqrt(12.0)


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2.0)


def fading_channel(rng, scale=CHANNEL_SCALE, doppler=DOPPLER, delay=DELAY):
    """h[l][k][u][a] for all 14 symbols, Rayleigh, smooth in time and frequency."""
    shape = (model.USERS, model.ANTENNAS, PATHS)
    gains = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * np.sqrt(0.5 / PATHS)
    shifts = doppler * np.cos(rng.uniform(0, 2 * np.pi, shape))
    delays = delay * rng.uniform(0, 1, shape)
    symbol = np.arange(14)[:, None, None, None, None]
    subcarrier = np.arange(12)[None, :, None, None, None]
    phase = np.exp(2j * np.pi * (shifts * symbol - delays * subcarrier))
    return scale * np.sum(gains * phase, axis=-1)


def complex_noise(rng, shape, variance):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * np.sqrt(variance / 2)


def quantize(values):
    """Q1.15 pairs with round half up and saturation; returns the pairs and the clip count."""
    scaled = np.stack([values.real, values.imag], axis=-1) * 2**15
    integers = np.floor(scaled + 0.5).astype(np.int64)
    clipped = int(np.count_nonzero((integers > 32767) | (integers < -32768)))
    integers = np.clip(integers, -32768, 32767)
    return integers, clipped


def to_pairs(integers):
    """Nested lists of (re, im) tuples of Python ints."""
    if integers.ndim == 2:
        return [(int(x[0]), int(x[1])) for x in integers]
    return [to_pairs(part) for part in integers]


def make_prb(rng, seq, mask, spreading, snr_db=None, noise_variance=None, noise_floor=0,
             channel=None, data=None, garbage=True):
    """One PRB. The SNR is the mean received power per antenna over the noise.

    Without snr_db the noise is left out and noise_variance only goes into
    the stream. Inactive user slots of the channel stream hold random full-scale
    values when garbage is set, and zero otherwise.
    """
    if channel is None:
        channel = fading_channel(rng)
    if snr_db is not None:
        noise_power = CHANNEL_SCALE**2 / 10 ** (snr_db / 10)
        if noise_variance is None:
            noise_variance = int(round(noise_power * 2**28))
    else:
        noise_power = 0.0
    noise_variance = 0 if noise_variance is None else noise_variance

    # transmitted values, time domain before precoding
    symbols = np.zeros((model.USERS, model.DATA_SYMBOLS, 12), dtype=complex)
    for u in range(model.USERS):
        if not mask >> u & 1:
            continue
        for d in range(model.DATA_SYMBOLS):
            values = data[u][d] if data is not None else qpsk(rng, 12 // spreading)
            symbols[u, d] = spread_symbols(np.asarray(values), spreading, cover_index(u, spreading))
    frequency = transform_precode(symbols)

    # received data REs
    data_channel = channel[list(model.DATA_SYMBOL_OFDM)]
    received = np.einsum("dkua,udk->dka", data_channel, frequency)
    received = received + complex_noise(rng, received.shape, noise_power)
    re_integers, re_clipped = quantize(received.reshape(model.RE_PER_PRB, model.ANTENNAS))

    # channel estimates
    dmrs_channel = channel[list(model.DMRS_SYMBOL_OFDM)]
    estimates = dmrs_channel + complex_noise(rng, dmrs_channel.shape, noise_power * ESTIMATION_NOISE)
    ce_integers, ce_clipped = quantize(estimates)
    for u in range(model.USERS):
        if not mask >> u & 1:
            if garbage:
                ce_integers[:, :, u] = rng.integers(-32768, 32768, ce_integers[:, :, u].shape)
            else:
                ce_integers[:, :, u] = 0

    return Prb(seq=seq & 255, mask=mask, noise_variance=noise_variance, noise_floor=noise_floor,
               spreading=spreading, re=to_pairs(re_integers), ce=to_pairs(ce_integers),
               symbols=symbols, clipped=re_clipped + ce_clipped)


# Nearly dependent users with no loading
# User 1 is about 64 times user 0 and users 2 and 3 are independent. Each
# case is the channel estimate of users 0 to 3 and one received RE, per
# antenna, in LSB of Q1.15. With the old pivot clamp (K = 14) users 2 and 3
# of case A saturated and L saturated in case B.
DEPENDENT_CASES = {
    "A": (
        ((-66+12j, -57+109j, 51-43j, -63-10j, 5+54j, 7-50j, 59-16j, -111-25j),
         (-4220+771j, -3652+6974j, 3267-2750j, -4028-643j, 319+3452j, 447-3200j, 3775-1020j, -7104-1600j),
         (-5771-3552j, -116+6782j, 1540+12315j, 1251-1492j, -2029+1499j, 4731-11026j, 2481-8488j, 4091+2053j),
         (-753-2614j, -4419+1569j, 7500+6416j, 1016-7339j, -3279+12879j, -2431-3422j, 7840+3603j, 3774+3536j)),
        (208+2696j, -422-3230j, 1042-4146j, 66+1391j, -3158-4183j, -2210+1476j, -5950+4596j, -5179-5152j),
    ),
    "B": (
        ((-76+92j, -44-37j, 31+72j, -28-37j, -21+16j, -38-125j, 9+21j, 139+44j),
         (-4863+5890j, -2819-2365j, 1986+4609j, -1793-2372j, -1347+1024j, -2436-8001j, 578+1343j, 8900+2815j),
         (2038-1569j, 6278-572j, -4013-690j, 5893-3449j, 1822-8230j, 3637-2758j, -1847-4473j, 4035+843j),
         (-2777+2688j, -3636+7141j, -1397-618j, 8037+3039j, -3982+6428j, -2215+804j, -402-3526j, -3519+3427j)),
        (-759+1764j, -5304-5542j, 4194+2301j, -8556+724j, -4469-530j, -5346-3224j, 1115+3570j, 3079-6394j),
    ),
}

# The pair (weak, strong) at every ordered position, and the ratios with the
# largest extra part of the strong user, LSB per part
DEPENDENT_POSITIONS = ((0, 1), (1, 0), (1, 2), (2, 1), (2, 3), (3, 2), (0, 3), (3, 0))
DEPENDENT_RATIOS = ((2, 4), (8, 4), (16, 4), (64, 4), (256, 4), (1024, 4), (4096, 4),
                    (64, 64), (64, 256), (64, 1024))
DEPENDENT_CHANNEL = 0.2
DEPENDENT_SYMBOL = 0.35
DEPENDENT_NOISE = 0.003


def integer_pairs(values):
    return [(int(value.real), int(value.imag)) for value in values]


def dependent_case(name):
    """Estimates e[u][a] and the received RE y[a] of a directed case, as pairs."""
    estimates, received = DEPENDENT_CASES[name]
    return [integer_pairs(row) for row in estimates], integer_pairs(received)


def dependent_estimates(rng, weak, strong, ratio, extra):
    """e[u][a] pairs: Gaussian users, and the weak one the strong one over ratio.

    The strong user is then ratio times the weak one plus up to extra LSB per
    part. Draws are kept within 0.9 of full scale, so that the product stays
    in range.
    """
    limit = int(0.9 * 2**15)
    shape = (model.USERS, model.ANTENNAS, 2)
    e = np.clip(np.floor(rng.normal(0, DEPENDENT_CHANNEL * 2**15, shape) + 0.5), -limit, limit).astype(np.int64)
    e[weak] = np.floor(e[strong] / ratio + 0.5)
    e[strong] = np.clip(ratio * e[weak] + rng.integers(-extra, extra + 1, shape[1:]), -32768, 32767)
    return to_pairs(e)


def dependent_sent_received(rng, estimates):
    """QPSK s[u] of every user, y[a] pairs through the estimates with a little noise, clip count."""
    channel = np.array([[complex(*pair) for pair in row] for row in estimates]).T / 2**15
    sent = DEPENDENT_SYMBOL * (rng.choice([-1, 1], model.USERS) + 1j * rng.choice([-1, 1], model.USERS))
    noise = DEPENDENT_NOISE * (rng.standard_normal(model.ANTENNAS) + 1j * rng.standard_normal(model.ANTENNAS))
    integers, clipped = quantize(channel @ sent + noise)
    return sent, to_pairs(integers), clipped


def dependent_received(rng, estimates):
    """y[a] pairs of QPSK from every user through the estimates, with a little noise."""
    return dependent_sent_received(rng, estimates)[1]


def dependent_prb(seq, estimates, received):
    """One PRB with the same estimates everywhere, no loading and every user active.

    received maps an RE n = 12 d + k to its y[a], and every other RE is zero.
    """
    zero = [(0, 0)] * model.ANTENNAS
    re = [list(received.get(n, zero)) for n in range(model.RE_PER_PRB)]
    ce = [[[list(row) for row in estimates] for _ in range(model.SUBCARRIERS)]
          for _ in range(model.DMRS_SYMBOLS)]
    return Prb(seq=seq & 255, mask=0xF, noise_variance=0, noise_floor=0, spreading=4,
               re=re, ce=ce, symbols=np.zeros((model.USERS, model.DATA_SYMBOLS, 12)))
