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
