"""Floating-point MMSE reference: exact interpolation, inverse and IDFT."""

import numpy as np

import pucch_model as model


def interpolation_weights(symbol):
    """Linear weights of the two nearest DMRS symbols, taken from the symbol positions."""
    m0, m1 = model.INTERPOLATION[symbol][:2]
    l0 = model.DMRS_SYMBOL_OFDM[m0]
    l1 = model.DMRS_SYMBOL_OFDM[m1]
    l = model.DATA_SYMBOL_OFDM[symbol]
    w1 = (l - l0) / (l1 - l0)
    return m0, m1, 1.0 - w1, w1


def to_complex(samples):
    """Integer (re, im) pairs in Q1.15, any nesting, to a complex array."""
    array = np.asarray(samples, dtype=np.float64)
    return (array[..., 0] + 1j * array[..., 1]) / 2**15


def idft12(o):
    """Exact x[t] = 12^-1/2 sum_k o[k] e^(j 2 pi k t / 12) along the first axis."""
    return np.fft.ifft(o, axis=0) * np.sqrt(12.0)


def mmse(h, y, noise):
    """(H^H H + noise I)^+ H^H y for channels h[..., a, u] and samples y[..., a]."""
    hh = np.conj(np.swapaxes(h, -1, -2))
    gram = hh @ h + noise * np.eye(h.shape[-1])
    z = hh @ y[..., None]
    return (np.linalg.pinv(gram, hermitian=True) @ z)[..., 0]


def filter_prb(re, ce, mask, loading):
    """Frequency-domain estimates o[d][k][u] (complex, zero for inactive users).

    re[n][a] and ce[m][k][u][a] are integer pairs as the model takes them, or
    complex arrays of shape (120, 8) and (4, 12, 4, 8) in real units.
    """
    re = np.asarray(re)
    ce = np.asarray(ce)
    if not np.iscomplexobj(re):
        re = to_complex(re)
    if not np.iscomplexobj(ce):
        ce = to_complex(ce)
    active = [u for u in range(model.USERS) if mask >> u & 1]
    noise = loading / 2.0**28
    o = np.zeros((model.DATA_SYMBOLS, model.SUBCARRIERS, model.USERS), dtype=complex)
    if not active:
        return o

    for symbol in range(model.DATA_SYMBOLS):
        m0, m1, w0, w1 = interpolation_weights(symbol)
        h = w0 * ce[m0] + w1 * ce[m1]
        h = h[:, active, :].transpose(0, 2, 1)
        o[symbol][:, active] = mmse(h, re[12 * symbol:12 * symbol + 12], noise)
    return o


def process_prb(re, ce, mask, loading):
    """Time samples out[d][t][u] after de-precoding, complex."""
    o = filter_prb(re, ce, mask, loading)
    return np.stack([idft12(o[symbol]) for symbol in range(model.DATA_SYMBOLS)])
